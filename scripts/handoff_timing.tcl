# Hand-off timing, from the views alone

set handoff $::env(HANDOFF_DIR)
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set sdc $::env(HANDOFF_SDC)
set kit_dir [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
set memory_dir [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram]
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set memory_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set memories {dmr_plane RM_IHPSG13_1P_256x64_c2_bm_bist dmr_top RM_IHPSG13_2P_256x32_c2_bm_bist}
puts "handoff: $level $mode $corner from [file tail $sdc]"

# Read the cells, the memory and, at the top, the partition's view
read_liberty [file join $kit_dir lib sg13g2_stdcell_[dict get $cell_corners $corner].lib]
set memory_file [dict get $memories $level]_[dict get $memory_corners $corner].lib
foreach folder [list [file join $kit_dir lib] [file join $memory_dir lib]] {
    if {[file exists [file join $folder $memory_file]]} {
        read_liberty [file join $folder $memory_file]
        break
    }
}
if {$level eq "dmr_top"} {
    read_liberty [file join $handoff dmr_plane_$corner.lib]
}

# Read the netlist and its parasitics
read_verilog [file join $handoff $level.v]
link_design $level
read_spef [file join $handoff ${level}_$corner.spef]

# Read the SDC alone, keeping every message
set failures 0
sta::redirect_string_begin
set sdc_failed [catch {read_sdc $sdc} sdc_error]
set messages [sta::redirect_string_end]
foreach line [split $messages \n] {
    if {[regexp {^(Warning|Error)} $line]} {
        puts "handoff: FAIL sdc: $line"
        incr failures
    }
}
if {$sdc_failed} {
    puts "handoff: FAIL sdc: $sdc_error"
    incr failures
}

# Find what is left unconstrained
# An input that drives nothing is reported as an unconstrained endpoint,
# which sign-off allows for the partition's unread wr_lane[1]. Such a port
# passes here, and every other item fails.
sta::redirect_string_begin
check_setup -verbose
set report [sta::redirect_string_end]
set heading ""
set items {}
foreach line [split $report \n] {
    if {[regexp {^Warning: (.*)$} $line -> heading]} {
        continue
    }
    set name [string trim $line]
    if {$name eq ""} {
        continue
    }
    set port [get_ports -quiet $name]
    if {[string match "*unconstrained endpoint*" $heading] && $port ne ""
        && [get_property $port direction] eq "input"
        && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] == 0} {
        puts "handoff: unread input $name"
        continue
    }
    dict lappend items $heading $name
}
dict for {heading names} $items {
    puts "handoff: FAIL constrained: $heading [lrange $names 0 2][expr {[llength $names] > 3 ? " ..." : ""}]"
    incr failures
}

# Report the worst paths
set setup [worst_slack -max]
set hold [worst_slack -min]
report_checks -path_delay max -format full_clock_expanded -digits 4
report_checks -path_delay min -format full_clock_expanded -digits 4
puts [format "handoff: slack setup %.4f hold %.4f" $setup $hold]
puts "handoff: $failures failures"
