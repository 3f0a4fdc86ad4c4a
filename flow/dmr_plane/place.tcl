# Plane partition placement

source flow/dmr_plane/setup.tcl
load_stage 2_pdn
source flow/common/place.tcl
save_stage 3_place
