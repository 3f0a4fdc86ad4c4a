# Timing change on the routed database

set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_clock_layer
adjust_routing_layers

# Time the routed stage as sign-off does
read_parasitics $routed_stage
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Record every cell and the cells on every signal net
# A net counts as touched when a cell on it is added, resized or moved, or
# when its pins change.
proc cell_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} {
            continue
        }
        dict set places [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set names [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# Count added, removed and resized cells between two records
proc cell_changes {before after} {
    set added 0
    set removed 0
    set resized 0
    dict for {name place} $after {
        if {![dict exists $before $name]} {
            incr added
        } elseif {[lindex [dict get $before $name] 0] ne [lindex $place 0]} {
            incr resized
        }
    }
    dict for {name place} $before {
        if {![dict exists $after $name]} {
            incr removed
        }
    }
    return [list $added $removed $resized]
}

# Repair in an incremental session of the global router
# A level may ask the slew and capacitance repair for margins under the
# limits, and the setup repair for a margin of its own.
if {![info exists eco_setup_margin]} {
    set eco_setup_margin $setup_margin
}
if {![info exists eco_design_margins]} {
    set eco_design_margins {}
}
# A level that leaves hold to the ECO repairs each end to the margin alone
set eco_hold_command [list repair_timing -hold -hold_margin $hold_margin]
if {[info exists hold_in_eco] && $hold_in_eco} {
    set eco_hold_command [list repair_hold_to_margin $hold_margin]
}
global_route -start_incremental
remove_fillers
set start_places [cell_places]
set start_pins [net_pins]
set places $start_places
set changed 0
# A level may make changes of its own first, in the same session, so that
# the repairs time what it leaves
if {[llength [info procs eco_level_changes]]} {
    eco_level_changes
    set next [cell_places]
    lassign [cell_changes $places $next] added removed resized
    puts "eco: the level's own changes added $added cells, removed $removed, resized $resized"
    incr changed [expr {$added + $removed + $resized}]
    set places $next
}
foreach {kind command} [list \
    "slew and capacitance" [list repair_design {*}$eco_design_margins] \
    setup [list repair_timing -setup -setup_margin $eco_setup_margin] \
    hold $eco_hold_command] {
    # A level may leave the repairs to a later stage
    if {[info exists eco_repairs] && $kind ni $eco_repairs} {
        continue
    }
    # Leave timing that meets its margin as it is, since the repairs would
    # otherwise pad ends that already meet it.
    if {($kind eq "setup" && [worst_slack -max] >= $eco_setup_margin)
        || ($kind eq "hold" && [worst_slack -min] >= $hold_margin)} {
        puts "eco: $kind meets its margin, no repair"
        continue
    }
    {*}$command
    set next [cell_places]
    lassign [cell_changes $places $next] added removed resized
    puts "eco: $kind repair added $added cells, removed $removed, resized $resized"
    incr changed [expr {$added + $removed + $resized}]
    set places $next
}

if {$changed == 0} {
    puts "eco: nothing changed"
    global_route -end_incremental
} else {
    # Legalize the changed cells and route their nets again
    detailed_placement
    check_placement
    set end_places [cell_places]
    set end_pins [net_pins]
    set touched {}
    set moved_cells [dict create]
    dict for {name place} $end_places {
        if {![dict exists $start_places $name] || [dict get $start_places $name] ne $place} {
            dict set moved_cells $name 1
        }
    }
    set block [ord::get_db_block]
    dict for {name pins} $end_pins {
        set reroute [expr {![dict exists $start_pins $name] || [dict get $start_pins $name] ne $pins}]
        foreach pin $pins {
            if {[dict exists $moved_cells [lindex $pin 0]]} {
                set reroute 1
                break
            }
        }
        if {$reroute} {
            lappend touched [$block findNet $name]
        }
    }

    # Remove the touched nets' wires, so that the router lays them anew
    set destroyed 0
    foreach net $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    global_route -end_incremental
    detailed_route -output_drc [file join $build_dir eco_drc.rpt] -verbose 1
    puts "eco: [dict size $moved_cells] cells added, resized or moved, [llength $touched] nets routed again ($destroyed had wires)"
}
check_antennas -report_file [file join $build_dir eco_antennas.rpt]

# Fill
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
