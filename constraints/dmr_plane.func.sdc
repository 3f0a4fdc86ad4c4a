# Plane partition, functional mode

set sdc_mode func
source [file join [file dirname [info script]] dmr_plane.sdc]
