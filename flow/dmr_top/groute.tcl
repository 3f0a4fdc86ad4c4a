# Top level global route

source flow/dmr_top/setup.tcl
load_stage 3_place
source flow/common/global_route.tcl
save_stage 3_groute
