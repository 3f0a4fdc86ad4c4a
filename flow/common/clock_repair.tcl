# Clock tree repair

# Memory clocks
source flow/common/memory_clocks.tcl
estimate_wires
report_clock_skew -digits 3

# Repair
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# Timing
estimate_wires
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
foreach corner $timing_corners {
    report_checks -path_delay min_max -scenes $corner -format slack_only -digits 3
}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > [file join $build_dir cts_paths.rpt]
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > [file join $build_dir cts_hold_paths.rpt]
report_design_area
