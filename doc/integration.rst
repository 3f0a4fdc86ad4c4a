Askeaton-DMR integration
========================

You place Askeaton-DMR as one hard macro, ``dmr_top``, with its four
``dmr_plane`` partitions inside it. It is 2,700.96 x 3,220.56 um as laid out now. The pixel
pins are on the west edge, the map stream on the north edge, and the clock,
reset, ring and scan pins on the south edge. Ports, formats and registers are
specified in :doc:`interface`, and the floorplan and budgets in :doc:`plan`.

Hand-off views
--------------

``make handoff`` builds every view from the routed databases of the ECO stage
and collects them in ``build/handoff/``. ``make handoff-check`` reads them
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
slow, 1.0 at typ and 0.88 at fast, with the resistance unchanged.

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

Clocks and resets
-----------------

=============  =======  =========================================================
clock          period   source and use
=============  =======  =========================================================
``core_clk``   6.45 ns  root of the H-tree, pixels, partitions and registers
``map_clk``    8.0 ns   write side of the map FIFO, asynchronous to the others
``ring_clk``   50 ns    ring node, asynchronous to the others
=============  =======  =========================================================

In scan shift all clock pins run at 40 MHz. The expected insertion delay of
``core_clk`` is 3 to 3.5 ns at the slow corner, and the Liberty view gives the
measured figure.

Each clock has its own reset pin (``core_rst_n``, ``map_rst_n``,
``ring_rst_n``). You may assert a reset at any time and in any order, without a
clock. The block releases each domain on the second rising edge of its clock
after the reset pin rises, and the clock must run through the release. The
first transfer that a domain acts on is the one sampled at the third rising
edge. ``map_tready`` stays low while the map or the core domain is in reset,
and the ring node answers not done while the core domain is in reset. What a
reset of one domain alone clears is given in :doc:`interface`.

After power-up, start all three clocks with the resets asserted, then release
``ring_rst_n`` and ``core_rst_n`` and program the block as described below
before you release ``map_rst_n``. Keep ``test_mode`` and ``scan_en`` low in
functional operation.

Port timing
-----------

Each budget is the part of the period that the chip's logic may use outside
the pin. The block closes its own paths within the rest. Inputs are
assumed to be driven by a ``sg13g2_buf_4`` and outputs to drive 20 fF.

====================================================  ==========  =========  ==========================
ports                                                 clock       max (ns)   taken from
====================================================  ==========  =========  ==========================
``pix_in_*``, ``pix_out_*``, ``pix_underflow``        core_clk    4.2        mean arrival
``map_tdata``, ``map_tvalid``, ``map_tlast``,         map_clk     3.6        mean arrival
``map_tuser``, ``map_tready``
``ring_in_*``, ``ring_out_*``                         ring_clk    20.0       clock pin
``scan_in[17:0]``, ``scan_out[17:0]``,                core_clk    2.58       mean arrival
``scan_en``, ``test_mode``
``scan_in[18]``, ``scan_out[18]``                     map_clk     3.2        mean arrival
``scan_in[19]``, ``scan_out[19]``                     ring_clk    20.0       clock pin
all ports, shift mode                                 own clock   10.0       mean arrival
====================================================  ==========  =========  ==========================

The minimum is 0 ns throughout. Because the pixel and map budgets count
from the mean arrival inside the block and not from the clock pin, balance the
chip's clock to the neighbouring logic against the block's insertion delay.
The reset pins have no port budget. Their assertion reaches the registers
within 6.0 ns, and they have no hold relation to any clock.

Scan
----

The block has 20 scan chains, and no chain mixes clocks. Chains 0 to 15 run
through the partitions (four each, W, R, G, B from chain 0), chains 16 and 17
hold the top level's ``core_clk`` flip-flops, chain 18 its ``map_clk``
flip-flops and chain 19 its ``ring_clk`` flip-flops. Shift with ``test_mode``
and ``scan_en`` at 1. ``test_mode`` holds the reset synchronizers released
and the clock gates open. The chains are stitched in the netlist, and their lengths are
known only once it is built. In the RTL ``scan_out`` is low.

Power
-----

The block has one supply (``VDD``) and one ground (``VSS``). They are the top
level's horizontal TopMetal2 straps, which reach the west and east edges of
the die outline, and you must connect both ends of each strap. The block's
static drop limit of 2.5% a rail is counted from those ends, and the chip's
grid must hold them at the nominal supply. The SRAM macros' array and periphery
supplies are tied to ``VDD`` inside the block.

Programming
-----------

The host reaches the registers through the configuration ring. The node
address is 0x20 unless the ``RING_NODE`` parameter is set otherwise. After a
core reset all tables are zero and pixels pass uncorrected as ``4g``.

1. Read ``ID`` (0xD3A1) until the status byte reads 0x01 done, which shows
   that the core domain is out of reset.
2. Write the code registers of each plane (``CODE_LIMIT``, ``CODE_OFFSET``
   and ``CODE_SYM``).
3. Write the correction tables of each plane (``OFFSET``, ``ANCHOR``,
   ``RECIP`` and ``SLOPE``), and ``ACTIVE_LINES`` if the frame does not have
   2,160 lines.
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
   At 8 ``ring_clk`` cycles a frame they take about 0.17 ms of the 0.67 ms
   blank at 4K60.
3. Read ``STATUS`` and ``FRAME_COUNT`` again. If bit 1 is still 1 and the count
   has not changed, all writes took effect within the same blank.

Clear the sticky underflow flag (``STATUS`` bit 0 and ``UNDERFLOW_PLANE``) by
writing ``STATUS``.
