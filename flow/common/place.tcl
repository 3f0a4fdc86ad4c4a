# Placement

# Cells the repair steps must not add
set_dont_use $dont_use_cells

# Layers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_clock_layer

# Memory read data
# The memories' Liberty limits their outputs to 6.4e-14 in a library whose
# unit is the picofarad, a slip that no net can meet. Keep repair from
# buffering the read data, which is captured at the pins anyway.
foreach cell $memory_cells {
    foreach memory [get_cells -filter "ref_name == $cell" *] {
        set_dont_touch [get_nets -of_objects [get_pins -of_objects $memory -filter "direction == output"]]
    }
}

# Registers at their pins
# The read path leaves 0.35 to 0.46 ns after a memory's clock to output, and
# a boundary port about 1.8 ns inside the level, so the register of each
# memory output and of each boundary port is put beside its pin and fixed
# there: within 40 um of a memory pin, past its halo, and within 100 um of a
# port or partition pin.
source flow/common/pin_registers.tcl
pin_register_rows
set block [ord::get_db_block]
set fixed 0
set missed {}
set pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $memory_cells} {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                lappend pins [list [$iterm getBBox] [flops_on_net [$iterm getNet] D] 40.0]
            }
        }
    } elseif {[$master getName] in $blocks} {
        foreach iterm [$inst getITerms] {
            if {[regexp $boundary_pattern [[$iterm getMTerm] getName]]} {
                set pin [expr {[[$iterm getMTerm] getIoType] eq "INPUT" ? "Q" : "D"}]
                lappend pins [list [$iterm getBBox] [flops_on_net [$iterm getNet] $pin] 100.0]
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[regexp $boundary_pattern [$bterm getName]]} {
        set pin [expr {[$bterm getIoType] eq "INPUT" ? "D" : "Q"}]
        lappend pins [list [[lindex [$bterm getBPins] 0] getBBox] [flops_on_net [$bterm getNet] $pin] 100.0]
    }
}
foreach item $pins {
    lassign $item box flops reach
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach flop $flops {
        if {[place_at_pin $flop $x $y [ord::microns_to_dbu $reach]]} {
            incr fixed
        } else {
            lappend missed [$flop getName]
        }
    }
}
puts "place: $fixed registers fixed at their pins, [llength $missed] without room [lrange $missed 0 4]"

# Density from the cells' share of the rows
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
    }
}
set row_area 0.0
foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + ([$box xMax] - [$box xMin]) * double([$box yMax] - [$box yMin])}]
}
set utilization [expr {$cell_area / $row_area}]
set density [expr {max($utilization, $place_utilization) + $place_density_margin}]
puts [format "place: utilization %.3f, density %.3f" $utilization $density]

# First placement
# The placer weights nets by timing but changes no cells. Its own buffering
# strung the reset net along the column of pin registers as a chain of 150
# buffers (15 ns), where repair below builds a tree.
global_placement -density $density -timing_driven -keep_resize_below_overflow 0

# Scan chains by location
source flow/common/scan.tcl
dict for {clock bits} $scan_chains {
    stitch_scan_chains $clock $bits $scan_first_stage_pattern
}

# Port buffers
# Put them in after stitching, so that the chains' ends pass through them.
buffer_ports -inputs -outputs

# Placement with the chains and the port buffers
global_placement -density $density -timing_driven -incremental -keep_resize_below_overflow 0

# Regions
# Release the placement regions, so that the cells that the repairs add can
# go beside the cells that they serve.
foreach region [[ord::get_db_block] getRegions] {
    odb::dbRegion_destroy $region
}

# Reset trees
if {[info exists reset_tree_min_sinks]} {
    source flow/common/reset_tree.tcl
    build_reset_trees $reset_tree_min_sinks 250.0 1000.0 sg13g2_buf_8
    detailed_placement
}

# Electrical repair
# Long wires get repeaters at most 400 um apart.
estimate_parasitics -placement
repair_design -max_wire_length 400

# Timing repair
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

# Timing
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > [file join $build_dir place_paths.rpt]
report_design_area
