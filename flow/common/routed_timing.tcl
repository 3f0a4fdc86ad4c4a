# Routed timing

set timing_corners {slow fast}
set ::clock_tree_built 1
source flow/$::env(FLOW_LEVEL)/setup.tcl
set stage $::env(FLOW_STAGE)
load_stage $stage
# Parasitics of another extraction of the same stage may stand in, under
# whose name the reports are then written.
set parasitics $stage
if {[info exists ::env(FLOW_PARASITICS)]} {
    set parasitics $::env(FLOW_PARASITICS)
}
read_parasitics $parasitics

# Worst slack at both corners
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
foreach corner $timing_corners {
    puts "corner $corner setup"
    report_checks -path_delay max -scenes $corner -format slack_only -digits 3
    puts "corner $corner hold"
    report_checks -path_delay min -scenes $corner -format slack_only -digits 3
}
report_clock_skew -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3

# Paths
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > [file join $build_dir ${parasitics}_paths.rpt]
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > [file join $build_dir ${parasitics}_hold_paths.rpt]

# List the worst endpoints, for scripts/correlate_slack.py and scripts/fill_slack.py
report_checks -path_delay max -group_path_count 300 -endpoint_path_count 1 -format end -digits 3 > [file join $build_dir ${parasitics}_worst.rpt]
report_checks -path_delay min -group_path_count 300 -endpoint_path_count 1 -format end -digits 3 > [file join $build_dir ${parasitics}_hold_worst.rpt]
report_design_area

# Tap spread of the top level's H-tree
if {$design eq "dmr_top"} {
    source flow/dmr_top/tap_arrivals.tcl
    report_tap_spread
}
