First sign-off runs
===================

The sign-off command ran whole on both routed levels of commit ``1b15e93``,
the partition first and the top with the partition as a macro, in both modes
at every corner. Neither level passed. Every layout and timing check passed
on the final layouts; what failed were entries that the configurations
lacked and the bench's start from random states.

Partition (full run, then the layout and timing groups on the final GDS)::

  PASS  slack        39 of 39 items passed
  PASS  electrical   19 of 19 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          10 of 10 items passed
  PASS  ir           2 of 2 items passed
  FAIL  crossings    rst_n (asynchronous) to u_reset_sync.stage2 (core_clk) ... no [[crossing]] entry
  FAIL  equiv        7451 of 7470 registers' next states differ from the synthesised netlist
  FAIL  gatesim      fail synth/test=ring: fails from seed1, seed2, seed3, ones
  ERROR mutants      run test=ring of dmr_tb passed once and then did not

Top level::

  PASS  slack        45 of 45 items passed
  PASS  clocks       22 of 22 items passed
  FAIL  crossings    1908 crossings with no [[crossing]] entry
  FAIL  equiv        2850 of 2874 registers' next states differ from the synthesised netlist
  FAIL  drc          16384 metal1_pin_Offgrid markers inside partition B, checked flat

The crossings failed because the configurations named none. Each crossing is
now listed with its scheme and reason: the two Gray-coded FIFO pointers and
the ring handshake's request and acknowledge as synchronizers, the three
reset pins and the two resets brought across domains as resets, and the
handshake's held address, data and answer and the FIFO's side bits as
qualified data. The equivalence checks compared scan muxes with an RTL that
has none, because no entry held ``scan_en``. Both configurations now hold it
at 0 and leave the scan ports out of the comparison.

The gate simulations and the mutants' repeat failed for one cause. The
simulator resets an asynchronous flip-flop only on an edge, and the plane
registers sit behind clock gates that stay shut in reset, so from a random
start they kept their power-up values. The bench now starts with
``test_mode`` high, which holds every reset synchronizer's output inactive,
and lowers it while the resets are asserted, so that every reset net falls
once. All 36 runs then pass on both netlists, and 45 of 45 runs over five
random seeds pass on the RTL.

The top's DRC markers came from the partition being checked flat, because
its only full report was from an older GDS. With the report of the final
partition the top's LVS passed 11 of 11 and its DRC and IR drop passed.

Open after these runs: a whole sign-off of both levels with the amended
configurations, which is the next run; and ``record``, which needs that run's
figures in ``runs/signoff.csv``.
