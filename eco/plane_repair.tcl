# Plane partition ECO repair

set timing_corners {slow fast}
set ::clock_tree_built 1
source flow/dmr_plane/setup.tcl
source eco/plane_settings.tcl
load_stage 5_route
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_clock_layer
adjust_routing_layers

# Time the change as sign-off does
read_parasitics 5_route
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Hold every cell of the release
# The release's cells keep their places and sizes, so the repairs add
# buffers and size only what the ECO made. The start is every cell that
# the change did not add.
set added [dict create]
set rerouted [dict create]
set channel [open [file join $build_dir eco_changes.txt] r]
foreach line [split [read $channel] "\n"] {
    if {[lindex $line 0] in {added register}} {
        dict set added [lindex $line 1] 1
    } elseif {[lindex $line 0] eq "rerouted"} {
        dict set rerouted [lindex $line 1] 1
    }
}
close $channel
global_route -start_incremental
remove_fillers
set start_places [dict create]
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $added [$inst getName]]} {
        continue
    }
    dict set start_places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend held $inst
    }
}
set_dont_touch [lmap inst $held {$inst getName}]

# Hold the nets that the change left alone
# The repairs then buffer only the nets that the change made or joined.
# Without the fill, which the fill stage draws again, hold reads a few
# picoseconds worse than it will be, and a free repair would pad ends of the
# release that meet their margin once filled.
set held_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![dict exists $rerouted [$net getName]]} {
        lappend held_nets [$net getName]
    }
}
set_dont_touch [get_nets $held_nets]
set start_pins [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set start_pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]]
    }
}

# Repair the loads, then setup, then hold to its margin alone
set count_before [llength [$block getInsts]]
repair_design {*}$eco_design_margins
if {[worst_slack -max] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
}
if {[worst_slack -min] < $hold_margin} {
    repair_hold_to_margin $hold_margin
}
puts "eco: repairs added [expr {[llength [$block getInsts]] - $count_before}] cells"

# Legalize the repair cells with the release's cells held in place
foreach inst $held {
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement
unset_dont_touch [lmap inst $held {$inst getName}]
unset_dont_touch [get_nets $held_nets]

set moved {}
set resized {}
dict for {name place} $start_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    if {[[$inst getMaster] getName] ne [lindex $place 0]} {
        lappend resized $name
    }
    if {[lrange $place 1 2] ne [$inst getLocation]} {
        lappend moved $name
    }
}
if {[llength $moved] || [llength $resized]} {
    error "eco: the repairs moved [llength $moved] and resized [llength $resized] of the release's cells"
}

# Route the changed nets again
set touched {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [lsort [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
    if {![dict exists $start_pins [$net getName]] || [dict get $start_pins [$net getName]] ne $pins} {
        lappend touched $net
    }
}
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc [file join $build_dir eco_drc.rpt] -verbose 1
check_antennas -report_file [file join $build_dir eco_antennas.rpt]
puts "eco: [llength $touched] nets routed again after the repairs"

# Record the repair cells
set channel [open [file join $build_dir eco_repairs.txt] w]
puts $channel "# Written by eco/plane_repair.tcl"
foreach inst [$block getInsts] {
    if {![dict exists $start_places [$inst getName]] && ![dict exists $added [$inst getName]]} {
        puts $channel [list repair [$inst getName] [[$inst getMaster] getName]]
    }
}
foreach net $touched {
    puts $channel [list rerouted [$net getName]]
}
close $channel

# Fill the rows again
filler_placement $fill_cells
foreach pattern $supply_power {
    add_global_connection -net VDD -pin_pattern $pattern -power
}
foreach pattern $supply_ground {
    add_global_connection -net VSS -pin_pattern $pattern -ground
}
global_connect
check_placement
detailed_route -check_only -output_drc [file join $build_dir eco_drc.rpt]

# List the nets that the fill keeps clear of, and save
source flow/common/fill_guard.tcl
write_fill_guard_nets [file join $build_dir 6_eco_guard.txt]
save_stage 6_eco
write_verilog [file join $build_dir 6_eco.v]
