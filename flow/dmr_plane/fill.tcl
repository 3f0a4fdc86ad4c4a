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

# Keep fill from the clock tree
# Every net from the clock pin to the register and memory clock pins, and
# the buffers and gates that drive them. A measurement may set another
# spacing and reach; a spacing of 0 draws the fill as if there were no tree.
if {[info exists ::env(FLOW_FILL_CLOCK_SPACE)]} {
    set fill_tree_space $::env(FLOW_FILL_CLOCK_SPACE)
}
if {[info exists ::env(FLOW_FILL_CLOCK_REACH)]} {
    set fill_tree_reach $::env(FLOW_FILL_CLOCK_REACH)
}
set clock_nets [clock_tree_nets core_clk]
if {[largest_space $fill_tree_space] > 0} {
    keep_fill_from_clock_tree $clock_nets $fill_tree_space $fill_tree_reach
}

# Keep fill from the tree's long wires on the levels either side as well
# The tree's nets of fill_trunk_length um of wire or more keep
# fill_trunk_space from the fill on their own level and fill_trunk_reach
# levels either side. Those nets run on Metal4 and Metal5, where the tied
# fill on the levels below and above them loads them more than the fill
# beside them: at the slow corner the fill made the latest register clock
# arrival 36 ps later with 2 um kept on their own level alone and 9 ps later
# with the levels either side kept too, at a cost of 0.3 points of Metal2
# density and 0.9 of Metal3 (make fill-trunk-space). A measurement may set
# another length, spacing and reach (an empty value keeps the stage's own);
# a length of 0 keeps none.
set fill_trunk_length 300.0
set fill_trunk_space 2.0
set fill_trunk_reach 1
foreach {name variable} {LENGTH fill_trunk_length SPACE fill_trunk_space REACH fill_trunk_reach} {
    if {[info exists ::env(FLOW_FILL_TRUNK_$name)] && $::env(FLOW_FILL_TRUNK_$name) ne ""} {
        set $variable $::env(FLOW_FILL_TRUNK_$name)
    }
}
set trunk_nets {}
if {$fill_trunk_length > 0} {
    set trunk_nets [long_wire_nets $clock_nets $fill_trunk_length]
    set shapes 0
    foreach net $trunk_nets {
        incr shapes [keep_fill_from_net $net $fill_trunk_space $fill_trunk_reach]
    }
    puts "fill: kept {$fill_trunk_space} um from [llength $trunk_nets] clock nets of $fill_trunk_length um or more ($shapes shapes), reach $fill_trunk_reach"
}

# Keep fill from the long nets of the paths with least setup slack
set guard_nets [read_fill_guard_nets [file join $build_dir 6_eco_guard.txt]]
foreach net $guard_nets {
    keep_fill_from_net $net $fill_guard_space $fill_guard_reach
}
puts "fill: kept {$fill_guard_space} um from [llength $guard_nets] nets of the ECO's guard list, reach $fill_guard_reach"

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
fill_tied $fill_tied_order [list \
    [list $clock_nets $fill_tree_space $fill_tree_reach] \
    [list $guard_nets $fill_guard_space $fill_guard_reach] \
    [list $trunk_nets $fill_trunk_space $fill_trunk_reach]]
fill_floating {TopMetal1 TopMetal2}
remove_fill_keepouts
if {[largest_space $fill_tree_space] > 0} {
    check_fill_clear $clock_nets $fill_tree_space $fill_tree_reach "the clock tree"
} else {
    puts "fill: no spacing from the clock tree asked, so none checked"
}
check_fill_clear $guard_nets $fill_guard_space $fill_guard_reach "the guarded nets"
if {[llength $trunk_nets]} {
    check_fill_clear $trunk_nets $fill_trunk_space $fill_trunk_reach "the clock tree's long nets"
}

# Check the grid and the rules
check_power_grid -net VDD
check_power_grid -net VSS
check_fill_rules
save_stage 7_fill
write_verilog [file join $build_dir 7_fill.v]
