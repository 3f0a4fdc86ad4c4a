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
``aed3b97``. The slack comes from ``make flat-timing`` (``build/flat_func.log``
and ``build/flat_shift.log``) and the reference arrivals from ``make handoff``
on the same layouts.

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

======  =========  =================================================  ==========  ==========  ===========
corner  mean (ns)  reference register                                 early (ns)  late (ns)   credit (ns)
======  =========  =================================================  ==========  ==========  ===========
slow    1.3261     ``u_registers.offset_table[37][9]``                1.2598      1.3925      0.0487
typ     0.8312     ``gen_lane[1].u_lane.u_list.entry_start[5][1]``    0.7896      0.8727      0.0145
fast    0.5487     ``gen_lane[0].u_lane.fifo_count[0]``               0.5213      0.5761      0.0086
======  =========  =================================================  ==========  ==========  ===========

An input arrives its budget after the late arrival for setup and after the
early arrival for hold. An output is required its budget before the early
arrival for setup and the late arrival for hold, and keeps the clock
reconvergence credit that the timer gives its path (the last column). The
4.5 ns input budget thus becomes 4.5 + 1.3925 = 5.8925 ns at the slow corner.
Because the reference differs by corner, you must read each plain SDC only
with the netlist and SPEF of its own corner. The numbers in the files are:

==========================  ========  ========  ========
budget                      slow      typ       fast
==========================  ========  ========  ========
data in, max 4.5            5.8925    5.3727    5.0761
data in, min 0.1            1.3598    0.8896    0.6213
data out, max 4.5           3.1915    3.6959    3.9701
data out, min -0.1          -1.4438   -0.9582   -0.6676
scan and test in, max 2.58  3.9725    3.4527    3.1561
scan out, max 2.58          1.2714    1.7759    2.0501
shift in, max 10.0          11.3925   10.8727   10.5761
shift out, max 10.0         8.6914    9.1959    9.4701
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
     - W 0.809, R 0.809, G 0.808, B 0.807 ns (band 0.784)
     - ``runs/clock-arrivals.rst``
   * - the same, typ and fast
     -
     - 0.505 to 0.507 ns typ, 0.332 to 0.333 ns fast
     - ``runs/clock-arrivals.rst``
   * - tap spread, five taps
     - 100 ps at each corner
     - 25 ps slow, 21 ps typ, 14 ps fast
     - ``runs/clock-arrivals.rst``
   * - partition's tree, mean from its pin to its registers
     -
     - 1.3261 ns slow, 0.8312 typ, 0.5487 fast
     - hand-off SDC comment lines
   * - partition's tree as built, latency and skew
     - 0.15 ns skew (flow setting)
     - 1.101 to 1.246 ns, skew 144.9 ps
     - ``build/dmr_plane/4_cts.log``
   * - band's delay buffers below its tap, slow, late
     -
     - 0.223 ns
     - ``build/flat_func.log``
   * - insertion delay, top clock pin to the registers of both levels, slow
     - 5.1 ns
     - 1.965 to 2.290 ns over 24,071 register clock pins
     - ``build/flat_func.log``
   * - skew across the core domain, both levels
     - 0.6 ns
     - 0.325 ns
     - ``build/flat_func.log``
   * - skew between the band's boundary register and the partition's port
       register at the worst input crossing
     - 0.6 ns (in the 4.5 ns)
     - 0.031 to 0.239 ns, band later
     - ``build/flat_func.log``

The tree figures at clock tree synthesis are taken before routing, with
estimated wires. The partition's mean on the routed tree is in the hand-off
SDC. The memories' clocks are scheduled ahead of the registers around them,
and the flat run puts the 18 memory clock pins at 1.414 to 2.000 ns at the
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

=========  =====================  ========================  =========================  =========================
partition  in, setup (ns)         in, hold (ns)             out, setup (ns)            out, hold (ns)
=========  =====================  ========================  =========================  =========================
u_plane_w  5.053 ``wr_data[52]``  0.184 ``wr_line[9]``      4.339 ``px_out_gray[25]``  0.354 ``px_out_gray[35]``
u_plane_r  5.008 ``wr_line[10]``  0.169 ``px_in_gray[27]``  4.401 ``px_out_gray[25]``  0.343 ``cr_buf``
u_plane_g  4.794 ``wr_data[36]``  0.190 ``px_in_gray[25]``  4.397 ``px_out_gray[28]``  0.337 ``px_out_gray[24]``
u_plane_b  4.982 ``wr_data[29]``  0.225 ``cfg_wdata[5]``    4.417 ``px_out_gray[28]``  0.292 ``cr_buf``
=========  =====================  ========================  =========================  =========================

``shift`` (25 ns) finds the same worst paths. Setup is 23.603, 23.558,
23.344 and 23.533 ns into W, R, G and B and 22.888, 22.951, 22.947 and
22.967 ns out of them. Hold is the same as in ``func``, because the paths and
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
band boundary register clock, late                      2.024    2.032    2.032    2.189
partition port register clock, early                    1.993    1.993    1.953    1.950
skew, band later                                        0.031    0.039    0.079    0.239
clock reconvergence credit                              0.043    0.043    0.043    0.043
clock to output (0.5 in the derivation)                 0.444    0.497    0.792    0.531
wire and input buffer (0.3 in the derivation)           0.451    0.436    0.308    0.225
band's side (1.4 in the derivation)                     0.883    0.929    1.136    0.952
slack against the 4.5 ns outside, ``func``              3.617    3.571    3.364    3.548
port register setup                                     0.323    0.323    0.330    0.326
slack against the 1.76 ns inside, ``func``              1.437    1.437    1.430    1.434
crossing slack, ``func``                                5.053    5.008    4.794    4.982
slack against the 10.0 ns outside, ``shift``            9.117    9.071    8.864    9.048
slack against the 14.81 ns inside, ``shift``            14.487   14.487   14.480   14.484
crossing slack, ``shift``                               23.603   23.558   23.344   23.533
======================================================  =======  =======  =======  =======

The band's side takes 0.88 to 1.14 ns of its 4.5 ns, against the 1.4 ns of
the derivation. The band's later clock costs the inputs 0.03 to 0.24 ns of
setup, which they can spare, and helps their hold. Hold is the tight side of
every crossing, 0.169 to 0.225 ns into the partitions and 0.292 to 0.354 ns
out of them.

The flat run gives only the summary line for the other three figures of each
partition. It does not report the scan, test and reset ports apart. Their
paths are inside its worst figures over every path of both levels:

==================================================  ==================  ==================
check                                               ``func``            ``shift``
==================================================  ==================  ==================
worst setup, slow                                   +0.179 ns           +0.967 ns
worst setup, fast                                   +1.547 ns           +4.185 ns
worst hold, slow                                    +0.193 ns           +0.193 ns
worst hold, fast                                    +0.100 ns           +0.100 ns
reset assertion from ``core_rst_n``, 6.0 ns bound   not reported        +1.763 ns
==================================================  ==================  ==================

The partition timed alone against these budgets, as ``make handoff`` does
with each plain SDC, has a worst setup slack of +0.325 ns (``func``, slow) and
a worst hold slack of +0.119 ns (``func``, fast) over all of its paths
(``build/dmr_plane/handoff_func_slow.log`` and ``handoff_func_fast.log``).
