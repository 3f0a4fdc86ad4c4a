# Common setup

# Settings
source flow/common/settings.tcl

# Router hooks
# The make include names the file that holds the router's own commands.
if {[info exists ::env(FLOW_HOOKS)]} {
    source $::env(FLOW_HOOKS)
}

# Kit
set kit_dir [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
set memory_dir [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram]
if {[info exists ::env(FLOW_BUILD)]} {
    set build_root $::env(FLOW_BUILD)
} else {
    set build_root build
}
set build_dir [file join $build_root $design]

# Corners by role; the memories are characterized at -55 C for the fast one
if {![info exists corner]} {
    set corner slow
}
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set memory_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

# Find a kit memory's view, in the kit's flow first and the memory library second
proc memory_view {cell kind} {
    global kit_dir memory_dir corner memory_corners
    if {$kind eq "lef"} {
        set name $cell.lef
    } else {
        set name ${cell}_[dict get $memory_corners $corner].lib
    }
    foreach folder [list $kit_dir $memory_dir] {
        set path [file join $folder $kind $name]
        if {[file exists $path]} {
            return $path
        }
    }
    error "no $kind view of $cell at the $corner corner"
}

# Physical views
read_lef [file join $kit_dir lef sg13g2_tech.lef]
read_lef [file join $kit_dir lef sg13g2_stdcell.lef]
foreach cell $memory_cells {
    read_lef [memory_view $cell lef]
}
foreach block $blocks {
    read_lef [file join $build_root $block views $block.lef]
}

# Timing views
# A picture needs the physical views alone. A stage that repairs hold names
# several corners in timing_corners, and each gets its own views.
if {![info exists physical_only]} {
    if {![info exists timing_corners]} {
        set timing_corners [list $corner]
    }
    set corner_option {}
    if {[llength $timing_corners] > 1} {
        define_corners {*}$timing_corners
    }
    foreach corner $timing_corners {
        if {[llength $timing_corners] > 1} {
            set corner_option [list -corner $corner]
        }
        read_liberty {*}$corner_option [file join $kit_dir lib sg13g2_stdcell_[dict get $cell_corners $corner].lib]
        foreach cell $memory_cells {
            read_liberty {*}$corner_option [memory_view $cell lib]
        }
        foreach block $blocks {
            read_liberty {*}$corner_option [file join $build_root $block views ${block}_$corner.lib]
        }
    }
    set corner [lindex $timing_corners 0]
}

# Supplies
set supply_power {^VDD$ ^VDD!$ ^VDDARRAY!$}
set supply_ground {^VSS$ ^VSS!$}

# Rows of the top level's TopMetal2 straps over a partition
# The pairs are centred half a strap pitch to either side of the partition's
# middle, where its clock tap is, and a pitch apart. Each row is a pair's span
# in the partition's own coordinates.
proc top_strap_pitch {plane_height} {
    global row_height plane_channel top_strap_division
    set plane_pitch [expr {ceil(($plane_height + $plane_channel) / $row_height - 1e-6) * $row_height}]
    return [expr {$plane_pitch / $top_strap_division}]
}

proc top_strap_rows {plane_height} {
    global top_strap_width top_strap_spacing
    set pitch [top_strap_pitch $plane_height]
    set half [expr {$top_strap_width + $top_strap_spacing / 2.0}]
    set count [expr {int(ceil($plane_height / $pitch)) + 1}]
    set rows {}
    for {set k [expr {-$count}]} {$k < $count} {incr k} {
        set centre [expr {$plane_height / 2.0 + ($k + 0.5) * $pitch}]
        if {$centre + $half > 0 && $centre - $half < $plane_height} {
            lappend rows [list [expr {$centre - $half}] [expr {$centre + $half}]]
        }
    }
    return $rows
}

# Save a stage as a database and as DEF
proc save_stage {name} {
    global build_dir
    write_db [file join $build_dir $name.odb]
    write_def [file join $build_dir $name.def]
    puts "saved $build_dir/$name"
}

# Cut the global router's capacity on the level's signal layers
proc adjust_routing_layers {} {
    global layer_adjustments min_routing_layer max_routing_layer
    set tech [ord::get_db_tech]
    set lowest [[$tech findLayer $min_routing_layer] getRoutingLevel]
    set highest [[$tech findLayer $max_routing_layer] getRoutingLevel]
    dict for {layer share} $layer_adjustments {
        set level [[$tech findLayer $layer] getRoutingLevel]
        if {$level >= $lowest && $level <= $highest} {
            set_global_routing_layer_adjustment $layer $share
        }
    }
}

# Estimate the wires, from global routes where the level asks for it
proc estimate_wires {} {
    if {[info exists ::estimate_from_routes] && $::estimate_from_routes} {
        global_route -allow_congestion
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }
}

# Load a stage and its timing setup
proc load_stage {name} {
    global build_dir sdc_file
    read_db [file join $build_dir $name.odb]
    read_sdc $sdc_file
    source flow/common/rc.tcl
}

# Read a routed stage's parasitics, a file a corner, and the constraints again
# The port budgets count from the registers' mean clock arrival, which
# moves with the parasitics, so the constraints are read after them, as
# sign-off reads them.
proc read_parasitics {name} {
    global build_dir timing_corners sdc_file
    foreach corner $timing_corners {
        set options {}
        if {[llength $timing_corners] > 1} {
            set options [list -corner $corner]
        }
        read_spef {*}$options [file join $build_dir ${name}_$corner.spef]
    }
    read_sdc $sdc_file
}

# Write the kit's extraction rules with a corner's capacitance scale
# Only the coupling and ground capacitance of each pattern is scaled, and
# the resistance tables stay as they are.
proc extraction_rules {corner} {
    global kit_dir build_dir rc_scale
    set scale [dict get $rc_scale $corner]
    set rules [file join $build_dir rcx_$corner.rules]
    set input [open [file join $kit_dir rcx_patterns.rules] r]
    set lines {}
    set kind ""
    foreach line [split [read $input] "\n"] {
        if {[regexp {^Metal \d+ (\S+)} $line -> word]} {
            set kind $word
        } elseif {$kind ne "RESOVER" && [llength $line] == 4 && [string is double -strict [lindex $line 0]]} {
            lassign $line distance coupling ground resistance
            set line [format "%s %g %g %s" $distance [expr {$coupling * $scale}] [expr {$ground * $scale}] $resistance]
        }
        lappend lines $line
    }
    close $input
    set output [open $rules.new w]
    puts -nonewline $output [join $lines "\n"]
    close $output
    file rename -force $rules.new $rules
    return $rules
}
