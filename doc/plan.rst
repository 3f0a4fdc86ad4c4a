Askeaton-DMR plan
=================

Askeaton-DMR is the demura correction engine of a 4K WRGB OLED timing
controller. It takes a beat of four pixels at most every second cycle on a
155 MHz core clock, which serves 2,560 x 1,440 at 60 Hz, finds the compressed
correction code of each subpixel in a map that streams in from DRAM, turns the
code into a gray-level offset and returns the corrected pixels after a fixed
14 cycles. Pixels are never stalled. The block is built in
IHP SG13G2 and signed off at the slow corner (1.08 V, 125 C), with hold also
checked at the fast corner.

The engine is built as two sign-off levels. The partition ``dmr_plane``
corrects one subpixel plane and is placed four times. The top level ``dmr_top``
holds the logic common to the planes in a band along the west edge, the map
FIFO in a strip along the north edge, and the clock H-tree. The ports,
registers and formats are specified in :doc:`interface`. This page gives the
structure, the sizes and the budgets, and shows where each comes from.

Levels, clocks and modes
------------------------

=================  ==========================================================
name               what it is
=================  ==========================================================
``dmr_top``        top level: band, map FIFO and parser, ring node, H-tree,
                   partitions ``u_plane_w``, ``u_plane_r``, ``u_plane_g`` and
                   ``u_plane_b``
``dmr_plane``      partition for one plane: four banks, bank writer and
                   arbiter, two decoder lanes, two correction paths (offset
                   recovery and gamma-domain correction) and plane registers
``core_clk``       155 MHz (6.45 ns), both levels, the only clock in a
                   partition
``map_clk``        125 MHz (8.0 ns), asynchronous, top level only (write side
                   of the map FIFO)
``ring_clk``       20 MHz (50 ns), asynchronous, top level only (ring node)
``func``           functional mode, all three clocks
``shift``          scan shift, every clock at 40 MHz (25 ns), ``scan_en`` and
                   ``test_mode`` at 1
=================  ==========================================================

Each clock has its own reset pin, asserted asynchronously and released by a
two-stage synchronizer in its own domain. The clock-domain crossings are the
map FIFO (Gray-coded pointers) and the two-phase request and acknowledge handshake of the
ring node.

The sizing parameter ``LANES`` is 2 in the signed-off build. It was planned at
4, one lane for each column class, so that a line of 3,840 pixels passes in
960 cycles. The first synthesis at four lanes counted 47,925 cells in the
partition against the 29,000 planned, and the die came to 8.70 mm2 against the
7 mm2 allowed (see Measured at the first synthesis). The sizing rule sets
``LANES``, within its range of 2 to 4, to the value nearest the planned size,
which is 2. Three lanes would save nothing over two, because a beat of four
pixels still takes two cycles, so the RTL is built at 2 and 4 only.

At two lanes, lane k serves the columns k mod 2, two pixels of every beat,
and each partition has two correction paths. A beat may come at most every
second cycle, so a 2,560-pixel line of 640 beats takes 1,280 cycles against a
line period of about 1,740 core cycles at 2,560 x 1,440 and 60 Hz. A line of
3,840 pixels passes at half rate, in 1,920 cycles. The four-lane build stays
in the RTL as the 4K60 derivative, with its own short testbench run, and is
not laid out or signed off.

Data flow
---------

Pixels
~~~~~~

An input beat carries four pixels of W, R, G and B at 10 bits. The top level
registers the beat at the pins, splits it by plane and sends 40 bits to each
partition. Each partition returns four corrected subpixels of 12 bits, and the
top level merges them into the 192-bit output. Valid and the syncs travel
beside the data in the top level, which makes the latency a constant.

Map
~~~

The map holds one canonical prefix code for each subpixel (16 symbols, at most
12 bits, at most 3 bits a subpixel on average). It arrives as a 64-bit
AXI4-Stream on ``map_clk`` and crosses into ``core_clk`` through a 256-word
FIFO of two 256x32 two-port SRAMs. Each pixel line has one record, which is a
header with the line index, the line width and lane count it was made for and
4 x ``LANES`` segment lengths, followed by the segments (plane-major,
lane-minor). The parser rejects a record made for another width or lane
count before any of it goes out. The line-header parser sends each segment to the writer
of its partition as it arrives, paced by bank credits and writer buffer
credits. The record format, the canonical code, the record checks and the
credit rules are given in :doc:`interface`.

Line sequencing
~~~~~~~~~~~~~~~

The top level counts pixel lines from the syncs and tells the partitions at
each line start and frame start. The writer records each segment in its lane's
segment list with the line index that its header gave. At a line start each
lane checks that the first symbol in its FIFO belongs to a segment of that
line, and older segments are retired and their bank words returned as credits.
Matching lines this way, rather than by counting codes, means that a lost
record costs only its own line; Line start in :doc:`interface` gives what a
damaged line index costs.

Partition
~~~~~~~~~

Banks 2k and 2k + 1 (256 x 64, single port each) form one 512-word circular
buffer of the codes of lane k. The writer and the prefetch of lane k share one
access a cycle to the pair, and the prefetch wins while its buffer is below
the watermark and the lane's buffer holds an unread word of its segment. The
writer records each segment's start, length and width in the lane's segment
list, and the lane never reads past a segment's end. The lane aligns the bit
stream and decodes one code a cycle into its symbol FIFO, and it runs from one
segment into the next without losing a cycle. The pixel pipeline takes one
symbol from each lane in each of a beat's two cycles: pixels 0 and 1 pass the
two correction paths in the beat's first cycle and pixels 2 and 3 in the
next.

Offset recovery and gamma-domain correction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each plane has an offset table of 4 gray bands by 16 codes. The pixel's gray
selects the two band anchors around it, and the offset is interpolated
between their two entries, with the reciprocal of each band's width held in a
register so that no divider is needed. A 32-entry table of reciprocal slopes,
indexed by the top five bits of the gray, then scales the offset into the gray
domain. The result is added to the gray extended to 12 bits, rounded and
clamped. The arithmetic is given exactly in :doc:`interface`.

Ring node
~~~~~~~~~

The configuration ring carries bytes and a frame marker on ``ring_clk``.
Frames addressed to the engine read or write the plane registers and the top
registers, and all bytes are forwarded after a fixed delay. A write takes
effect at once. To change a table without a visible seam, you write it in
vertical blanking, which the ``STATUS`` and ``FRAME_COUNT`` registers let you
find.

Special cases
~~~~~~~~~~~~~

When a lane has no symbol for a beat, or its FIFO does not start with the
line's own segment, its pixels pass uncorrected for the rest of the line, the
sticky underflow flag is set and the lane restarts at the next line's segment.
After a core reset the partition passes pixels uncorrected until it is
aligned to a frame.
A cut record is ended by an abort beat, so that a lane never decodes into the
next segment. :doc:`interface` gives
the exact outcome of each case, of a reset of each domain alone, of a table
write during active video, and of each pair of requests that can meet on one
resource.

Sizes and rates
---------------

Line time
~~~~~~~~~

A line of 2,560 pixels at four pixels every second cycle takes 1,280 cycles,
which is 8.26 us at 155 MHz. At 2,560 x 1,440 and 60 Hz with about 1,481
lines a frame including blanking, a line lasts about 11.3 us, or 1,740 core
cycles, so the engine uses 74% of the line time. The decoder lanes have no
such spare. Each lane must decode 1,280 codes in the 1,280 cycles of a line
when lines come back to back, which is why it decodes one code a cycle and
skips a segment's padding without a lost cycle.

Map link
~~~~~~~~

At 3 bits a subpixel a segment of 1,280 codes is 3,840 bits, which is 60
words. A record is 8 segments and the 3 header words, 483 words. In the
8.26 us of a back-to-back line the 125 MHz link carries 1,032 words, which
puts its load at about 47%. The FIFO's read side and the parser forward one
word a core cycle, 1,280 a line, and have room to spare. In the four-lane
derivative the link is about 94% loaded.

Banks
~~~~~

Each lane's buffer holds 512 words in two banks. At 3 bits a subpixel a lane's
segment is 60 words at 2,560 pixels, so the buffer holds about 8.5 lines of
its lane, and 5.7 lines at 3,840 pixels (90 words). This depth lets the map
run ahead of the pixels by several lines and rides out gaps in the link. The
largest segment, 1,920 codes of 12 bits, is 360 words and fits.

The buffer's one access a cycle serves the writer and the prefetch. With
12-bit codes the lane needs a word every 5.3 cycles and the writer writes as
many, so the port is busy about 38% of the cycles of a line. At 3 bits it is
busy about 9%.

Segment list
~~~~~~~~~~~~

Each lane keeps a list of the segments in its buffer, 8 entries deep. With
1-bit codes a segment of 2,560 pixels is only 20 words, and 25 segments could
sit in the buffer at once. The parser therefore charges each segment at least
64 bank credits (see Writer and credits in :doc:`interface`), which bounds a
buffer to 512 / 64 = 8 segments, the depth of the list. The four-lane
derivative charges 32 of its 256 words.

Writer buffer and credit loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The writer's input buffer has 8 slots, and the parser holds one buffer credit
for each. A beat passes four registers on its way in (the parser's output,
the band's boundary register, the partition's port register and the buffer
slot). The credit that ``cr_buf`` returns passes three on its way back (the
partition's port register, the band's boundary register and the parser's
credit counter). When the writer drains the buffer at once, a credit is back
7 cycles after it was taken. Seven credits keep one beat a cycle moving, and
the eighth is spare. A pipeline stage added anywhere in this loop uses up the
spare credit.

Latency
~~~~~~~

The specification allows 14 cycles from pixel in to pixel out. The design
takes 14 at two lanes, counted from the edge that samples a beat at the input
pins to the edge that puts it on the output pins, and 13 at four lanes. At
two lanes pixels 2 and 3 of a beat enter the correction paths a cycle after
pixels 0 and 1, and the output beat is assembled after them, which costs the
one cycle. The path holds 15 register stages:

==============================================  ======
step between register stages                    cycles
==============================================  ======
input pin registers to band boundary registers  1
band boundary registers to partition port       1
partition, input port register to output port   10
partition port to band boundary registers       1
boundary registers to output pin registers      1
total                                           14
==============================================  ======

The top level delays valid and the syncs by 4 plus the partition's latency,
9 + 4 / ``LANES`` - 1 cycles, so that they leave with their data at either
lane count.

Inside the partition, the cycles between the port registers carry the symbol
and the band selection, the interpolation, the slope scaling and the rounding
and clamp, with one cycle for each of the two multiplies, and at two lanes the
cycle in which pixels 0 and 1 wait for pixels 2 and 3.

Memories
--------

==================  ====================================  =====  ==================  =====================
memory              kit macro                             count  size (um)           placed in
==================  ====================================  =====  ==================  =====================
map FIFO, 256 x 64  ``RM_IHPSG13_2P_256x32_c2_bm_bist``   2      702.83 x 136.97     north strip
code bank, 256x64   ``RM_IHPSG13_1P_256x64_c2_bm_bist``   16     784.48 x 118.78     partition, 4 each
==================  ====================================  =====  ==================  =====================

Each macro is reached through its wrapper (``sram_2p_256x32`` or
``sram_sp_256x64``), which ties off the BIST port, ties the bit mask high and
selects the long read delay.

Read margin
~~~~~~~~~~~

At the slow corner, with 0.1 ns clock slew and a 5 fF load, the read data
leaves a macro 5.20 ns (single port) or 5.31 ns (two-port) after its clock.
With balanced clocks the margin is the period less the derated access time, the
setup uncertainty and the setup of the scan flip-flop:

==========  ==========  ===========  ===========  =====  ======  ==================
macro       clock to    with 5%      uncertainty  setup  margin  margin with 0.2 ns
            data (ns)   derate (ns)  (ns)         (ns)   (ns)    clock advance (ns)
==========  ==========  ===========  ===========  =====  ======  ==================
1P bank     5.20        5.46         0.19         0.34   0.46    0.66
2P FIFO     5.31        5.58         0.19         0.34   0.34    0.54
==========  ==========  ===========  ===========  =====  ======  ==================

Read data is therefore captured in a register row placed at the macro's pins,
with no logic in front of it.

Clock advance and input hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each macro's clock is scheduled about 0.2 ns ahead of the registers around it.
The advance is not larger because the skew across the core domain, over both
levels, must stay within 0.6 ns. The tap spread uses 0.1 ns of it and the
local trees below the taps about 0.3 ns, which leaves 0.2 ns. An advance of
0.5 ns would leave no room for the local trees.

The macros need 1.0 ns of hold on data and 0.85 ns on the address at the slow
corner. The 0.2 ns advance and a clock-to-output of about 0.4 ns meet only
part of it. The rest is met with delay in the data and address paths, about
0.45 ns on each data bit and 0.3 ns on each address bit, one delay cell each.
That is 72 cells a bank, or 288 cells (about 4,700 um2) in a partition, under
1% of its cell area. These paths have setup slack to spare, because the
macro's setup on data is negative. The bit mask is tied off and the enables
meet their hold of about 0.4 ns without delay.

The FIFO's write ports are clocked by ``map_clk`` and take only the map
stream's words: no path leaves them, and the 8 ns period leaves setup into
them more than 7 ns. Their clock therefore comes from a buffer of its own on
the ``map_clk`` pin's net, ahead of the map tree, about 0.35 ns before the map
registers' mean arrival at the slow corner, which no skew bound limits in
that domain. That takes about 0.2 ns off the delay that each of their 64
data inputs needs (``flow/dmr_top/write_clock.tcl``). Their read ports stay
0.2 ns ahead in the core domain.

Floorplan
---------

Areas
~~~~~

Both levels are planned at 62% utilization, counted as standard-cell area
over the core area less the macros and their halos. The area of a cell is
taken as 18 um2 on average. That is what a mix of one scan flip-flop
(69 um2) in seven cells with small gates of about 9.5 um2 gives. Halos are
taken as 10 um on the sides of a macro that face the core. Both figures are
assumptions, and the outline is derived again below from the areas
measured at RTL freeze.

==============================  ====================================  ==============
item                            arithmetic                            area (um2)
==============================  ====================================  ==============
partition cells                 29,000 x 18                           522,000
partition rows at 62%           522,000 / 0.62                        842,000
banks                           4 x 784.48 x 118.78                   372,700
bank halos                      4 x 10 x (784.48 + 2 x 118.78 + 20)   41,700
partition total                                                       1,256,400
partition outline               2,100 x 600                           1,260,000
top level cells                 17,000 x 18                           306,000
band rows at 62%                306,000 / 0.62                        494,000
==============================  ====================================  ==============

The partition is 2,100 x 600 um (1.26 mm2, 3.5 to 1). It leaves almost
nothing over the estimate, and the cell count at the first synthesis decides
whether it holds. The band runs the height of the four partitions and their
channels, 2,490 um, and 494,000 um2 makes it 198 um wide, rounded to 200 um.
The north strip is about 230 um tall, which is the FIFO macro's 137 um, its
halo and about 80 um of logic rows on its pin side. Its height is set by the
macros rather than by its logic, and the strip has room for part of the band's
logic if the top level grows.

The die is then 200 + 20 + 2,100 + 20 = 2,340 um wide and
4 x 600 + 4 x 20 + 230 = 2,710 um tall, rounded to 2,720 um. That is 6.4 mm2,
within the 7 mm2 allowed.

Measured at the first synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first synthesis of the partition gave 47,925 cells with 7,470
registers, 65% over the estimate, and the top level's own logic gave about
9,500 cells, under its estimate. ``runs/`` records the counts and their
causes. The outline follows the measured areas at 62% utilization, and keeps
the partition at 3.5 to 1 and the die near square:

==============================  ===========================  ==================================
item                            planned                      as laid out
==============================  ===========================  ==================================
partition outline               2,100 x 600 um               2,553.6 x 732.3 um
band width                      200 um                       105 um
channel, band to partitions     20 um                        22.68 um
north strip logic rows          about 80 um                  30 um
die                             2,340 x 2,720 um, 6.4 mm2    2,700.96 x 3,220.56 um, 8.70 mm2
==============================  ===========================  ==================================

The partitions' pitch is 199 rows (752.22 um), which leaves a 19.92 um
channel between them. Their west edge is at 127.68 um, a multiple of
9.12 um, so that it is on the cells' 0.48 um grid and on TopMetal1's
2.28 um pitch. Each partition's clock pin then lies on a top-level
TopMetal1 track, where the H-tree's leaf comes down to it.

The die is over the 7 mm2 allowed. That miss stood in the pending list
until the partition's area comes down. The registers that the specification
asks for (the plane tables and the lanes' buffers) are most of it, so the
remedy is a change of the lane's buffering or of the tables' storage, which
needs its own review.

Outline at two lanes
~~~~~~~~~~~~~~~~~~~~

The two-lane partition synthesizes to 29,325 cells with 5,521 registers,
1% over the 29,000-cell estimate, so the planned size stands
(``runs/2026-12-21-two-lane-synthesis.rst``). Its outline follows the placed
cell area at 62% and 3.5 to 1, and the die follows from the partitions, the
band and the strip:

==============================  =====================================
item                            as laid out
==============================  =====================================
partition outline               2,216.16 x 634.02 um (3.50 to 1)
partition pitch                 173 rows (653.94 um), 19.92 um channel
band rows                       from the die edge to 87.36 um
channel, band to partitions     22.08 um
north strip                     six rows above the memories' halo
die                             2,345.28 x 2,819.88 um, 6.61 mm2
==============================  =====================================

The floorplan check measures each region at placement. The partition's
cells fill 61.8% of its free area, the band's 62.0% and the strip's 61.3%
(flow of commit ``27d942f``). The die is 1 to 1.20 and within the 7 mm2
allowed.

RTL freeze
~~~~~~~~~~

The RTL was first frozen at commit ``0058193`` at four lanes. The freeze was
lifted for the two-lane revision, for one reason: the die-area report of the
signed-off four-lane layout (8.70 mm2 against the 7 mm2 allowed, held in
the pending list). The sizing rule then sets ``LANES`` to 2, and the
revision changes the lanes' buffering (two banks a lane), the record header
and the correction paths to suit it.

The two-lane RTL is frozen at commit ``b7fcce2``, the last commit that
changed a file under ``rtl/`` (it moved the ring's register access to a
two-phase handshake, for a failing ``ring`` case). From here on an RTL change
needs a reason from a report, a review or a failing test, and the commit that
makes it names that reason. The routed databases of the frozen RTL (flow of
commit ``d1e8fe2``, after the ECO stage) give these areas:

==============================  ==================  ==================
item                            ``dmr_plane``       ``dmr_top``
==============================  ==================  ==================
die                             2,216.16 x 634.02   2,345.28 x 2,823.66
core area                       1.381 mm2           6.533 mm2
standard cells (fill aside)     34,674              13,070
standard-cell area              615,987 um2         267,965 um2
row area                        955,545 um2         406,925 um2
utilization of the rows         64.5%               65.9%
==============================  ==================  ==================

The floorplan check counts utilization over each region's free area, the
core less the macros and their halos, at placement, which gives the 62% of
the regions above. The clock tree, hold repair and the ECO add cells after
placement, and the top level's channels hold no rows, so the routed rows read
64.5% and 65.9%.

The first frozen RTL (four lanes, flow of commit ``087cf97``) routed in a
partition core of 2,551.68 x 721.98 um (1.842 mm2) and a top core of
2,681.76 x 3,205.44 um (8.596 mm2), with rows at 65.0% and 63.0%.

Placement
~~~~~~~~~

Four partitions are stacked east of the band, W at the south, then R, G and B,
with 19.92 um channels between the partitions and 22.08 um between the band
and the partitions. The signal ports of a partition are all on its west edge, facing
the band.

Band
    The pixel pins are grouped by plane at the height of their partition, and
    the pixel port registers form a column along the west edge. Each
    partition's boundary registers sit in the band's east rows, level with the
    partition's pins. The ring node, the reset synchronizers and the entry of
    ``core_clk`` are at the south end. The core reset reaches about 2,600
    registers from the band's south end to the strip, so the flow builds a
    two-level buffer tree on it (leaf buffers for each 250 um square of
    loads, and branch buffers for each 1,000 um square of leaves) before
    repair. Left to repair, the net became a chain of 70 buffers that missed
    recovery by 2.2 ns.

North strip
    The map pins are on the north edge. The two FIFO macros lie side by side,
    mirrored (MX) so that their pins face north into six rows of logic above
    them. The map logic (the FIFO's write and read sides, the parser and the
    credit counters) is kept in the strip beside and above the memories, so
    that no part of the strip lies empty. The flow finds its gates by
    walking back from the inputs of the map's registers. The macros are
    not turned by 90 degrees, because a turned pair (137 x 1,406 um) would be
    longer than the band's north half and would put the G and B boundary
    registers about 170 um from their partition pins.

Partition
    The four banks lie in the east 1,610 um, two along the north edge (R0) and
    two along the south edge (MX), so that their pins face the middle strip.
    Lane 0 takes the two south banks and lane 1 the two north ones, and each
    lane sits in the middle strip beside its banks' pins. The west 600 um holds
    the port registers, the plane registers and the pixel pipeline. The writer
    data runs east from the ports to the banks and the symbols run west from
    the lanes to the pixel pipeline.

Pins
~~~~

A partition has 234 signal ports on its 634 um west edge, about 2.7 um
apart, or one on every sixth Metal3 track. ``core_clk`` enters on Metal5 at the
partition's centre, on the TopMetal1 track nearest it, which is the tap of the
H-tree.

The top level has 359 pixel pins on the west edge. Each plane's 88 data pins
(40 in and 48 out) lie beside its partition in eight slices of 74 um, the
input and the output bits of each pixel, so that each group runs straight east
to its boundary registers and their pin registers find room in the band's
rows.
The 70 map pins are on the north edge above the FIFO's logic row, and the
clock, reset, ring and scan pins (64) are on the south edge.

Layers and power
~~~~~~~~~~~~~~~~

A partition routes signals on Metal1 to Metal5 and carries its supply grid on
Metal5 and TopMetal1, with its supply pins on TopMetal1 and a gap in the
TopMetal1 straps above the clock pin. Metal5 straps cross the Metal4 supply
pins of the banks. The top level routes signals up to TopMetal1. Its grid and
the clock trunks are on TopMetal2, which runs horizontally, and the vertical
runs of the trunk use TopMetal1 in the channel between the band and the
partitions.

The top level's TopMetal2 straps are the block's supply pins and are fed at
both ends on the die edge. The static limit of 2.5% a rail is split between
the levels, because a cell in a partition sees the drop in the top level's
grid down to the partition's supply pins plus the drop in the partition's
grid. The top level takes 1.0%, because its TopMetal2 straps are thick and fed
at both ends. The partition takes 1.5%, because its current passes down
through Metal5 to the rows.

The top level's TopMetal2 straps come in VSS and VDD pairs, 10 um wide and
10 um apart, one pair every 108.99 um, which is a sixth of the partition
pitch. The pairs sit half a pitch to either side of each partition's tap, so
that the leaf comes down between them, and the room between pairs carries each
partition's own TopMetal2 fill.

Metal fill
~~~~~~~~~~

Each level arrives filled, because the chip's fill cannot enter a hard block,
and each passes the kit's density rules on its own: 35% to 55% Activ, at least
15% GatPoly, 35% to 60% on Metal1 to Metal5 and 25% to 70% on the two top
metals, over the level, and 25% to 75% in every 800 um window that fits in
it. The fill stage runs after the ECO, and the GDS, the views and sign-off
read its result.

Metal1 to Metal5, and the top level's TopMetal2, get metal tied to VDD or VSS
by vias. The extraction counts it as grounded metal at every corner, so the
signed-off timing includes it. Pieces are at most 1.2 um wide, because a via
into metal wider than 1.4 um needs two cuts, and they keep the kit's 0.42 um
fill spacing from other metal. Each piece ties to supply metal on the layer
below or above, so the layers are filled from Metal2 up and then once more.
TopMetal1, and the partition's TopMetal2, get floating fill in the kit's
5 x 10 um pattern, 3.05 um from other metal, because a tie there would need a
via into a wide strap or a supply on a layer that the partition may not use.
The extraction does not see floating fill, so its effect is measured on a
copy that draws it as grounded metal (``make fill-timing``). Activ gets the
kit's 3.4 um squares in the GDS wherever they stay 1.1 um from every cell and
macro, which is in the channels, the margins and the banks' halos.

The fill keeps these distances, in plan view on every layer:

===================================  ========  =======================================
from                                 distance  reason
===================================  ========  =======================================
a partition's own signal pins        2 um      the top level's wires land on them after
                                               the partition is filled
other pins (the memories', the       1 um      their wires are routed, and keep their
partitions' pins at the top level,             room beside them
the top level's ports)
the H-tree's trunk, leaves, band     4 um,     the tree keeps the capacitance that it
branch and their buffers, and each   12 um on  was balanced with; the top metals are
partition's clock pin (the taps)     TopMetal  four to six times as thick as Metal5
                                     1 and 2
each level's own core clock tree     2 um on   measured coupling, below; on Metal2 and
(the partition's whole tree, the     Metal1,   Metal3 the density rules bind
top level's below the band's tap),   4 and 5,
its wires, vias and cells, on each   0.5 um
wire's own layer                     on
                                     Metal3,
                                     none on
                                     Metal2
the partition's clock nets of 300    2 um      the fill below and above these Metal4
um or more of wire, on their own               and Metal5 nets loads them more than
layer and the layers next to it                the fill beside them
the long nets of the paths with      as the    the fill took up to 0.43 ns from such
least setup slack after the ECO      clock     paths in release 1.1
(the guard list)                     tree
the top level's strap rows, on a     3.5 um    3 um from metal in the kit's rules, and
partition's TopMetal2                          room for rounding
the leaf's corridor on a             24 um     the top level's leaf comes in from the
partition's TopMetal1 and TopMetal2  wide      west edge, along the middle, to the
                                               clock pin
===================================  ========  =======================================

The distance from a level's own clock tree comes from the coupling measured
on the partition (``make fill-clock-space`` and ``make fill-clock-density``,
run record ``runs/2026-12-22-release-1.2.rst``). In release 1.1 the fill,
at the kit's spacing, added 21.9% to the tree's capacitance and 93 ps to the
latest register clock arrival at the slow corner. With one distance on every
layer it added 7.3% and 26 ps at 0.5 um, 4.5% and 12 ps at 1 um, and 2.2%
and 4 ps at 2 um; keeping the distance on the layers above and below as well
saved only a tenth more, so the keep-out is on each wire's own layer. The
same distances took the partition's Metal2 density from 37.0% to 35.8%,
34.4% and 31.3%, and its Metal3 from 37.9% to 37.1%, 36.2% and 34.2%. The
top level's density is 85% the partitions', and the rest of it held 28.6%
Metal2 and 28.9% Metal3 in release 1.1, so the partition must keep Metal2
above about 36.8% and Metal3 above about 36.1% for the top level to keep the
kit's 35%. Each layer therefore gets the largest measured distance, up to
2 um, that its density allows: none beyond the kit's spacing on Metal2,
0.5 um on Metal3 and 2 um on the others. With these distances the fill adds
13.2% to the tree's capacitance and 26 ps to the latest register clock
arrival, within the 30 ps that release 1.2 allows, and leaves the partition
at 37.35% Metal2 and 38.11% Metal3.

Since release 2.2 the partition's tree runs its long nets on Metal4 and
Metal5, and there the tied fill on the layers below and above a wire loads
it more than the fill beside it. With the distances above the fill added
12.8% to the tree's capacitance and 37 ps to the latest register clock
arrival at the slow corner, 17 ps of it by the first three levels' taps,
whose nets run over 1,000 um each on Metal5. Keeping 2 um also on the layers
next to the tree's nets of 300 um or more, 60 nets, took that to 10.5% and
9 ps, for 0.33 points of the partition's Metal2 density and 0.94 of its
Metal3 (``make fill-trunk-space``, run record
``runs/2026-12-24-release-2.3.rst``); 2 um on their own layer alone gave
36 ps, and nets of 100 um or more took Metal2 to 34.89%.

The tied fill on Metal5 lays narrow pieces, 0.62 um wide, along some wires
without keeping to the keep-outs. The fill stage takes out every tied piece
that comes closer than the distance to the clock tree or a guarded net, layer
by layer before the next layer ties to it, and then checks that no fill
shape of either kind lies closer; ``make fill-clock-test`` sees that check
fail on a fill drawn without the keep-outs.

The guard list replaces a blanket margin. Release 1.1 repaired setup in the
ECO with 0.15 ns more in hand at every endpoint, since the fill took up to
0.43 ns from a few paths through long nets. The partition's ECO now repairs
with the common 0.1 ns, and each ECO lists every signal net of 300 um or more
on the worst path to each endpoint with less than 0.6 ns of setup slack; the
fill keeps the clock tree's distances from those nets. The fill also slows
paths of many short nets, which the guard leaves: it took 0.38 ns from the
top level's map FIFO flag path of 20 nets (``runs/2026-12-24-release-2.4.rst``),
so the top level's ECO repairs setup to 0.45 ns.

The partition's view leaves TopMetal2 open, since the power grid refuses a
block over the supply pins, and the top level's fill stage checks instead
that every TopMetal2 strap over a partition lies in a strap row and every
TopMetal2 clock wire in the leaf's corridor. The top level fills TopMetal2
outside the partitions only.

Partition port budgets
----------------------

Every data port of a partition is registered on both sides of the boundary,
within about 100 um of its pin. A crossing is therefore one register in the
band's east rows and one inside the partition. The band's side of it needs about
1.4 ns at the slow corner: 0.5 ns of clock to output, 0.3 ns for about 250 um
of boundary wire with one buffer, and up to 0.6 ns of skew between the band's
tree and the partition's, OCV included. The outside is given 4.5 ns (70% of
the period), which leaves the partition 6.45 - 4.5 - 0.19 = 1.76 ns for its
own 100 um and the setup or clock to output of its register. The minimum input
delay is the band's fast clock to output (0.2 ns) less the tap spread (0.1 ns).

These are the figures in the partition's constraints, all taken from the mean
clock arrival of the partition's registers:

=====================================================  ======  ========  =========  ========
ports                                                  mode    max (ns)  min (ns)   inside
=====================================================  ======  ========  =========  ========
``px_in_*``, ``wr_*``, ``cfg_req``, ``cfg_write``,     func    4.5 in    0.1 in     1.76 ns
``cfg_addr``, ``cfg_wdata``
``px_out_gray``, ``cr_free``, ``cr_buf``,              func    4.5 out   -0.1 out   1.76 ns
``cfg_rdata``, ``cfg_ack``, ``st_underflow``
``scan_in``, ``scan_en``, ``test_mode``                func    2.58 in   0.1 in     3.68 ns
``scan_out``                                           func    2.58 out  -0.1 out   3.68 ns
every port above                                       shift   10.0      as above   14.81 ns
=====================================================  ======  ========  =========  ========

``rst_n`` has no port budget. Its assertion is bounded to 6.0 ns from the pin
to the reset pins inside, and it has no hold check, because the partition's
synchronizer sets the release edge.

The scan and test ports are timed in ``func`` at 40% of the period, the share
that the shift mode gives them, so that closing the functional mode also
closes shift. ``rst_n``, ``test_mode`` and ``scan_en`` are buffered straight
through the band without a register, so that case analysis and the scan
enable reach the partitions in the same cycle as the top level. ``rst_n`` is
synchronized again inside the partition.

The top level's pin budgets are given in :doc:`integration`. The pixel pins
are the tightest. Their 4.2 ns leaves 6.45 - 4.2 - 0.19 = 2.06 ns inside the
block, and the early derate on about 3.3 ns of tree takes another 0.17 ns from
the capturing register. That leaves about 1.9 ns for the pin's wire and the
register, which is why the pixel port registers sit in a column at the pins.

Clock tree
----------

``core_clk`` enters at the south edge at the foot of the channel between the
band and the partitions. A scripted H-tree of placed buffers runs up the
channel to a root at mid-height, splits to the midpoints of the W-R and G-B
pairs, and then to each partition's row. TopMetal2 leaves run east from there
to the tap at each partition's centre. The four partition branches have the
same wire length and buffer count. The band is a fifth branch, from the root to
a tap at the band's centre, matched in delay. Below each tap the level's own
tree is built by the tree builder. Two buffers below the band's tap delay the
band's tree by about 0.18 ns, because a partition's port registers lie about
1,300 um from its clock pin and are reached that much later through its own
tree. The taps stay matched, and of the partitions' inputs only 18 of the B
partition's pixel pins still need hold buffers at the top level. ``map_clk`` and ``ring_clk`` have ordinary
trees in the top level.

The band branch's three buffers are sized to bring its tap to the
partitions' mean: on a global route at the tree and route steps, then on
the extracted routed wires in a stage of its own (``5_band``), where the
first buffer's new size routes the trunk's root net again, and once more in
the ECO for the second and tap buffers alone, on the wires that stage left.

Inside a partition, synthesis puts a clock gate (``sg13g2_slgcp_1``) in
place of the multiplexers of every group of 16 or more registers that share
an enable: 166 gates over 1,300 bits, besides the register tables' gates of
the RTL. The tree builder builds a tree below each gate. The gates hold the
partition's power at 31.9 mW in the sustained workload, against 38.35 mW
without them, and smaller groups are left ungated, because gating every
enable took the placed utilization under 61%.

The path from the pin to a partition tap is about 1,510 um to the root,
750 um to a pair, 380 um to a row and 1,290 um east, 3,930 um in all. With a
buffer every 400 um or so, that is about 1.6 to 2.0 ns at the slow corner,
and less on TopMetal2, whose resistance is a small part of the lower
layers'.
A partition's tree of about 4,000 registers adds 1.3 to 1.5 ns, which
brings the insertion delay to about 3 to 3.5 ns.

==================================  ======================  ===================
target                              limit                   expected
==================================  ======================  ===================
tap arrival spread, five taps       100 ps, each corner     matched branches
insertion delay, pin to register    5.1 ns at slow corner   3 to 3.5 ns
skew across the core domain         0.6 ns, both levels     0.2 advance, 0.1
                                                            spread, 0.3 local
hold buffers                        under 2% of cell area   about 1% for SRAM
                                    in each level           input hold
==================================  ======================  ===================

Scan
----

All flip-flops are scan flip-flops, and no chain mixes clocks. There are
20 chains:

=========  =================================  ===========
chains     flip-flops                         clock
=========  =================================  ===========
0 to 3     partition W                        ``core_clk``
4 to 7     partition R                        ``core_clk``
8 to 11    partition G                        ``core_clk``
12 to 15   partition B                        ``core_clk``
16, 17     top level                          ``core_clk``
18         top level                          ``map_clk``
19         top level                          ``ring_clk``
=========  =================================  ===========

In ``shift`` mode ``test_mode`` holds the reset synchronizers released and
the clock gates open, and no chain ends on the first stage of a synchronizer.
The clocks of the plane registers are gated by their write enable through the
clock gate wrapper, whose test enable is ``test_mode``. The gates that
synthesis infers in a partition have ``scan_en`` as their test enable, which
the scan swap wires, so that shift clocks every flop behind them. Port budgets in shift
count from the mean clock arrival in both levels, so that hold on the pixel
inputs costs no more in shift than in the functional mode.

Verification
------------

The top-level testbench is built from :doc:`interface` and checks each
output pixel, the output valid and syncs at the latency, and each register
read against it. The partition is tested where it stands, inside the top
level. The bench has these runs, each at two lanes and 2,560-pixel lines
unless said otherwise:

==============  =================================================================
run             what it does
==============  =================================================================
``workload``    sustained traffic at 3 bits a subpixel, described below
``dense``       2-bit lines followed by 4-bit ones with no underflow allowed,
                then one plane at 6 bits and one with 12-bit codes, with an
                assertion that the writer buffer never overflows
``reset_core``  core reset alone in mid-record and mid-frame, ring accesses
                during it and in its first cycle after, then frame alignment
``reset_map``   map reset alone in mid-record and an access in the first cycle
                after it
``faults``      frame start in mid-line, segments one code short, one code and
                one word long, bad header lengths, a record made for four
                lanes and one made for 3,840 pixels, cut records, records
                longer than their header, wrong line indices and a missing
                record with full buffers
``ring``        reads and writes of all registers, a ring reset in mid-frame
                with an access in its first cycle after, table writes in
                vertical blanking and in active video, and ring resets swept
                over the core cycles after a write's byte 5, each write read
                back
``underflow``   a starved map, an underflow in mid-line, a line of more than
                640 beats, and the clearing of the sticky flag
``codes``       1-bit codes with 20-word segments that fill every segment list
                (its assertion live), then 12-bit codes
``credits``     a frame whose lines 0 and 1 have no record while every lane
                waits, after which each lane must return every credit of the
                records it drops
``late``        records that reach the buffers as the line before them ends,
                and frame starts swept across a segment's first word
``wide``        ``LINE_WIDTH`` written to 3,840 with records of 2,560 in the
                buffers, then 3,840-pixel lines at a beat every second cycle
                with one plane at 360-word segments
``overrun``     beats that come too soon in mid-line, at a line start and at
                a frame start, then frames with lost, damaged, late and stray
                records and lines that underflow a few cycles before the next
                line starts, in each of which only the faulty record's own
                line may be lost
``four``        the four-lane build, 3,840-pixel lines at a beat every cycle,
                then the recovery frames and the ring reset sweep
                (``make bench-four``)
==============  =================================================================

The ``workload`` run starts the pixels as soon as the first record is in the
buffers and drives 20 lines of 2,560 pixels back to back, at a beat every
second cycle, with the map at 3 bits a subpixel on average. Any underflow
fails it, and a run that fails prints no figure. It prints
``FIGURE line_cycles N`` and ``FIGURE latency_cycles N``, and beside them the
smallest lead of the map over the pixels in whole lines:

==================  ==================================================  =====
figure              meaning                                             limit
==================  ==================================================  =====
``line_cycles``     mean core cycles between the first output beats     1,280
                    of successive lines, over the last 8 lines
``latency_cycles``  pixel in to pixel out                               14
==================  ==================================================  =====

The expected values are 1,280 and 14. A lane planted to decode at half rate
must fail ``workload``. The map link is only about 47% loaded at two lanes, so
a parser at half its rate is planted in the four-lane run instead, where the
link is 94% loaded, and must fail it (``make fault-four``).

The later checks are a scan shift simulation through all chains of both
levels, a short four-state simulation in which no control output is unknown
after reset, flat timing across both levels on extracted parasitics with its
skew and tap arrival reports, and the floorplan check that holds the placed
design to the outline, keep-outs, pin sides, macro orientation, chains and
routing layers.

Correction-enable ECO
---------------------

Release 2.0 adds ``CONTROL`` (see :doc:`interface`) to each partition as a
functional ECO on release 1.4's filled, routed partition. The frozen RTL
and testbench stay as they are, and the change is a set of patches in
``eco/``. ``make sources`` applies them, with the later patches that
``eco/series`` lists, to a copy of the sources in ``build/src``, and
``make`` lays out both levels from that copy. The ECO flow below is kept
but is no longer part of the build; it runs at the commit that the README
names (``make``, then ``make eco``). Its patches are ``control_rtl.patch``
for the RTL, ``control_model.patch`` for the reference model and the
generated cases, and ``control_tb.patch`` for the testbench. The ECO
changes neither the top level's RTL and layout nor the partition's pins.

The RTL change is written for the ECO. It adds five flip-flops and leaves
the tables' read mux as it is:

========================  =====================================================
register                  function
========================  =====================================================
``enable``                ``ENABLE``, loaded on a write to ``CONTROL``
``enabled``               the value in force, loaded at each frame start
``enabled_1``             the value in force a cycle later, for the second
                          pixel pair of a beat at two lanes, whose correct
                          flag is taken two cycles after the beat
``control_rdata[1:0]``    ``CONTROL`` as read, ORed into the read data at the
                          port register
========================  =====================================================

All five are clocked by the reciprocals' gated clock, whose gate also opens
at each frame start, in the cycle after one that changed the value in force,
on an access to ``CONTROL`` and while the read-back bits are set. The value in force must load at every frame start, and the group
clocks open only on writes to their group, so the new flip-flops need a
clock that the gate's new enable opens. A free-clock leaf would have served
too, but 665 of the tree's 715 register leaves carry 8 sinks, Liberty's
fanout limit, and the two free leaves with room lie 1.5 mm from the register
bank. The reciprocals' seven leaves sit beside the bank with eight places
free, and every reciprocal keeps its own load enable, so the extra edges
leave the table as it is. The port register of read data bits 0 and 1, the
correct flag of each pixel path and the reciprocals' gate enable are the
changed registers. A first patch that decoded ``CONTROL`` in the tables'
read mux gave read-back cones of 531 cells, which lost 0.27 ns of setup to
the fill.

At the README's commit the ECO runs these steps, each in a stage of its
own. In the build of this tree only the first step remains, as ``make
sources`` (``flow/sources.mk``, into ``build/src``), and ``make`` lays out
both levels in place of the rest:

=========================  ===============================  ==================================================
step                       script                           result for the next step
=========================  ===============================  ==================================================
copy and patch             ``eco/eco.mk``                   patched sources in ``build/eco/src``; in this
                                                            tree's build ``flow/sources.mk``, into
                                                            ``build/src``
synthesis                  ``tools/synth.tcl``              ``1_synth.v``, with the release's settings
cones                      ``eco/plane_cones.tcl``          each changed or new register's fan-in cone, back
                                                            to registers, memories and ports
function                   ``eco/dmr_plane.tcl``            ``5_route.odb``: the release's filled partition
                                                            with its fill taken out, the cones copied, the
                                                            dead gates swept, the new cells placed with every
                                                            start cell locked, the new registers on a clock,
                                                            reset and scan enable leaf with room and in a scan
                                                            chain, and the changed nets routed again
extraction                 ``flow/common/extract.tcl``      ``5_route_*.spef``, as sign-off extracts
repair                     ``eco/plane_repair.tcl``         ``6_eco.odb`` and its fill guard list: loads, setup
                                                            and hold repaired on the ECO's own cells and nets,
                                                            with every release cell and untouched net held
fill                       ``flow/dmr_plane/fill.tcl``      ``7_fill.odb``, filled by the release's own stage
                                                            with its clock-tree and guard distances
extraction, views, GDS     the release's scripts            SPEF, LEF, Liberty, netlist, DEF and GDS
top level                  ``eco/eco.mk``                   release 1.4's top level with the ECO partition's
                                                            views, its parasitics extracted again and its GDS
                                                            merged with the ECO partition's
=========================  ===============================  ==================================================

Before the layout steps ran, the resynthesized netlist gave the estimates
that the ECO's goals double. The cones hold 55 cells besides the five new
registers, and each of the six new scan links may need a hold buffer, so
about 66 cells are added and one or two removed. Their 60 output nets, about
40 nets that the cones read or that the new registers join, the six scan
links and about 30 neighbours that the router moves while routing them give
about 140 nets routed again. No start cell may move.
