# Plane partition global route

source flow/dmr_plane/setup.tcl
load_stage 3_place
source flow/common/global_route.tcl
save_stage 3_groute
