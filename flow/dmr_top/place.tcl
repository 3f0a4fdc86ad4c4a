# Top level placement

source flow/dmr_top/setup.tcl
load_stage 2_pdn
source flow/common/place.tcl
save_stage 3_place
