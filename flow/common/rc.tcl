# Wire parasitics for estimates

# Use the kit flow's fitted layer values, then the LEF's for the top metals.
source [file join $::kit_dir setRC.tcl]
