# Timing on extracted parasitics

extract_parasitics -ext_model_file [file join $kit_dir rcx_patterns.rules] -for_timing
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
foreach corner $timing_corners {
    report_checks -path_delay min_max -scenes $corner -format slack_only -digits 3
}
report_clock_skew -digits 3
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > [file join $build_dir route_paths.rpt]
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > [file join $build_dir route_hold_paths.rpt]
report_design_area
