# Top level routing

set timing_corners {slow fast}
set ::clock_tree_built 1
source flow/dmr_top/setup.tcl
load_stage 4_cts
source flow/dmr_top/trunk_layers.tcl

# Match the band branch again, now that the tree and its repairs stand
source flow/dmr_top/band_branch.tcl

set dont_use_cells [concat $dont_use_cells $routed_dont_use_cells]
source flow/common/route.tcl
save_stage 5_route
