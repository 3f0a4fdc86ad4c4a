Askeaton-DMR integration
========================

You place Askeaton-DMR as one hard macro, ``dmr_top``, with its four
``dmr_plane`` partitions inside it. The block is 2,345.28 x 2,823.66 um
(6.62 mm2), as in every release since 1.4 (``build/dmr_top/7_fill.def``),
and it arrives filled.
The pixel pins are on the west edge, the map stream on the north edge, and
the clock, reset, ring and scan pins on the south edge. Ports, formats and
registers are specified in :doc:`interface`, the floorplan in :doc:`plan` and
the partitions' port and clock budgets in :doc:`budgets`.

Served formats
--------------

The signed-off build has two decoder lanes in each partition (``LANES`` = 2)
and serves 2,560 x 1,440 at 60 Hz. A line of 2,560 pixels, at a beat of four
pixels every second cycle, takes 1,280 cycles (8.26 us at 155 MHz) of a line
period of about 1,740 core cycles.

=============================  ================================  ==========================================
format                         build                             status
=============================  ================================  ==========================================
2,560 x 1,440 at 60 Hz         ``LANES`` = 2                     laid out and signed off
lines of 3,840 pixels          ``LANES`` = 2                     accepted at a beat every second cycle,
                                                                 1,920 cycles a line, half the rate of 4K60
3,840 x 2,160 at 60 Hz (4K60)  ``LANES`` = 4 in                  RTL and its own bench run
                               ``rtl/common/dmr_config_pkg.sv``  (``make bench-four``), not laid out or
                                                                 signed off
=============================  ================================  ==========================================

The four-lane derivative takes a beat every cycle, has a latency of 13
cycles instead of 14, and loads the 125 MHz map link to about 94%. Only the
two-lane block is delivered as a hard macro, and its register ``LANES``
reads 2.

Hand-off views
--------------

``make handoff`` builds every view from the filled databases of the fill
stage and collects them in ``build/handoff/``. ``make handoff-check`` reads them
back. It times each SDC alone with its netlist and SPEF in OpenSTA, without
the sign-off installation, and fails if a line of the SDC is refused, if a
path is left unconstrained, or if the worst setup or hold slack differs from
the flow's own timing of the same database, mode and corner by more than
3 ps.

======================================  ============================================  ===========  ==============================================
file                                    contents                                      built by     read by
======================================  ============================================  ===========  ==============================================
``dmr_plane.gds``                       layout of the partition with its memories     ``handoff``  ``handoff-check`` (top cell, outline, memory),
                                                                                                   the top's GDS merge and sign-off
``dmr_plane.lef``                       abstract of the partition: outline, pins,     ``handoff``  ``handoff-check`` (pins against the netlist,
                                        blockages with the clock pin opened from                   outline against the GDS), the top level's
                                        above                                                      layout flow and sign-off
``dmr_plane_slow.lib``,                 timing model of the partition, one file a     ``handoff``  ``handoff-check`` (supply, pins, delays that
``dmr_plane_typ.lib``,                  corner, each written in a run with only that               fall from slow to fast, and the top's timing
``dmr_plane_fast.lib``                  corner loaded and without driving cells                    at each corner), the top level's synthesis,
                                                                                                   layout flow and sign-off
``dmr_plane.v``                         gate-level netlist, scan chains stitched      ``handoff``  ``handoff-check`` (timing)
``dmr_plane_CORNER.spef``               parasitics at slow, typ and fast              ``handoff``  ``handoff-check`` (timing)
``dmr_plane_MODE_CORNER.sdc``           plain SDC for ``func`` and ``shift`` at each  ``handoff``  ``handoff-check`` (timing)
                                        corner
``dmr_top.gds``                         layout of ``dmr_top`` with the partitions     ``handoff``  ``handoff-check`` (top cell, outline,
                                        and memories merged                                        partition and memory), sign-off
``dmr_top.lef``                         abstract of ``dmr_top``: outline, pins,       ``handoff``  ``handoff-check`` (pins against the netlist,
                                        routing blockages and the TopMetal2 supply                 outline against the GDS)
                                        straps
``dmr_top_slow.lib``,                   timing model of ``dmr_top``, one file a       ``handoff``  ``handoff-check`` (supply, pins, delays that
``dmr_top_typ.lib``,                    corner                                                     fall from slow to fast); not timed
``dmr_top_fast.lib``
``dmr_top.v``                           gate-level netlist with the partitions as     ``handoff``  ``handoff-check`` (timing)
                                        instances of ``dmr_plane``
``dmr_top_CORNER.spef``                 parasitics at slow, typ and fast              ``handoff``  ``handoff-check`` (timing)
``dmr_top_MODE_CORNER.sdc``             plain SDC for ``func`` and ``shift`` at each  ``handoff``  ``handoff-check`` (timing)
                                        corner
======================================  ============================================  ===========  ==============================================

The corners are slow (1.08 V, 125 C), typ (1.20 V, 25 C) and fast (1.32 V,
-40 C). The parasitics are extracted once with the kit's rules and written
for each corner with the capacitance scaled as sign-off scales it: 1.12 at
slow, 1.0 at typ and 0.88 at fast, with the resistance unchanged. They count
the metal fill that is tied to the supplies as grounded metal. The floating
fill on TopMetal1, and on each partition's TopMetal2, is not in them. On a
copy with that fill drawn as grounded metal the worst setup slack falls by at
most 0.023 ns (``make fill-timing``, ``runs/2026-12-22-release-1.2.rst``),
and the Liberty views and SDC budgets leave that much and more.

The SDC files are written by ``scripts/handoff_sdc.tcl`` from the project's
constraints in ``constraints/``, which count most port budgets from the mean
clock arrival of the block's registers through a procedure of the sign-off
installation. The hand-off files source nothing. Each budget is written as a
number measured on the final clock tree, and the comment lines at the top of
each file name the database, the corner, the register count, the mean and
the register nearest it, from which the budgets count. Because the arrival
differs by corner, you must read each file only with the netlist and SPEF
of its own corner. An input arrives its budget after the late arrival of
that register (for setup) or the early one (for hold). An output is required
its budget before the early arrival for setup and the late one for hold,
less the clock reconvergence credit that the flow's timer gives the port's
path, whose range each file lists. Note that the Liberty and LEF of the top are checked as text only.

Placement
---------

Place the block in its own orientation (N). Its LEF declares no symmetry,
and its timing views, parasitics and sign-off all come from that
orientation. The origin is the outline's lower-left corner. Put it on a
multiple of 0.48 um in x and 0.42 um in y, because the block's Metal2 and
Metal3 tracks start at its origin with those pitches, which are the kit's.
Its pins then lie on the chip's tracks of those layers, as long as the chip
keeps them at the kit's pitch from its own origin. The abstract
blocks every layer from Metal1 to TopMetal2 over the whole outline apart
from the pins, so no chip wire may cross the block.

Inside the outline the parts lie as follows, in um from the origin:

==========================================================  ===============================================
part                                                        place
==========================================================  ===============================================
band of shared logic                                        x 0 to 84.48, the whole height
``u_plane_w``, ``u_plane_r``, ``u_plane_g``, ``u_plane_b``  x 109.44, y 18.90, 672.84, 1,326.78 and
                                                            1,980.72, each 2,216.16 x 634.02, R0
map FIFO memories                                           (309.68, 2,634.66) and (1,032.56, 2,634.66),
                                                            mirrored (MX), in the strip above ``u_plane_b``
``core_clk`` trunk                                          the channel between the band and the
                                                            partitions, from the south edge
==========================================================  ===============================================

Pins
----

The pins were placed by ``flow/dmr_top/floorplan.tcl`` with the layers of
``flow/dmr_top/setup.tcl``, at least two tracks apart. The floorplan check
finds all 493 signal ports on their planned edge
(``build/dmr_top/floorplan_check.log``).

=============  =========  ================================================================  ==========
edge           layer      ports                                                             count
=============  =========  ================================================================  ==========
west           Metal3     ``pix_in_*``, ``pix_out_*``, ``pix_underflow``                    359
north          Metal2     ``map_clk``, ``map_rst_n``, ``map_tdata[63:0]``, ``map_tvalid``,  70
                          ``map_tlast``, ``map_tuser``, ``map_tready``
south          Metal2     ``core_rst_n``, ``ring_*``, ``test_mode``, ``scan_en``,           63
                          ``scan_in[19:0]``, ``scan_out[19:0]``
south          TopMetal1  ``core_clk``, 2 x 4 um at x 98.68 to 100.68                       1
west and east  TopMetal2  ``VDD`` and ``VSS``, the ends of the supply straps                103 straps
=============  =========  ================================================================  ==========

Each plane's 88 data pins (40 in and 48 out) lie beside its own partition in
eight slices, the input and the output bits of each pixel.
``pix_in_valid``, the syncs, ``pix_out_valid`` and ``pix_underflow`` sit at
the south edge of ``u_plane_g``. The map pins lie above the FIFO memories,
and the south pins lie between x 19.6 and 259.44 um, which reaches 150 um
under ``u_plane_w``.
The LEF's pins carry their antenna gate and diffusion areas for the chip's
own antenna check.

Power
-----

The block has one supply (``VDD``) and one ground (``VSS``). Its supply pins
are its TopMetal2 straps, 10 um wide, which run east to west over the whole
outline in pairs at a pitch of 108.99 um: 26 ``VDD`` and 26 ``VSS`` straps,
each with a pin shape at the west and at the east edge. You must feed both ends of
every strap from the chip's grid, and the chip's grid must hold them at the
nominal supply. Inside, upright TopMetal1 straps feed the rails of the band
and the strip, and each partition's TopMetal1 supply pins join the
TopMetal2 straps above it (``flow/dmr_top/pdn.tcl``). The SRAM macros' array
and periphery supplies are tied to ``VDD`` inside the block.

The specification limits the static drop to 2.5% a rail, counted from the
strap ends. The limit is split between the levels, because a cell in a
partition sees the drop in the top level's grid down to the partition's
supply pins plus the drop in the partition's own grid:

==================================================================  =====================  =================================
grid                                                                specification's limit  given in
==================================================================  =====================  =================================
top level, strap ends to the partitions' pins and the band's rails  1.0%                   ``signoff/dmr_top.limits.toml``
partition, its TopMetal1 pins to its rows                           1.5%                   ``signoff/dmr_plane.limits.toml``
each rail in all                                                    2.5%                   both limits files
==================================================================  =====================  =================================

Sign-off feeds each supply at both ends of every TopMetal2 strap, 2 um
inside the die's west and east edges (``power.sources`` in
``signoff/dmr_top.toml``, written by ``scripts/power_sources.py`` from the
routed DEF), so the drop along the straps is counted. Your grid must reach
each strap at both ends. The drop in the chip's own grid up to the block's
edges is not part of the 2.5%.

The whole sign-off runs of the final layouts (``runs/signoff.csv``) read a
static drop of 0.173% (2.08 mV) in the top level, fed at the strap ends, and
0.047% (0.57 mV) in each partition, at the workload's power of 157.11 mW for
the block and 32.24 mW for each partition.

Clocks and resets
-----------------

=============  =======  =========================================================
clock          period   source and use
=============  =======  =========================================================
``core_clk``   6.45 ns  root of the H-tree, pixels, partitions and registers
``map_clk``    8.0 ns   write side of the map FIFO, asynchronous to the others
``ring_clk``   50 ns    ring node, asynchronous to the others
=============  =======  =========================================================

In scan shift all clock pins run at 40 MHz. The constraints assume that a
``sg13g2_buf_4`` drives every input, the clock pins included, and carry
0.19 ns of setup and 0.05 ns of hold uncertainty on every clock.

``core_clk`` enters on TopMetal1 at the south edge, at the foot of the
channel between the band and the partitions, where the H-tree's trunk
starts. The tree runs up the channel to a root at mid-height and out to five
matched taps, one at the centre of each partition and one for the band.
``map_clk`` and ``ring_clk`` have ordinary trees. The final layouts give, at
the slow corner (``make flat-timing`` and ``make tap-report``,
``runs/clock-arrivals.rst``):

====================================================================  ======  =======================
figure                                                                limit   layouts of ``3aaa1d4``
====================================================================  ======  =======================
insertion delay of ``core_clk``, pin to the registers of both levels  5.1 ns  1.982 to 2.142 ns
skew across the core domain, both levels                              0.6 ns  0.160 ns
tap arrival, five taps                                                        0.743 to 0.748 ns
tap spread                                                            100 ps  5 ps (3 typ, 2 fast)
hold cells, share of the top level's cell area                        2%      0.90% (237 cells)
====================================================================  ======  =======================

The hold share counts the buffers that hold repair added and the delay
cells that it put in the place of port buffers, in full. Releases 1.1 and
1.2 counted only the first, and gave 1.75% and 1.72%; counted in full they
were 3.02% and 3.51% (``runs/2026-12-22-release-1.3.rst``).

The pixel, map and scan budgets count from the mean clock arrival of the
block's registers, not from the clock pin (see Port timing), so balance the
chip's clock at the logic beside the block to that mean. Any skew left
between the two is the chip's to budget within each port budget. At setup it
comes out of the chip's share of the period, and at hold, whose budget is
0 ns, the chip's data must not change before the block's mean arrival. The
ring's data pins count from the clock pin.

Each clock has its own reset pin (``core_rst_n``, ``map_rst_n``,
``ring_rst_n``). You may assert a reset at any time and in any order, without a
clock. The block releases each domain on the second rising edge of its clock
after the reset pin rises, and the clock must run through the release. The
first transfer that a domain acts on is the one sampled at the third rising
edge. ``map_tready`` stays low while the map or the core domain is in reset,
and the ring node answers not done while the core domain is in reset. A ring
reset lets a register access that the node has already issued complete in
the core domain, and drops its answer. What a reset of one domain alone
clears is given in :doc:`interface`.

After power-up, start all three clocks with the resets asserted, then release
``ring_rst_n`` and ``core_rst_n`` and program the block as described below
before you release ``map_rst_n``. Keep ``test_mode`` and ``scan_en`` low in
functional operation.

Port timing
-----------

Each budget is the part of the period that the chip's logic may use outside
the pin. The block closes its own paths within the rest. Inputs are
assumed to be driven by a ``sg13g2_buf_4`` and outputs to drive 20 fF.

============================================================  ============  ========  ========  ============
ports                                                         clock         max (ns)  min (ns)  taken from
============================================================  ============  ========  ========  ============
``pix_in_*``, ``pix_out_*``, ``pix_underflow``                ``core_clk``  4.2       0         mean arrival
``map_tdata``, ``map_tvalid``, ``map_tlast``, ``map_tuser``,  ``map_clk``   3.6       0         mean arrival
``map_tready``
``ring_in_*``, ``ring_out_*``                                 ``ring_clk``  20.0      0         clock pin
``scan_in[17:0]``, ``scan_out[17:0]``, ``scan_en``,           ``core_clk``  2.58      0         mean arrival
``test_mode``
``scan_in[18]``, ``scan_out[18]``                             ``map_clk``   3.2       0         mean arrival
``scan_in[19]``, ``scan_out[19]``                             ``ring_clk``  20.0      0         mean arrival
every port, ``shift``                                         own clock     10.0      0         mean arrival
============================================================  ============  ========  ========  ============

The scan and test pins are timed in ``func`` at the 40% share of each period
that ``shift`` gives them, so that closing the functional clocks also closes
shift. The reset pins have no port budget. Their assertion reaches the
registers within 6.0 ns, and they have no hold relation to any clock.

The mean arrivals of the block's own registers in the final tree are, in ns
from the clock pin (comment lines of ``build/handoff/dmr_top_func_CORNER.sdc``):

============  =========  ======  ======  ======
clock         registers  slow    typ     fast
============  =========  ======  ======  ======
``core_clk``  1,989      1.8665  1.2025  0.8326
``map_clk``   631        0.6666  0.4260  0.2884
``ring_clk``  149        0.6263  0.4074  0.2888
============  =========  ======  ======  ======

The ``core_clk`` figure counts the top level's own registers, the pixel pin
registers among them. The tightest pins are the pixel pins. In the flat run of
the final layouts the worst pixel input keeps +1.036 ns of setup slack
(``pix_in_data[99]``) and the worst pixel output +1.146 ns
(``pix_out_data[154]``), at the slow corner. The top level timed alone against
all its budgets keeps +0.039 ns of setup (slow) and +0.023 ns of hold
(fast), and ``make handoff-check`` reproduces both from the plain SDC.

Release 2.1 views
~~~~~~~~~~~~~~~~~

Release 2.1 lays out both levels again from the patched RTL, so every view
in ``build/handoff/`` is new: netlists, SPEF, Liberty, LEF, GDS and SDC.
The floorplan scripts, and with them the outline, the pins and the supply
straps, are those of release 1.4; the views were not compared with release
2.0's. ``make handoff-check`` passes all 24 of its items on them.

Programming
-----------

The host reaches the registers through the configuration ring. A frame
addressed to the engine starts with the node address, 0x20 unless the
``RING_NODE`` parameter is set otherwise, and has seven bytes:

====  ===============================  =========================================
byte  in                               out
====  ===============================  =========================================
0     node address                     unchanged
1     command, bit 0 is 1 for a write  unchanged
2, 3  address 15:8, 7:0                unchanged
4, 5  data 15:8, 7:0                   read data on a read, unchanged on a write
6     any                              status, 0x01 done or 0x02 not done
====  ===============================  =========================================

Every byte leaves on ``ring_out_*`` exactly 8 ``ring_clk`` cycles after it
arrives, whatever it holds. Address bits 12:10 select the target: 0 to 3 the
plane registers of W, R, G and B (addresses 0x0000, 0x0400, 0x0800 and
0x0C00 onwards) and 4 the top registers (0x1000 onwards). The plane
registers (``OFFSET``, ``ANCHOR``, ``RECIP``, ``SLOPE``, ``CODE_LIMIT``,
``CODE_OFFSET`` and ``CODE_SYM``, and from release 2.0 on ``CONTROL``) and
every bit are given in :doc:`interface`. ``CONTROL`` (0x0B0 in each plane)
turns a plane's correction off and on at the next frame start without
reloading its tables. It reads 0x3 after a core reset in release 2.0 and 0
in release 1.4, so a host can tell the two apart. The top registers are:

=======  ===================  ======  =========================================================
address  name                 reset   function
=======  ===================  ======  =========================================================
0x1000   ``STATUS``           0       bit 0 underflow (sticky), bit 1 vertical blanking,
                                      bit 2 overrun (sticky), bits 0 and 2 cleared by any write
0x1001   ``UNDERFLOW_PLANE``  0       bit p set when plane p underflowed (sticky), cleared
                                      with ``STATUS`` bit 0
0x1002   ``FRAME_COUNT``      0       frame starts since reset, wraps
0x1003   ``LINE``             0       index of the current pixel line
0x1004   ``ACTIVE_LINES``     1,440   lines in a frame
0x1005   ``ID``               0xD3A1  constant
0x1006   ``LINE_WIDTH``       2,560   line width in pixels, 2,560 or 3,840, and a write of
                                      any other value is ignored
0x1007   ``LANES``            2       lanes per partition, read only
=======  ===================  ======  =========================================================

After a core reset all tables are zero and pixels pass uncorrected as
``4g``. To start the block:

1. Read ``ID`` (0xD3A1) until the status byte reads 0x01 done, which shows
   that the core domain is out of reset.
2. Write the code registers of each plane (``CODE_LIMIT``, ``CODE_OFFSET``
   and ``CODE_SYM``).
3. Write the correction tables of each plane (``OFFSET``, ``ANCHOR``,
   ``RECIP`` and ``SLOPE``), ``ACTIVE_LINES`` if the frame does not have
   1,440 lines, and ``LINE_WIDTH`` if its lines are not 2,560 pixels.
4. Release ``map_rst_n`` and start the map stream at line 0 of a frame, then
   the pixels. Correction begins at the first frame start for which a line 0
   segment is in the banks.

Write the code registers only in this sequence, after a core reset and before
the map stream starts. Because the lanes decode the map ahead of the
pixels, a code changed while the map flows would split a segment between two
codes.

You can rewrite the correction tables while the engine runs. To avoid a seam,
write them in vertical blanking:

1. Read ``STATUS`` until bit 1 (vertical blanking) is 1, and read
   ``FRAME_COUNT``.
2. Write the tables. The four planes' correction tables are about 420 writes.
   At 8 ``ring_clk`` cycles a frame they take about 0.17 ms, against about
   0.46 ms of vertical blanking at 2,560 x 1,440 and 60 Hz (41 of about
   1,481 lines of 11.3 us).
3. Read ``STATUS`` and ``FRAME_COUNT`` again. If bit 1 is still 1 and the count
   has not changed, all writes took effect within the same blank.

Clear the sticky underflow flag (``STATUS`` bit 0 and ``UNDERFLOW_PLANE``) by
writing ``STATUS``.

Map records
-----------

The map stream carries one record for each pixel line of each frame, as
64-bit words, the first marked by ``map_tuser`` and the last by
``map_tlast``. A record is made for one line width W and one lane count N,
and N must equal ``LANES``, which is 2 in the delivered block:

=============  ===================================================================
word           contents
=============  ===================================================================
0              bits 11:0 line index, bits 27:16 line width W in pixels (2,560 or
               3,840), bits 35:32 lane count N, other bits ignored
1 to N         four segment lengths in words, segment 4j + i in bits 16i+15:16i of
               word 1 + j
N + 1 onwards  the 4N segments in order, plane-major and lane-minor
=============  ===================================================================

At two lanes a record has 3 header words and 8 segments. Segment s holds the
codes of plane s / 2 (0 W, 1 R, 2 G, 3 B) for the columns c with
c mod 2 = s mod 2, one code a subpixel, packed from bit 63 of its first word.
A segment of a 2,560-pixel line holds 1,280 codes and must be 20 to 240
words long, and one of a 3,840-pixel line 1,920 codes in 30 to 360 words.
At 3 bits a subpixel a 2,560-pixel record is about 483 words, which loads
the map link to about 47% when lines come back to back.

The block refuses a record whose lane count differs from ``LANES`` or whose
width differs from ``LINE_WIDTH`` before any of it is forwarded. Records made
for the four-lane derivative (N = 4, 5 header words and 16 segments) are
therefore dropped by the delivered block, and the map must be compressed for
the lane count that ``LANES`` reads. The canonical code, the record checks
and the credit rules are given in :doc:`interface`.

Scan and test
-------------

The block has 20 scan chains, and no chain mixes clocks. Shift with
``test_mode`` and ``scan_en`` at 1 and every clock pin at 40 MHz.
``test_mode`` holds the reset synchronizers released and the clock gates
open. The chains are stitched in the netlist, and the floorplan checks count
them on the placed layouts (``build/dmr_plane/floorplan_check.log`` and
``build/dmr_top/floorplan_check.log``):

========  =============================  ============  =============
chains    flip-flops                     clock         held in
========  =============================  ============  =============
0 to 3    1,415 or 1,416                 ``core_clk``  ``u_plane_w``
4 to 7    1,415 or 1,416                 ``core_clk``  ``u_plane_r``
8 to 11   1,415 or 1,416                 ``core_clk``  ``u_plane_g``
12 to 15  1,415 or 1,416                 ``core_clk``  ``u_plane_b``
16        993                            ``core_clk``  top level
17        994                            ``core_clk``  top level
18        629                            ``map_clk``   top level
19        149                            ``ring_clk``  top level
========  =============================  ============  =============

Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. In each partition chains
0 and 2 hold 1,415 flip-flops and chains 1 and 3 hold 1,416. The longest
chain has 1,416 flip-flops, which sets the shift length of a pattern. The test pins
are all on the south edge.

Fill and density
----------------

The block arrives filled on every layer that the kit's density rules count,
and each level passes those rules on its own (``make density`` on the layouts
of commit ``3aaa1d4``):

=========  ======  ============  ============  ==========================
layer      limits  partition %   top level %   top level's 800 um windows
=========  ======  ============  ============  ==========================
Activ      35-55   36.43         36.15         all within 25 to 65%
GatPoly    15-     20.34         19.19         no window rule
Metal1     35-60   42.39         40.19         all within 25 to 75%
Metal2     35-60   38.03         36.38         all within 25 to 75%
Metal3     35-60   38.03         36.41         all within 25 to 75%
Metal4     35-60   42.17         40.44         all within 25 to 75%
Metal5     35-60   49.96         47.48         all within 25 to 75%
TopMetal1  25-70   36.36         35.96         no window rule
TopMetal2  25-70   28.97         45.44         no window rule
=========  ======  ============  ============  ==========================

Each level's fill keeps clear of its own clock tree (2 um on Metal1, Metal4
and Metal5, 0.5 um on Metal3, the kit's spacing on Metal2; in the partition
also 2 um on the layers next to the tree's nets of 300 um or more) and of
the long nets of its least-slack paths, so the block's clock latency and the
slack of those paths are close to what they were before the fill
(``doc/plan.rst``, "Metal fill"). Activ and Metal2 are the layers nearest
their limits at the top level, 1.15 and 1.38 points above them.

Metal1 to Metal5 carry fill tied to ``VDD`` and ``VSS`` by vias, which the
extraction counts, and the top level's TopMetal2 outside the partitions does
too. TopMetal1 and each partition's TopMetal2 carry floating fill on the
fill datatype, and Activ carries the kit's fill squares between the cells.
Your chip's fill must keep out of the block's whole outline on every layer
from Activ and GatPoly up to TopMetal2, because the block's LEF
(``dmr_top.lef``) blocks every routing layer over it but the supply pins, and
the fill inside it already meets the kit's rules. Check density on the chip's
GDS as usual, since the windows that straddle the block's edge count metal
on both sides of it.

Physical checks
---------------

The strict antenna check (``make antenna-strict``) runs a copy of the kit's
antenna deck on the top level's GDS merged with the partitions, in which a
layer's area counts only while no diode is joined up to that layer, and
fails on any ratio above 220. It finds what neither level's router sees on
the nets that cross a partition's edge. On the final GDS of the layouts of
commit ``3aaa1d4``, with the fill, it finds 0 violations and no rule over its
bar. The kit's own antenna deck, run unchanged with the same bars (``make
antenna-kit``), finds 0 violations on the same GDS. The router's antenna
reports of both levels after the ECO stage are
empty (``build/dmr_plane/eco_antennas.rpt`` and
``build/dmr_top/eco_antennas.rpt``), and the fill adds no wire to a signal
net.

Some checks were not run on the block, and you must cover them at chip
level:

==========================  ==================================================================
check                       reason
==========================  ==================================================================
inside the SRAM macros      The kit's memories are black boxes in DRC and LVS.
==========================  ==================================================================
