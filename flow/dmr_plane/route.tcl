# Plane partition routing

set timing_corners {slow fast}
set ::clock_tree_built 1
source flow/dmr_plane/setup.tcl
load_stage 4_cts
source flow/common/route.tcl
save_stage 5_route
