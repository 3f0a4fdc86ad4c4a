# Plane partition clock tree

set timing_corners {slow fast}
source flow/dmr_plane/setup.tcl
load_stage 3_place
source flow/common/clock_tree.tcl
source flow/common/clock_repair.tcl
save_stage 4_cts
