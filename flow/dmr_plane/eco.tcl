# Plane partition ECO

set timing_corners {slow fast}
set ::clock_tree_built 1
source flow/dmr_plane/setup.tcl
set routed_stage 5_route
load_stage $routed_stage
source flow/common/eco.tcl
source flow/common/fill_guard.tcl
write_fill_guard_nets [file join $build_dir 6_eco_guard.txt]
save_stage 6_eco
write_verilog [file join $build_dir 6_eco.v]
