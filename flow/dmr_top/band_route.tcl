# Top level band branch on the routed wires

set timing_corners {slow fast}
set ::clock_tree_built 1
source flow/dmr_top/setup.tcl
set routed_stage 5_route
load_stage $routed_stage

# Keep the clock trunk and leaves on their layers
source flow/dmr_top/trunk_layers.tcl

# Size all three band buffers, and route their nets again, with no repair
source flow/dmr_top/band_match.tcl
set band_first_free 1
set eco_repairs {}
source flow/common/eco.tcl
eco_hold_band_branch
save_stage 5_band
