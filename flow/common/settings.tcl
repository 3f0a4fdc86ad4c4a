# Flow settings by stage

# Floorplan
set row_site CoreSite
set row_height 3.78
set macro_halo 10.0
# The partitions stack with this channel between them, on a pitch of whole
# rows.
set plane_channel 19.92

# Power grid
# The top level's TopMetal2 straps come in pairs of VSS and VDD, a pair every
# sixth of the partition pitch (about 109 um). The room between pairs holds
# the partitions' own TopMetal2 fill.
set top_strap_width 10.0
set top_strap_spacing 10.0
set top_strap_division 6

# Scan
set scan_column_width 40.0
# The synchronizer wrappers name their first stage stage1.
set scan_first_stage_pattern {*stage1*}

# Placement
# Cells are spread to the planned utilization at least, so that rows left
# free for a region's logic do not thin out the rest.
set place_utilization 0.62
set place_density_margin 0.05

# Cells the repair steps must not add
# Clock gates come only from the RTL's wrapper, and scan flops only from the
# scan swap, which also wires their scan pins.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_antennanp}

# Clock tree
# The fanout limit of 8 binds clock nets too, so a leaf drives 8 sinks at
# most.
set clock_cluster_size 8
set clock_max_skew 0.15
# Memory clocks run about 0.2 ns ahead of the registers around them, for
# their read paths. More would take from the 0.6 ns of skew that the core
# domain allows over both levels.
set memory_clock_advance 0.2

# Timing repair
# The partition repairs hold with 0.1 ns in hand; the top level sets its own
# margin and says why (flow/dmr_top/setup.tcl). Setup is repaired with 0.1 ns
# in hand. The routed stages read sign-off's
# parasitics and agree with it within 2 ps on register paths, and read the
# partition's output ports up to 0.1 ns worse than sign-off does.
set hold_margin 0.1
set setup_margin 0.1

# Global route
# Leave room on every layer for the detailed router, most on Metal2, whose
# crowding slows detailed routing most. With more, the partition's global
# route overflows.
set layer_adjustments {Metal2 0.35 Metal3 0.25 Metal4 0.1 Metal5 0.1 TopMetal1 0.1}

# Antennas and fill
set antenna_cell sg13g2_antennanp
set antenna_margin 30
# Fill with plain fill cells, since the decap cells break rule M1.b.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Metal fill
# The fill aims at the kit's density rules over the whole level: 35% to 60%
# on Metal1 to Metal5 (M1.j, M1.k, Mn.j, Mn.k), 25% to 70% on TopMetal1 and
# TopMetal2 (TM1.c to TM2.d), and 25% to 75% in every 800 um window that fits
# in the level (MnFil.h, MnFil.k). Metal1 to Metal5 get fill tied to the
# supplies by vias, which the extraction counts. Each piece ties to supply
# metal on the layer below or above, so the layers are filled from Metal2 up
# and then once more, when the fill on both sides is in place. TopMetal1
# gets floating fill, since a tie would need a via into a Metal5 strap wider
# than 1.4 um, which takes two cuts, and so does the partition's TopMetal2,
# which may carry no supply.
set fill_density 50
# Tied fill keeps the kit's fill spacing from other metal, 0.42 um. Pieces are
# at most 1.2 um wide, since a via into metal wider than 1.4 um needs two cuts
# (MINIMUMCUT), and at most 50 um long, with a tie every 20 um. Shorter pieces
# and closer ties gave the same density with twice the shapes, which the
# kit's decks then take longer to read.
set fill_via_pitch 20.0
set fill_tied_order {Metal2 Metal1 Metal3 Metal2 Metal4 Metal3 Metal5 Metal4}
set fill_tied_shapes {
    Metal1 {0.42 1.2 50.0} Metal2 {0.42 1.2 50.0} Metal3 {0.42 1.2 50.0} Metal4 {0.42 1.2 50.0}
    Metal5 {0.42 1.2 50.0} TopMetal2 {3.05 10.0 20.0}
}
# Keep-outs, in plan view on every fill layer
# A partition's fill stays 2 um from its pins, where the top level's wires
# land after the partition is filled. Fill stays 1 um from pins whose wires
# are routed already, the memories' and the top level's. The top level's
# clock trunk, leaves, band branch and taps keep 4 um, ten times the
# spacing elsewhere, so that the tree's wires keep the capacitance that the
# tree was balanced with, and 12 um on TopMetal1 and TopMetal2, whose
# metal is four to six times as thick as Metal5's: with 4 um there the fill
# made the partitions' taps 18 ps later and the band's 13 ps, and the
# H-tree's taps spread by 19 ps after the ECO had matched them within 2 ps.
# The leaves' corridor over the partitions is as wide.
set fill_open_pin_space 2.0
set fill_pin_space 1.0
set fill_clock_space {Metal1 4.0 Metal2 4.0 Metal3 4.0 Metal4 4.0 Metal5 4.0 TopMetal1 12.0 TopMetal2 12.0}
# Each level keeps its fill from its own core clock tree (the partition's
# whole tree, the top level's below the band's tap) and from the nets of
# the guard list by fill_tree_space, around each wire and via on its own
# layer (fill_tree_reach levels above and below it). With one distance on
# every layer the partition's fill added 7.3% to its tree's capacitance and
# 26 ps to its latest register clock arrival at the slow corner at 0.5 um,
# 4.5% and 12 ps at 1 um, and 2.2% and 4 ps at 2 um (release 1.1: 21.9% and
# 93 ps), while its Metal2 density fell from 37.0% to 35.8%, 34.4% and
# 31.3%, and Metal3 from 37.9% to 37.1%, 36.2% and 34.2%; one level either
# side saved a tenth more of the capacitance (make fill-clock-space and
# fill-clock-density). The top level's density is 85% the partitions', and
# the rest of it held 28.6% Metal2 and 28.9% Metal3 in release 1.1, so the
# partition's Metal2 must stay above about 36.8% and its Metal3 above 36.1%
# for the top level to keep the kit's 35%. Each layer gets the largest of
# the measured distances, up to 2 um, that allows: none beyond the kit's
# spacing on Metal2, 0.5 um on Metal3 and 2 um on the rest.
set fill_tree_space {Metal1 2.0 Metal2 0.0 Metal3 0.5 Metal4 2.0 Metal5 2.0 TopMetal1 2.0 TopMetal2 2.0}
set fill_tree_reach 0
# The fill keeps the same distances from the nets of fill_guard_length or
# more on paths with less than fill_guard_slack of setup slack after the
# ECO.
set fill_guard_slack 0.6
set fill_guard_length 300.0
set fill_guard_space $fill_tree_space
set fill_guard_reach 0
# Cells that a clock tree passes through: buffers, inverters, clock gates
set clock_tree_masters {^sg13g2_(buf|inv|lgcp|slgcp)_}
# A partition keeps its TopMetal2 fill 3.5 um from the rows of the top
# level's straps (3 um from metal in the kit's rules, and room for rounding),
# and keeps TopMetal1 and TopMetal2 fill out of a 24 um corridor along the
# path of the top level's leaf, from the west edge to the clock pin.
set fill_strap_space 3.5
set fill_leaf_corridor 24.0

# Extraction
# Sign-off times the slow corner with 12% more wire capacitance than the
# kit's rules give and the fast corner with 12% less, and keeps their
# resistance. The flow scales its parasitics by the same factors.
set rc_scale {slow 1.12 typ 1.0 fast 0.88}
set cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
