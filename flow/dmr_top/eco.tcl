# Top level ECO

set timing_corners {slow fast}
set ::clock_tree_built 1
source flow/dmr_top/setup.tcl
set routed_stage 5_route
load_stage $routed_stage

# Keep the clock trunk and leaves on their layers, should a repair touch them
source flow/dmr_top/trunk_layers.tcl

source flow/common/eco.tcl
save_stage 6_eco
write_verilog [file join $build_dir 6_eco.v]
