# Routing

set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_clock_layer
adjust_routing_layers

# Global route
global_route -congestion_report_file [file join $build_dir route_congestion.rpt] -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Antennas
# The diode cell is barred from repair, so free it for this step alone.
unset_dont_use $antenna_cell
repair_antennas $antenna_cell -ratio_margin $antenna_margin
set_dont_use $antenna_cell
detailed_placement
check_placement

# Detailed route
detailed_route -output_drc [file join $build_dir route_drc.rpt] -verbose 1

# Repair on extracted wires
# Hold misses by a few tens of picoseconds once the wires are extracted.
# The repair extracts with the slow corner's capacitance, as sign-off times
# setup there.
set extraction_rules [extraction_rules slow]
if {[info exists hold_in_eco] && $hold_in_eco} {
    # A level may leave hold to its ECO, which times the parasitics that
    # sign-off extracts
    repair_routed_setup $setup_margin $extraction_rules
} else {
    repair_routed_wires $setup_margin $hold_margin $extraction_rules
}
check_antennas -report_file [file join $build_dir route_antennas.rpt]

# Fill
# The fill cells carry only the rails, so they go in after routing.
filler_placement $fill_cells
foreach pattern $supply_power {
    add_global_connection -net VDD -pin_pattern $pattern -power
}
foreach pattern $supply_ground {
    add_global_connection -net VSS -pin_pattern $pattern -ground
}
global_connect
check_placement
detailed_route -check_only -output_drc [file join $build_dir route_drc.rpt]
