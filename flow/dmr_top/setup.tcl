# Top level setup

set design dmr_top
set sdc_file constraints/dmr_top.sdc
set memory_cells {RM_IHPSG13_2P_256x32_c2_bm_bist}
set blocks {dmr_plane}

# Layers
# Signals stop at TopMetal1. The clock may use TopMetal2, which it needs to
# come down to each partition's tap through the gap in its straps.
set min_routing_layer Metal2
set max_routing_layer TopMetal1
set max_clock_layer TopMetal2
set pin_layer_across Metal3
set pin_layer_upright Metal2
set clock_pin_layer TopMetal1

# Boundary
# Pins whose registers sit at them: the pixel ports, and the partitions'
# data pins
set boundary_pattern {^(pix_|px_|wr_|cr_|cfg_|st_)}

# Scan
set scan_chains {core_clk {16 17} map_clk {18} ring_clk {19}}

source flow/common/setup.tcl

# Partitions
# They stack from south to north in plane order, east of the band (its
# width counts from the die edge) and a channel of at most 25 um. Their pitch
# is a whole number of rows, so that each origin is on the rows and on the
# partition pins' 0.42 um tracks. Their west edge is on a multiple of
# 9.12 um, which is on the cells' 0.48 um grid and on the 2.28 um pitch of
# TopMetal1, so that each partition's clock pin lies on a top-level track.
# The band's rows end at its width, and the rest of the channel carries the
# clock trunk and the wires into the partitions. The band is sized for the
# cells placed in it, about 130,000 um2, at 62% of the die's height.
set plane_order {w r g b}
set band_width 84.48
set plane_master [[ord::get_db] findMaster dmr_plane]
set plane_width [ord::dbu_to_microns [$plane_master getWidth]]
set plane_height [ord::dbu_to_microns [$plane_master getHeight]]
set channel $plane_channel
set plane_x [expr {ceil(($band_width + $channel) / 9.12) * 9.12}]
set plane_y0 18.9
set plane_pitch [expr {ceil(($plane_height + $channel) / $row_height - 1e-6) * $row_height}]

# Reset tree
# The core reset runs from the band's south end to the strip and reaches
# about 2,800 registers, so it gets a scripted tree (flow/common/reset_tree.tcl).
set reset_tree_min_sinks 500

# Map FIFO strip
# The strip above the B partition holds the two memories side by side, with
# 20 um between them so that their halos close the gap, and the map logic
# beside and above them, where place.tcl keeps it. The memories' pins face
# north into seven rows above their halo. Each row is about 8,400 um2 of the
# strip, 4% of its free area, and seven rows bring the map logic to about 62%
# of it.
set fifo_master [[ord::get_db] findMaster [lindex $memory_cells 0]]
set fifo_height [ord::dbu_to_microns [$fifo_master getHeight]]
set fifo_x [expr {ceil(($plane_x + 200.0) / 0.48) * 0.48}]
set fifo_gap 20.0
set strip_y [expr {$plane_y0 + 3 * $plane_pitch + $plane_height + $channel}]
set fifo_y [expr {ceil(($strip_y - 7.56) / $row_height) * $row_height + 7.56}]
set map_row_depth [expr {7 * $row_height}]
set strip_top [expr {$fifo_y + $fifo_height + $macro_halo + $map_row_depth}]

# Outline
# The core keeps two rows clear at the south and north edges and 9.6 um at
# the sides, so that rows and tracks start on the cells' grid.
set die_width [expr {$plane_x + $plane_width + 19.68}]
set die_height [expr {ceil(($strip_top + 7.56) / $row_height) * $row_height + 7.56}]
set die_area [list 0 0 $die_width $die_height]
set core_area [list 9.6 7.56 [expr {$die_width - 9.6}] [expr {$die_height - 7.56}]]

# Clock H-tree
# The placement's estimate prices the trunk on TopMetal1 and TopMetal2 with
# the lower layers' resistance, about 1 ohm/um, which makes each leaf 0.2 ns
# too slow. Wires are therefore estimated from global routes after the tree.
set estimate_from_routes 1
# Every buffer of the partition branches is of one size. The band branch's
# three buffers are chosen from these sizes to match them.
set trunk_cell sg13g2_buf_16
set band_first_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set band_second_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set band_tap_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set band_delay_cells {sg13g2_buf_16 sg13g2_buf_16}
# Cells that the routed repairs may not use, on top of the level's list
# None: with the two smallest buffers barred, so that hold repair would pad
# with the kit's delay cells, the hold buffers took 2.20% of the cell area in
# place of 1.72%, both with release 1.2's hold margin and counted without
# the delay cells that took the place of port buffers
# (runs/2026-12-22-release-1.2.rst). A measurement may bar others.
set routed_dont_use_cells {}
if {[info exists ::env(FLOW_ROUTED_DONT_USE)]} {
    set routed_dont_use_cells $::env(FLOW_ROUTED_DONT_USE)
}
# A measurement may try other delay cells; with one, three or four the
# hold buffers took 2.56%, 1.86% and 2.40% of the cell area, against 1.72%
# with two, counted as above (runs/2026-12-22-release-1.2.rst). With the
# hold margin below, one took 1.65% against 1.08% with two, counted in full
# (runs/2026-12-22-release-1.3.rst).
if {[info exists ::env(FLOW_BAND_DELAY_CELLS)]} {
    set band_delay_cells $::env(FLOW_BAND_DELAY_CELLS)
}

# Hold repair
# Hold is repaired in the ECO alone, on the parasitics that sign-off
# extracts and with the constraints read again after them, and each end that
# misses the margin is aimed at it and no further
# (flow/common/eco.tcl, tools/hooks.tcl). The routing step repairs setup
# alone. Repaired there on the router's own extraction, 40 ends (pixel,
# scan and ring inputs) that it left at 0.02 ns read 0.002 to 0.019 ns on
# sign-off's parasitics; the router's repair, which aims past the margin, had
# put 208 hold buffers on 93 ends there, and 151 on those 40 in the ECO.
# Release 1.3's hold cells took 1.08% of the cell area so
# (runs/2026-12-23-hold-repair.rst).
# The clock tree step still pads the memories' data inputs, which need 0.2
# to 0.5 ns each, while the placement has room for them.
set hold_in_eco 1
# The margin is 0.015 ns. The ECO's repair lands within about 10 ps under it
# once its cells are routed and the fill is in, and flat timing across both
# levels reads the pixel inputs' hold from the mean arrival of all core
# registers, the partitions' included. With the clock-gated partitions'
# views, 0.015 ns left the top level's worst hold at 0.007 ns and flat
# timing's at 0.014 ns, with hold cells at 0.89% of the cell area; 0.025 ns
# took 1.11% and 0.02 ns 1.00%. The 0.1 ns of the partition
# (flow/common/settings.tcl) padded every port and every partition input
# that met hold by less on routed wires: with it, release 1.2's hold cells
# took 3.51% of the top level's cell area (runs/2026-12-22-release-1.3.rst).
set hold_margin 0.015
set tree_hold_margin 0.025
if {[info exists ::env(FLOW_HOLD_MARGIN)]} {
    set hold_margin $::env(FLOW_HOLD_MARGIN)
}

# Global route
# The band's upright layers carry the wires of all four partitions, so keep
# less of them in reserve than the partition does.
set layer_adjustments {Metal2 0.1 Metal3 0.1 Metal4 0.05 Metal5 0.05 TopMetal1 0.05}
