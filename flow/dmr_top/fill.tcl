# Top level fill

set physical_only 1
source flow/dmr_top/setup.tcl
read_db [file join $build_dir 6_eco.odb]
source flow/common/fill.tcl
if {[info exists ::env(FLOW_CASE)] && $::env(FLOW_CASE) ne ""} {
    puts "fill: case $::env(FLOW_CASE)"
    source $::env(FLOW_CASE)
}
set fill_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set block [ord::get_db_block]
set planes [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "dmr_plane" ? $inst : [continue]}
}]

# Check the straps against the partitions' rows
# Each partition has left these rows free of its own TopMetal2 fill.
set rows [top_strap_rows $plane_height]
set straps 0
foreach plane $planes {
    set origin_y [ord::dbu_to_microns [lindex [$plane getOrigin] 1]]
    set box [$plane getBBox]
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach strap [$swire getWires] {
                if {[$strap isVia] || [[$strap getTechLayer] getName] ne "TopMetal2"
                    || [$strap yMax] <= [$box yMin] || [$strap yMin] >= [$box yMax]} {
                    continue
                }
                set y0 [expr {[ord::dbu_to_microns [$strap yMin]] - $origin_y}]
                set y1 [expr {[ord::dbu_to_microns [$strap yMax]] - $origin_y}]
                set inside 0
                foreach row $rows {
                    if {$y0 >= [lindex $row 0] - 0.01 && $y1 <= [lindex $row 1] + 0.01} {
                        set inside 1
                    }
                }
                if {!$inside} {
                    error "fill: $net strap at $y0 to $y1 um over [$plane getName] is outside the partition's strap rows"
                }
                incr straps
            }
        }
    }
}
puts "fill: $straps TopMetal2 straps over the partitions lie in their rows"

# Check the clock wires against the partitions' leaf corridor
# Only clock nets may use TopMetal2, and over a partition only in the
# corridor that it keeps free of its own fill.
proc check_clock_over_planes {planes} {
    global plane_width plane_height fill_leaf_corridor
    set half [expr {$fill_leaf_corridor / 2}]
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
            continue
        }
        $iterator begin [$net getWire]
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $shape]} {
                set box [$shape cget -shape]
                if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} {
                    continue
                }
                foreach plane $planes {
                    lassign [$plane getOrigin] origin_x origin_y
                    set x0 [ord::dbu_to_microns [expr {[$box xMin] - $origin_x}]]
                    set x1 [ord::dbu_to_microns [expr {[$box xMax] - $origin_x}]]
                    set y0 [ord::dbu_to_microns [expr {[$box yMin] - $origin_y}]]
                    set y1 [ord::dbu_to_microns [expr {[$box yMax] - $origin_y}]]
                    if {$x1 <= 0 || $x0 >= $plane_width || $y1 <= 0 || $y0 >= $plane_height} {
                        continue
                    }
                    if {$x1 > $plane_width / 2 + $half || $y0 < $plane_height / 2 - $half || $y1 > $plane_height / 2 + $half} {
                        error "fill: [$net getName] runs on TopMetal2 over [$plane getName] outside its leaf corridor"
                    }
                    incr count
                }
            }
        }
    }
    puts "fill: $count TopMetal2 clock wires over the partitions lie in their leaf corridors"
}
check_clock_over_planes $planes

# Keep fill from the pins
keep_fill_from_pins [concat $memory_cells dmr_plane] $fill_pin_space

# Keep fill from the clock tree
# The trunk, leaf and band buffers, their nets, and the partitions' clock
# pins, which are the taps
set clock_nets {}
set clock_shapes 0
foreach inst [$block getInsts] {
    if {[string match clock_trunk_* [$inst getName]] || [string match clock_leaf_* [$inst getName]]
        || [string match clock_band_* [$inst getName]]} {
        keep_fill_from_box [$inst getBBox] $fill_clock_space
        foreach pin {A X} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ni $clock_nets} {
                lappend clock_nets $net
                incr clock_shapes [keep_fill_from_net $net $fill_clock_space]
            }
        }
    }
}
foreach plane $planes {
    keep_fill_from_box [[$plane findITerm core_clk] getBBox] $fill_clock_space
}
puts "fill: kept {$fill_clock_space} um from [llength $clock_nets] clock nets ($clock_shapes shapes) and their buffers"

# Keep fill from the rest of the core clock tree, the band's own, as the
# partitions keep it from theirs
set tree_nets [lmap net [clock_tree_nets core_clk] {
    expr {$net in $clock_nets ? [continue] : $net}
}]
keep_fill_from_clock_tree $tree_nets $fill_tree_space $fill_tree_reach

# Keep fill from the long nets of the paths with least setup slack
set guard_nets [read_fill_guard_nets [file join $build_dir 6_eco_guard.txt]]
foreach net $guard_nets {
    keep_fill_from_net $net $fill_guard_space $fill_guard_reach
}
puts "fill: kept {$fill_guard_space} um from [llength $guard_nets] nets of the ECO's guard list, reach $fill_guard_reach"

# Leave TopMetal2 over the partitions to their own fill
foreach plane $planes {
    set box [$plane getBBox]
    keep_fill_out TopMetal2 \
        [expr {[ord::dbu_to_microns [$box xMin]] - $fill_strap_space}] [expr {[ord::dbu_to_microns [$box yMin]] - $fill_strap_space}] \
        [expr {[ord::dbu_to_microns [$box xMax]] + $fill_strap_space}] [expr {[ord::dbu_to_microns [$box yMax]] + $fill_strap_space}]
}

# Draw the fill
fill_tied [concat $fill_tied_order TopMetal2] [list \
    [list $clock_nets $fill_clock_space all] \
    [list $tree_nets $fill_tree_space $fill_tree_reach] \
    [list $guard_nets $fill_guard_space $fill_guard_reach]]
fill_floating {TopMetal1}
remove_fill_keepouts
check_fill_clear $guard_nets $fill_guard_space $fill_guard_reach "the guarded nets"
check_fill_clear $clock_nets $fill_clock_space all "the H-tree"
check_fill_clear $tree_nets $fill_tree_space $fill_tree_reach "the clock tree"

# Check the grid and the rules
check_power_grid -net VDD
check_power_grid -net VSS
check_fill_rules
save_stage 7_fill
write_verilog [file join $build_dir 7_fill.v]
