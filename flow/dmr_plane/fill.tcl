# Plane partition fill

set physical_only 1
source flow/dmr_plane/setup.tcl
read_db [file join $build_dir 6_eco.odb]
source flow/common/fill.tcl
if {[info exists ::env(FLOW_CASE)] && $::env(FLOW_CASE) ne ""} {
    puts "fill: case $::env(FLOW_CASE)"
    source $::env(FLOW_CASE)
}
set fill_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}

# Keep fill from the pins
keep_fill_from_pins {} $fill_open_pin_space
keep_fill_from_instance_pins $memory_cells $fill_pin_space

# Leave the top level's strap rows free on TopMetal2
foreach row [top_strap_rows $plane_height] {
    lassign $row row_y0 row_y1
    keep_fill_out TopMetal2 0 [expr {$row_y0 - $fill_strap_space}] $plane_width [expr {$row_y1 + $fill_strap_space}]
}

# Leave the leaf's corridor free
# The top level's leaf comes in from the west edge on TopMetal2, along the
# middle, and down to the clock pin.
set middle_x [expr {$plane_width / 2}]
set middle_y [expr {$plane_height / 2}]
set corridor_half [expr {$fill_leaf_corridor / 2}]
keep_fill_out {TopMetal1 TopMetal2} 0 [expr {$middle_y - $corridor_half}] \
    [expr {$middle_x + $corridor_half}] [expr {$middle_y + $corridor_half}]

# Draw the fill
fill_tied $fill_tied_order {} 0
fill_floating {TopMetal1 TopMetal2}
remove_fill_keepouts

# Check the grid and the rules
check_power_grid -net VDD
check_power_grid -net VSS
check_fill_rules
save_stage 7_fill
write_verilog [file join $build_dir 7_fill.v]
