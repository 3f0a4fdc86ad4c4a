Askeaton-DMR partition budgets
==============================

The partition ``dmr_plane`` is placed four times in ``dmr_top``, as
``u_plane_w``, ``u_plane_r``, ``u_plane_g`` and ``u_plane_b``. Its signal
ports are on its west edge, facing the band, and its clock pin is at its
centre. Every data port is registered on both sides of the boundary, within
about 100 um of its pin, by a boundary register in the band's east rows and
by a port register inside the partition. A crossing is therefore one
register-to-register path, and the partition's constraints
(``constraints/dmr_plane.sdc``) split its period between the two sides. The
ports themselves are specified in :doc:`interface`, and the top level's pin
budgets in :doc:`integration`.

The figures of the final layouts on this page are those of commit
``8bd0839`` (release 1.2). The slack comes from ``make flat-timing`` (``build/flat_func.log``
and ``build/flat_shift.log``) and the reference arrivals from ``make handoff``
on the same layouts. Releases 1.3 (commit ``0d73814``) and 1.4 (commit
``bd8d4e6``) keep the partition byte for byte and change the top level
from its clock tree step on, in its hold cells and the FIFO's write clock;
their flat timing and tap arrivals differ from the figures here by a few
picoseconds and are given in ``runs/2026-12-22-release-1.3.rst``,
``runs/2026-12-23-hold-repair.rst`` and ``runs/clock-arrivals.rst``, not
here.

Port budgets
------------

A budget is the time in ns that the band may use outside the pin, counted
from the reference described below. Inputs have a maximum and a minimum
input delay, and outputs a maximum and a minimum output delay. The inside
column is what the period leaves the partition for its own wire and the
setup or clock to output of its port register.

.. list-table::
   :header-rows: 1
   :widths: 14 40 5 8 8 8 8 9

   * - group
     - ports
     - dir
     - func max
     - func min
     - shift max
     - shift min
     - inside
   * - pixels in
     - ``px_in_gray[39:0]``, ``px_in_valid``, ``px_in_sol``, ``px_in_sof``,
       ``px_in_wide``
     - in
     - 4.5
     - 0.1
     - 10.0
     - 0.1
     - 1.76 / 14.81
   * - writer
     - ``wr_valid``, ``wr_abort``, ``wr_lane[1:0]``, ``wr_last``,
       ``wr_line[11:0]``, ``wr_wide``, ``wr_data[63:0]``
     - in
     - 4.5
     - 0.1
     - 10.0
     - 0.1
     - 1.76 / 14.81
   * - registers
     - ``cfg_req``, ``cfg_write``, ``cfg_addr[9:0]``, ``cfg_wdata[15:0]``
     - in
     - 4.5
     - 0.1
     - 10.0
     - 0.1
     - 1.76 / 14.81
   * - registers
     - ``cfg_rdata[15:0]``, ``cfg_ack``
     - out
     - 4.5
     - -0.1
     - 10.0
     - -0.1
     - 1.76 / 14.81
   * - pixels out
     - ``px_out_gray[47:0]``
     - out
     - 4.5
     - -0.1
     - 10.0
     - -0.1
     - 1.76 / 14.81
   * - credits
     - ``cr_free[1:0]``, ``cr_buf``
     - out
     - 4.5
     - -0.1
     - 10.0
     - -0.1
     - 1.76 / 14.81
   * - status
     - ``st_underflow``
     - out
     - 4.5
     - -0.1
     - 10.0
     - -0.1
     - 1.76 / 14.81
   * - scan
     - ``scan_in[3:0]``
     - in
     - 2.58
     - 0.1
     - 10.0
     - 0.1
     - 3.68 / 14.81
   * - scan
     - ``scan_out[3:0]``
     - out
     - 2.58
     - -0.1
     - 10.0
     - -0.1
     - 3.68 / 14.81
   * - test
     - ``scan_en``, ``test_mode``
     - in
     - 2.58
     - 0.1
     - 10.0
     - 0.1
     - 3.68 / 14.81
   * - reset
     - ``rst_n``
     - in
     - 6.0 bound
     - no hold
     - 6.0 bound
     - no hold
     -

The inside figure is given for ``func`` and then for ``shift``. The clock
pin's budget is under Clock budget.

In ``func`` the test ports are held at 0 by case analysis and in ``shift`` at
1, so neither hand-off mode times a path from them. The layout's own mode
leaves ``scan_en`` free and bounds its tree to 15.0 ns, the 25 ns shift
period less its 10 ns budget. ``rst_n``, ``scan_en`` and ``test_mode`` are
buffered straight through the band without a register, so that case
analysis and the scan enable reach the partitions in the same cycle as the
top level. ``rst_n`` has no port budget. Its assertion must reach every
reset pin inside within 6.0 ns of the pin, clock latency ignored, and it has
no hold check, because the partition's own synchronizer sets the release
edge.

Reference
---------

Every budget counts from the mean clock arrival of the partition's own
registers, not from its clock pin. The constraints find the register whose
arrival lies nearest that mean and take it as the reference pin of each
input and output delay. ``make handoff`` writes the same constraints as plain
SDC, with the reference replaced by the number it comes to on the final tree
(``scripts/handoff_sdc.tcl``), and states the mean, the reference register and
its early and late arrival in the comment lines at the top of each
``build/handoff/dmr_plane_MODE_CORNER.sdc``. The arrivals are counted from the
partition's clock pin, driven by a ``sg13g2_buf_4`` as the constraints
assume, over its 5,525 registers. Early and late are the reference
register's arrival with the constraints' 5% derate.

======  =========  ==========================================================  ==========  =========  ===========
corner  mean (ns)  reference register                                          early (ns)  late (ns)  credit (ns)
======  =========  ==========================================================  ==========  =========  ===========
slow    1.2643     ``gen_lane[0].u_lane.u_fetch.ring[2][2]``                   1.2010      1.3275     0.0233
typ     0.7936     ``u_pixel_pipe.gen_two.gen_path[0].u_correct.offset_5[1]``  0.7539      0.8333     0.0387
fast    0.5253     ``gen_lane[0].u_lane.u_fetch.u_decode.ahead[7]``            0.4991      0.5516     0.0081
======  =========  ==========================================================  ==========  =========  ===========

An input arrives its budget after the late arrival for setup and after the
early arrival for hold. An output is required its budget before the early
arrival for setup and the late arrival for hold, and keeps the clock
reconvergence credit that the timer gives its path (the last column). The
4.5 ns input budget thus becomes 4.5 + 1.3275 = 5.8275 ns at the slow corner.
Because the reference differs by corner, you must read each plain SDC only
with the netlist and SPEF of its own corner. The numbers in the files are:

==========================  ========  ========  ========
budget                      slow      typ       fast
==========================  ========  ========  ========
data in, max 4.5            5.8275    5.3333    5.0516
data in, min 0.1            1.3011    0.8539    0.5991
data out, max 4.5           3.2756    3.7074    3.9928
data out, min -0.1          -1.4042   -0.8945   -0.6435
scan and test in, max 2.58  3.9075    3.4133    3.1316
scan out, max 2.58          1.3556    1.7874    2.0728
shift in, max 10.0          11.3275   10.8333   10.5516
shift out, max 10.0         8.7756    9.2074    9.4928
==========================  ========  ========  ========

The minimum figures are the same in both modes.

Derivation
----------

The band's side of a crossing needs about 1.4 ns at the slow corner. The
outside is given 4.5 ns, 70% of the 6.45 ns period, and the rest of the
period, less the setup uncertainty, is the partition's. On the early side an
input must not change sooner than the band's fastest clock to output allows,
less the spread of the clock taps.

=====================================================  =========  ==========================================
term                                                   ns         use
=====================================================  =========  ==========================================
band register, clock to output, slow                   0.5        inputs
boundary wire of about 250 um with one buffer          0.3        inputs and outputs
skew, band's tree to partition's, OCV included         up to 0.6  inputs and outputs
band's side, 0.5 + 0.3 + 0.6                           1.4        estimate against the 4.5 ns
outside budget, 70% of 6.45                            4.5        data ports, max
setup uncertainty                                      0.19       every setup check
inside, 6.45 - 4.5 - 0.19                              1.76       the partition's 100 um and its register
band register, clock to output, fast                   0.2        minimum input
tap spread                                             0.1        minimum input
minimum input, 0.2 - 0.1                               0.1        data, scan and test inputs
hold at the band's register                            0.1        minimum output, written as -0.1
hold uncertainty                                       0.05       every hold check
scan and test, 40% of 6.45                             2.58       scan and test ports in ``func``
inside for scan and test, 6.45 - 2.58 - 0.19           3.68
every port in ``shift``                                10.0       as at the top level's pins
inside in ``shift``, 25.0 - 10.0 - 0.19                14.81
=====================================================  =========  ==========================================

For an output the band's side is the wire, the skew and the setup of the
band's boundary register, which is the same scan flip-flop
(``sg13g2_sdfrbpq_1``) as the partition's port register. The flat run's
reports give that cell a setup of 0.323 to 0.330 ns at the slow corner.

The scan and test ports get the share of the period that ``shift`` gives
every port (10 of 25 ns), so that closing ``func`` also closes ``shift``.

Clock budget
------------

``core_clk`` reaches each partition's clock pin (Metal5, at the partition's
centre, under a gap in its TopMetal1 straps) from one of the H-tree's four
partition taps. The band has a fifth tap, matched in delay, and two buffers
below it delay the band's tree, because a partition's port registers lie
about 1,300 um from its clock pin and are reached that much later through its
own tree. Below each tap the level builds its own tree.

.. list-table::
   :header-rows: 1
   :widths: 34 16 28 22

   * - item
     - limit
     - final layouts
     - from
   * - tap arrival at the partition pins from the top's clock pin, slow
     -
     - W 0.786, R 0.787, G 0.787, B 0.787 ns (band 0.784)
     - ``runs/clock-arrivals.rst``
   * - the same, typ and fast
     -
     - 0.493 to 0.494 ns typ, 0.327 to 0.330 ns fast
     - ``runs/clock-arrivals.rst``
   * - tap spread, five taps
     - 100 ps at each corner
     - 3 ps slow, 1 ps typ, 3 ps fast
     - ``runs/clock-arrivals.rst``
   * - partition's tree, mean from its pin to its registers
     -
     - 1.2643 ns slow, 0.7936 typ, 0.5253 fast
     - hand-off SDC comment lines
   * - partition's tree as built, latency and skew
     - 0.15 ns skew (flow setting)
     - 1.101 to 1.246 ns, skew 144.9 ps
     - ``build/dmr_plane/4_cts.log``
   * - band's delay buffers below its tap, slow, late
     -
     - 0.235 ns
     - ``build/flat_func.log``
   * - insertion delay, top clock pin to the registers of both levels, slow
     - 5.1 ns
     - 1.900 to 2.184 ns over 24,071 register clock pins
     - ``build/flat_func.log``
   * - skew across the core domain, both levels
     - 0.6 ns
     - 0.284 ns
     - ``build/flat_func.log``
   * - skew between the band's boundary register and the partition's port
       register at the worst input crossing
     - 0.6 ns (in the 4.5 ns)
     - 0.010 to 0.106 ns, band later
     - ``build/flat_func.log``

The tree figures at clock tree synthesis are taken before routing, with
estimated wires. The partition's mean on the routed tree is in the hand-off
SDC. The memories' clocks are scheduled ahead of the registers around them,
and the flat run puts the 18 memory clock pins at 1.346 to 1.920 ns at the
slow corner. They are not counted in the skew.

Slack on the final layouts
--------------------------

The flat run times both levels together on sign-off's parasitics in each
mode, and reports the worst path into and out of each partition's data
ports. Each path starts at a band boundary register and ends at a port
register, or the other way round, so one slack covers both sides of the
crossing. Setup is timed at the slow corner and hold at the fast. The port
named beside each figure is the one that the worst path crosses.

``func`` (6.45 ns):

=========  ========================  ========================  =========================  =========================
partition  in, setup (ns)            in, hold (ns)             out, setup (ns)            out, hold (ns)
=========  ========================  ========================  =========================  =========================
u_plane_w  5.003 ``wr_data[41]``     0.188 ``wr_line[2]``      4.391 ``px_out_gray[25]``  0.355 ``px_out_gray[35]``
u_plane_r  4.994 ``wr_data[42]``     0.156 ``px_in_wide``      4.372 ``px_out_gray[25]``  0.356 ``st_underflow``
u_plane_g  4.871 ``wr_data[36]``     0.144 ``px_in_gray[37]``  4.399 ``px_out_gray[25]``  0.383 ``cfg_rdata[1]``
u_plane_b  5.037 ``px_in_gray[25]``  0.190 ``cfg_wdata[7]``    4.465 ``px_out_gray[28]``  0.315 ``px_out_gray[35]``
=========  ========================  ========================  =========================  =========================

``shift`` (25 ns) finds the same worst paths. Setup is 23.553, 23.544,
23.421 and 23.587 ns into W, R, G and B and 22.941, 22.922, 22.949 and
23.015 ns out of them. Hold is the same as in ``func``, because the paths and
the clock tree are the same and hold does not depend on the period.

The flat run prints the whole report of the worst input setup path of each
partition. Split at the boundary, it shows how much of each side's budget is
used. The report does not break the net at the pin, so the wire and the
partition's input buffer are all counted on the band's side here, and the
partition's side is the setup of its port register. The band's side is the
clock to output and the wire plus the skew, less the reconvergence credit.
The two sides add up to the crossing's slack within 1 ps of rounding.

======================================================  =======  =======  =======  =======
item (ns)                                               W        R        G        B
======================================================  =======  =======  =======  =======
band boundary register clock, late                      1.944    1.933    1.934    2.032
partition port register clock, early                    1.923    1.923    1.885    1.926
skew, band later                                        0.021    0.010    0.049    0.106
clock reconvergence credit                              0.041    0.041    0.041    0.041
clock to output (0.5 in the derivation)                 0.483    0.495    0.755    0.416
wire and input buffer (0.3 in the derivation)           0.468    0.479    0.296    0.417
band's side (1.4 in the derivation)                     0.931    0.943    1.059    0.898
slack against the 4.5 ns outside, ``func``              3.569    3.557    3.441    3.602
port register setup                                     0.327    0.322    0.329    0.324
slack against the 1.76 ns inside, ``func``              1.433    1.438    1.431    1.436
crossing slack, ``func``                                5.003    4.994    4.871    5.037
slack against the 10.0 ns outside, ``shift``            9.069    9.057    8.941    9.102
slack against the 14.81 ns inside, ``shift``            14.483   14.488   14.481   14.486
crossing slack, ``shift``                               23.553   23.544   23.421   23.587
======================================================  =======  =======  =======  =======

The band's side takes 0.90 to 1.06 ns of its 4.5 ns, against the 1.4 ns of
the derivation. The band's later clock costs the inputs 0.01 to 0.11 ns of
setup, which they can spare, and helps their hold. Hold is the tight side of
every crossing, 0.144 to 0.190 ns into the partitions and 0.315 to 0.383 ns
out of them.

The flat run gives only the summary line for the other three figures of each
partition. It does not report the scan, test and reset ports apart. Their
paths are inside its worst figures over every path of both levels:

==================================================  ==================  ==================
check                                               ``func``            ``shift``
==================================================  ==================  ==================
worst setup, slow                                   +0.078 ns           +1.208 ns
worst setup, fast                                   +1.527 ns           +4.221 ns
worst hold, slow                                    +0.245 ns           +0.246 ns
worst hold, fast                                    +0.098 ns           +0.098 ns
reset assertion from ``core_rst_n``, 6.0 ns bound   not reported        +1.912 ns (sign-off)
==================================================  ==================  ==================

The partition timed alone against these budgets, as ``make handoff`` does
with each plain SDC, has a worst setup slack of +0.352 ns (``func``, slow) and
a worst hold slack of +0.118 ns (``func``, fast) over all of its paths
(``build/dmr_plane/handoff_func_slow.log`` and ``handoff_func_fast.log``).
