# Plane partition correction-enable ECO

set ::clock_tree_built 1
source flow/dmr_plane/setup.tcl
source eco/plane_settings.tcl
source flow/common/clock_nets.tcl
read_db $::env(ECO_START)
read_sdc $sdc_file
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_clock_layer
adjust_routing_layers

# Take the metal fill out
# The fill stage lays its tied fill as special wires of their own, every
# shape of them marked as fill, while the grid's own wire also holds fill
# shapes between its stripes, which stay. The fill stage draws the fill
# again once the change is routed, with the same distances from the clock
# tree and the guarded nets.
set tied 0
foreach supply {VDD VSS} {
    foreach swire [[$block findNet $supply] getSWires] {
        set boxes [$swire getWires]
        set fill_boxes [lmap box $boxes {
            expr {[$box getWireShapeType] eq "DRCFILL" ? $box : [continue]}
        }]
        if {[llength $fill_boxes] == [llength $boxes]} {
            incr tied [llength $boxes]
            odb::dbSWire_destroy $swire
        }
    }
}
set floating 0
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
    incr floating
}
puts "eco: took out $tied tied fill shapes and $floating floating ones"

# Record the start
proc cell_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isFiller]} {
            continue
        }
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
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

global_route -start_incremental
remove_fillers
set start_places [cell_places]
set start_pins [net_pins]

# Read the cones
set roots {}
set new_registers {}
set cone_cells {}
proc eco_root {register pin key} {
    lappend ::roots [list $register $pin $key]
}
proc eco_register {name master pins} {
    lappend ::new_registers [list $name $master $pins]
}
proc eco_cell {name master pins} {
    lappend ::cone_cells [list $name $master $pins]
}
source $::env(ECO_CONES)
puts "eco: [llength $roots] registers, [llength $new_registers] of them new, [llength $cone_cells] cells in the cones"

# Make the new registers as scan flops
set db [ord::get_db]
set register_insts [dict create]
foreach entry $new_registers {
    lassign $entry name master pins
    if {[$block findInst $name] ne "NULL"} {
        error "eco: the release already holds a cell named $name"
    }
    if {![dict exists $eco_scan_twins $master]} {
        error "eco: new register $name is a $master, with no scan twin listed"
    }
    set master [dict get $eco_scan_twins $master]
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    dict set register_insts $name $inst
}

# Find the net that a key names, making a cone's own nets
set made_nets [dict create]
proc key_net {key} {
    global block eco_prefix made_nets register_insts
    lassign $key kind name pin
    switch $kind {
        net {
            set net_name $eco_prefix$name
            if {![dict exists $made_nets $net_name]} {
                dict set made_nets $net_name [odb::dbNet_create $block $net_name]
            }
            return [dict get $made_nets $net_name]
        }
        pin {
            if {[dict exists $register_insts $name]} {
                set iterm [[dict get $register_insts $name] findITerm $pin]
                if {[$iterm getNet] eq "NULL"} {
                    regsub {\$.*} $name {} base
                    set net_name $eco_prefix[string map {. _} $base]_[string tolower $pin]
                    set net [odb::dbNet_create $block $net_name]
                    dict set made_nets $net_name $net
                    $iterm connect $net
                }
                return [$iterm getNet]
            }
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "eco: the release has no cell $name for a cone input"
            }
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} {
                error "eco: $name/$pin is open in the release"
            }
            return $net
        }
        port {
            return [[$block findBTerm $name] getNet]
        }
    }
    error "eco: unknown key $key"
}

# Copy the cone cells
set added_cells {}
foreach entry $cone_cells {
    lassign $entry name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] $eco_prefix$name]
    foreach {pin key} $pins {
        [$inst findITerm $pin] connect [key_net $key]
    }
    lappend added_cells $inst
}

# Connect the new registers' data and outputs
set clock_keys [dict create]
foreach entry $new_registers {
    lassign $entry name master pins
    set inst [dict get $register_insts $name]
    foreach {pin key} $pins {
        if {$pin in {D Q}} {
            [$inst findITerm $pin] connect [key_net $key]
        } elseif {$pin eq "CLK"} {
            dict set clock_keys $name $key
        }
    }
}

# Move each changed register onto its new cone
# The old cone's output net keeps its other loads, if any.
set old_roots {}
foreach root $roots {
    lassign $root name data_pin key
    if {[dict exists $register_insts $name]} {
        continue
    }
    set register [$block findInst $name]
    if {$register eq "NULL"} {
        error "eco: the release has no register $name"
    }
    set d_pin [$register findITerm $data_pin]
    lappend old_roots [$d_pin getNet]
    $d_pin disconnect
    $d_pin connect [key_net $key]
}

# Sweep the dead gates of the old cones
proc has_loads {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

set removed_cells {}
set todo $old_roots
while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {[has_loads $net]} {
        continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL" || [[$driver getMaster] isBlock] || [[$driver getMaster] findMTerm CLK] ne "NULL"} {
        continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    lappend removed_cells [$driver getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    lappend todo {*}$inputs
}
puts "eco: swept [llength $removed_cells] dead cells of the old cones"

# Place the new cells among their connections
# Each new cell goes to the mean of the cells that it connects to, and the
# new ones settle over a few rounds, since a cone's inner cells see only
# other new cells.
set new_insts [concat $added_cells [dict values $register_insts]]
set new_names [dict create]
foreach inst $new_insts {
    dict set new_names [$inst getName] 1
}
proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set centres [dict create]
for {set round 0} {$round < 8} {incr round} {
    foreach inst $new_insts {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} {
                    continue
                }
                set name [$other_inst getName]
                if {[dict exists $new_names $name]} {
                    if {![dict exists $centres $name]} {
                        continue
                    }
                    lassign [dict get $centres $name] x y
                } else {
                    lassign [inst_centre $other_inst] x y
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count} {
            dict set centres [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}
foreach inst $new_insts {
    if {![dict exists $centres [$inst getName]]} {
        error "eco: [$inst getName] connects to no placed cell"
    }
    lassign [dict get $centres [$inst getName]] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# Join the new registers to a clock, reset and scan enable net nearby
# Each net taken is a leaf that feeds flops alone, keeps within the fanout
# limit, and has its driver within reach of the new register.
proc traced_to {net allowed} {
    # The register or port that drives a net through buffers and inverters
    while {1} {
        if {[llength [$net getBTerms]]} {
            return [list port [[lindex [$net getBTerms] 0] getName]]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return {}
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp $allowed $master]} {
            return [list cell [$inst getName] $master]
        }
        set input NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            }
        }
        if {$input eq "NULL"} {
            return {}
        }
        set net $input
    }
}

proc sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# A net whose every load is a scan flop, or a clock gate where that is
# allowed, so that a leaf of a tree is taken and never a trunk net that
# feeds buffers
proc leaf_net {net gates} {
    global eco_scan_masters
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master getName] ni $eco_scan_masters && !($gates && [$master findMTerm GATE] ne "NULL")} {
            return 0
        }
    }
    return 1
}

proc nearest_net {pin x y gates wanted} {
    global block eco_net_fanout eco_net_reach new_names
    set best NULL
    set best_distance 1e30
    set seen [dict create]
    foreach inst [$block getInsts] {
        if {[dict exists $new_names [$inst getName]]} {
            continue
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        if {[sink_count $net] >= $eco_net_fanout || ![leaf_net $net $gates] || ![{*}$wanted $net]} {
            continue
        }
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "NULL"} {
            continue
        }
        lassign [inst_centre $driver] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set where "[ord::dbu_to_microns [expr {int($x)}]] [ord::dbu_to_microns [expr {int($y)}]]"
    if {$best eq "NULL"} {
        error "eco: no $pin net with room near $where"
    }
    if {$best_distance > [ord::microns_to_dbu [dict get $eco_net_reach $pin]]} {
        error "eco: the nearest $pin net with room, [$best getName], has its driver [ord::dbu_to_microns [expr {int($best_distance)}]] um from $where"
    }
    return $best
}

# The chain register is clocked by the free tree and reset by the domain's
# reset, so a net qualifies when it traces back to the same source as the
# chain register's own net of that pin.
set chain_prefix "[string map {\[ \\[ \] \\]} $eco_chain_register]\$"
set chain_names [lmap name [dict keys $start_places] {
    expr {[string first $chain_prefix $name] == 0 ? $name : [continue]}
}]
if {[llength $chain_names] != 1} {
    error "eco: [llength $chain_names] chain registers named $eco_chain_register"
}
set chain_register [$block findInst [lindex $chain_names 0]]
set tree_cells {^sg13g2_(buf|inv|dlygate)}
proc same_source {source net} {
    global tree_cells
    return [expr {[traced_to $net $tree_cells] eq $source}]
}

# A new register's clock comes from a leaf of the tree that its clock pin
# names in the new netlist: the free tree for the core clock, or the tree
# below a group's clock gate, whose leaves lie among that group's flops.
set joined {}
dict for {name inst} $register_insts {
    lassign [inst_centre $inst] x y
    foreach pin {CLK RESET_B SCE} {
        set iterm [$inst findITerm $pin]
        if {$pin eq "CLK" && [lindex [dict get $clock_keys $name] 0] eq "pin"} {
            lassign [dict get $clock_keys $name] kind gate gate_pin
            set source [traced_to [[[$block findInst $gate] findITerm $gate_pin] getNet] $tree_cells]
        } else {
            set source [traced_to [[$chain_register findITerm $pin] getNet] $tree_cells]
        }
        set net [nearest_net $pin $x $y 0 [list same_source $source]]
        $iterm connect $net
        lappend joined "$name/$pin [$net getName] from $source"
    }
}
puts "eco: the new registers joined [join $joined {, }]"

# Insert the new registers into the scan chain
# They go in ahead of the chain register, in their order of the settings.
set scan_source [[$chain_register findITerm SCD] getNet]
foreach name [dict keys $register_insts] {
    set inst [dict get $register_insts $name]
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    [$inst findITerm SCD] connect $scan_source
    set scan_source [[$inst findITerm Q] getNet]
}
[$chain_register findITerm SCD] disconnect
[$chain_register findITerm SCD] connect $scan_source
puts "eco: the new registers joined the chain ahead of [$chain_register getName]"

# Legalize the new cells with every start cell held in place
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $new_names [$inst getName]]} {
        continue
    }
    set status [$inst getPlacementStatus]
    if {$status in {PLACED}} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement
set moved 0
set end_places [cell_places]
dict for {name place} $start_places {
    if {[dict exists $end_places $name] && [dict get $end_places $name] ne $place} {
        incr moved
    }
}
if {$moved} {
    error "eco: legalization moved $moved start cells"
}
puts "eco: placed [llength $new_insts] new cells, no start cell moved"

# Route the changed nets again
set end_pins [net_pins]
set touched {}
dict for {name pins} $end_pins {
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne $pins} {
        lappend touched [$block findNet $name]
    }
}
set destroyed 0
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
global_route -end_incremental
detailed_route -output_drc [file join $build_dir eco_function_drc.rpt] -verbose 1
check_antennas -report_file [file join $build_dir eco_function_antennas.rpt]
puts "eco: [llength $touched] nets routed again ($destroyed had wires)"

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
detailed_route -check_only -output_drc [file join $build_dir eco_function_drc.rpt]

# Record the change
set channel [open [file join $build_dir eco_changes.txt] w]
puts $channel "# Written by eco/dmr_plane.tcl"
foreach inst $added_cells {
    puts $channel [list added [$inst getName] [[$inst getMaster] getName]]
}
dict for {name inst} $register_insts {
    puts $channel [list register $name [[$inst getMaster] getName]]
}
foreach name $removed_cells {
    puts $channel [list removed $name [lindex [dict get $start_places $name] 0]]
}
foreach net $touched {
    puts $channel [list rerouted [$net getName]]
}
close $channel
puts "eco: [llength $added_cells] cone cells and [dict size $register_insts] registers added, [llength $removed_cells] cells removed, [llength $touched] nets routed again"
save_stage 5_route
