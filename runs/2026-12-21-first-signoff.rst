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

Second runs, commit ``14ad56b``
-------------------------------

With the crossings, the scan entries and the new power-up in place, the
whole sign-off ran again on both levels of commit ``14ad56b``, the top beside
the partition. Every check of the partition that had finished passed,
crossings, equivalence and the RTL comparison included::

  PASS  crossings    3 of 3 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed
  PASS  slack        39 of 39 items passed
  PASS  lvs          10 of 10 items passed

At the top, 25 checks passed, gate simulation (18 of 18), mutants, the
planted fault and equivalence among them. Crossings failed because the reset
entry also took the core reset's path into the partitions' ``rst_n`` pins,
which are no flip-flops. The entry for those pins now comes first, and the
reset entry names the synchronizers it reaches, which passes 9 of 9. LVS,
DRC, power and IR drop could not run, because the partition's report did not
exist yet while the two ran side by side, and ``levels`` and ``record`` fail
until a whole run of the partition passes and its figures are recorded.

=================  ===========  ===========
figure             dmr_plane    dmr_top
=================  ===========  ===========
setup slack (ns)   +0.171       +0.106
hold slack (ns)    +0.129       +0.084
clock latency      1.17 ns      1.94 ns
clock skew         0.13 ns      0.19 ns
synthesized cells  47,921       9,506
=================  ===========  ===========

The partition's run ended with 27 checks passed, gate simulation (16 of 16),
IR drop and DRC among them. Its own mutant draw caught 24 of 30 over all
modules, short of 26, and 16 of 20 in control logic. The survivors are in the
lanes (a FIFO select bit, a segment-open update, a drop count bit, a ring
word mask, a flush term, two never-reset registers) and in the plane
registers (a write enable that the group's clock gate makes redundant). They
are listed in ``signoff/pending`` and need better tests.
