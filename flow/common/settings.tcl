# Flow settings by stage

# Floorplan
set row_site CoreSite
set macro_halo 10.0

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
# Hold is repaired with 0.1 ns in hand, which the memories' input hold needs.
# Setup is repaired with 0.1 ns in hand. The routed stages read sign-off's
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

# Extraction
# Sign-off times the slow corner with 12% more wire capacitance than the
# kit's rules give and the fast corner with 12% less, and keeps their
# resistance. The flow scales its parasitics by the same factors.
set rc_scale {slow 1.12 typ 1.0 fast 0.88}
set cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
