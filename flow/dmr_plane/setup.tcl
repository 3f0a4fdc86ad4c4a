# Plane partition setup

set design dmr_plane
set sdc_file constraints/dmr_plane.sdc
set memory_cells {RM_IHPSG13_1P_256x64_c2_bm_bist}
set blocks {}

# Outline
# The outline is 3.5 to 1 and sized for the placed cell area at 62% of the
# rows. With a 19.92 um channel the height makes a pitch of 173 rows at the
# top level, and the width is a multiple of 9.12 um. The core keeps one row clear at the north and south edges,
# and 0.96 um at the sides, so that rows and tracks start on the cells' grid.
set plane_width 2216.16
set plane_height 634.02
set die_area [list 0 0 $plane_width $plane_height]
set core_area [list 0.96 3.78 [expr {$plane_width - 0.96}] [expr {$plane_height - 3.78}]]

# Layers
set min_routing_layer Metal2
set max_routing_layer Metal5
set max_clock_layer Metal5
set pin_layer Metal3
set clock_pin_layer Metal5

# Boundary
# Ports whose registers sit at their pins
set boundary_pattern {^(px_|wr_|cr_|cfg_|st_)}

# Scan
set scan_chains {core_clk {0 1 2 3}}

source flow/common/setup.tcl
