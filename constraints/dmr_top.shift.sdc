# Top level, scan shift mode

set sdc_mode shift
source [file join [file dirname [info script]] dmr_top.sdc]
