Release 1.1 sign-off
====================

Release 1.1 is the filled layout of release 1.0's frozen RTL. This record
gives the sign-off runs of both levels, the run of ``make signoff`` from a
clean checkout, and the checks on the changes that came with it.

Router hooks
------------

The routed repair and the clock nets' layer ranges called two of the
router's own commands from the layout scripts. They now stand in
``tools/hooks.tcl`` and the scripts call them by neutral names. ``make``
rebuilt both levels from the floorplan on commit ``b5b86c0``, and the stage
databases of the routing, the clock tree and the ECO (``4_cts.def``,
``5_route.def``, ``6_eco.def`` and ``6_eco.v`` of both levels) matched those
of release 1.0 byte for byte.

Sign-off runs
-------------

=====================  =========  ========================  ===========  =========
run                    commit     verdict                   checks       time
=====================  =========  ========================  ===========  =========
partition, whole       aed3b97    SIGNOFF PASS              28 passed    53 min
partition, release     aed3b97    SIGNOFF PASS              29 passed    36 min
top level, whole       aed3b97    SIGNOFF FAIL              30 passed    about 35 min
top level, release     aed3b97    SIGNOFF FAIL              31 passed    39 min
top level, whole       7a1a5c5    SIGNOFF PASS              31 passed    42 min
top level, release     7a1a5c5    SIGNOFF PASS              32 passed    40 min
=====================  =========  ========================  ===========  =========

The runs went side by side on the same machine with ``-j 5``, so their times
are longer than a run alone. The first top-level runs failed one item of the
electrical check, a slew over its limit at the slow corner in both modes:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 302 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst _07860_/A2 2.548 ns (at most 2.507)
           fail slew/shift/slow_1p08V_125C: 1 pins over; worst _07860_/A2 2.548 ns (at most 2.507)

The pin is a load of ``net31813``, which a ``sg13g2_buf_2`` in the band drives
over 1,300 um to three loads, with 0.424 pF of wire. The ECO left its slew
just under the limit, and the fill that follows the ECO added enough
capacitance to take it over. The partial sign-off runs before had left the electrical check out, and
the flow's own timing did not list slew violators. The
top level's ECO now repairs slew and capacitance to 10% under their limits
(commit ``7a1a5c5``). It added 2 cells and resized 2, and the slack after
the fill stayed at +0.179 ns setup and +0.102 ns hold. The partition's ECO
keeps no margin. Its stage was run again and wrote the same database byte
for byte, so its layouts and its runs of commit ``aed3b97`` stand for the
release commit. The routed timing of each level now lists slew,
capacitance and fanout violators, and lists none.

The main figures of the passing runs:

=====================================  ===============  ================
figure                                 partition        top level
=====================================  ===============  ================
setup slack, func, slow                +0.325 ns        +0.180 ns
hold slack, func, fast                 +0.120 ns        +0.112 ns
setup slack, shift, slow               +4.806 ns        +0.963 ns
static drop, VDD / VSS                 0.065% / 0.045%  0.190% / 0.177%
power, workload                        38.07 mW         181.13 mW
mutants caught, all / control          29/30, 18/20     29/30, 20/20
lines and branches covered             99.6% / 99.6%    99.8% / 99.6%
=====================================  ===============  ================

The survivors are the partition's ``plane_lane.sv:319``,
``plane_lane_list.sv:112`` and ``plane_lane_fetch.sv:209``, as in release
1.0, and the top level's draw leaves ``plane_lane_fetch.sv:165``
(``runs/2026-12-22-mutants.rst``).

Clean checkout
--------------

``make signoff`` ran on a clean clone of commit ``7a1a5c5`` with an empty
home folder and its own build folder, in 105 minutes beside other runs. It
rebuilt both levels from the RTL, whose filled DEFs and netlists matched the
main build byte for byte, passed the project's own checks (four-state, scan
shift, flat timing, hold share, tap arrivals, memory paths and the strict
antenna deck) and ended both sign-off runs in SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS dmr_plane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS dmr_top: 32 passed; not applicable: frozen, rebuilt

=====================  ==============================  ==============================
figure                 README (whole runs)             clean checkout
=====================  ==============================  ==============================
setup slack            partition +0.325, top +0.180    partition +0.325, top +0.180
hold slack             partition +0.120, top +0.112    partition +0.120, top +0.112
power                  38.07 mW, 181.13 mW             38.07 mW, 181.13 mW
die area               6,622,273 um2                   6,622,273 um2
=====================  ==============================  ==============================

A first run, on commit ``aed3b97``, was stopped once the top level's
sign-off runs of that commit had failed on slew.

Changes at the top level
------------------------

The fill moved the top level's figures in three ways. Each partition's view
now carries its fill. Inside a partition the latest register clock arrives
0.121 ns later than without it (1.243 and 1.364 ns at the slow corner, in
the routed timing of ``make fill-timing``), so a path from the top level
into a partition must arrive later to hold. The top level's ECO adds 246
hold buffers, for 576 in all, 1.75% of the cell area against the 2% allowed
(0.87% in release 1.0). The
arrivals at the four partitions' taps and the band's differ by 25 ps at the
slow corner (10 ps in release 1.0), because the band branch was matched
before the fill. The TopMetal2 grid has half as many straps, and the static
drop is 0.190% at the top level against 0.207% in release 1.0, and 0.065% in the partition against 0.111%, since the tied fill adds supply metal.
