# Top level clock tree

set timing_corners {slow fast}
source flow/dmr_top/setup.tcl
load_stage 3_place
source flow/dmr_top/htree.tcl
source flow/common/clock_tree.tcl
source flow/dmr_top/band_branch.tcl
source flow/common/clock_repair.tcl
save_stage 4_cts
