# Flat timing across both levels

set mode $::env(FLOW_MODE)
set stage $::env(FLOW_STAGE)
set build_root [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build"}]
set kit_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memory_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set memories {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set planes {u_plane_w u_plane_r u_plane_g u_plane_b}
set corner_files {slow slow_1p08V_125C fast fast_1p32V_m40C}
set memory_corners {slow slow_1p08V_125C fast fast_1p32V_m55C}

# Read the cells and both levels' netlists
read_lef [file join $kit_dir lef sg13g2_tech.lef]
read_lef [file join $kit_dir lef sg13g2_stdcell.lef]
foreach memory $memories {
    read_lef [file join $memory_dir lef $memory.lef]
}
define_corners slow fast
foreach corner {slow fast} {
    read_liberty -corner $corner [file join $kit_dir lib sg13g2_stdcell_[dict get $corner_files $corner].lib]
    foreach memory $memories {
        read_liberty -corner $corner [file join $memory_dir lib ${memory}_[dict get $memory_corners $corner].lib]
    }
}
read_verilog [file join $build_root dmr_plane $stage.v]
read_verilog [file join $build_root dmr_top $stage.v]
link_design -hier dmr_top

# Annotate the top and every partition instance
foreach corner {slow fast} {
    read_spef -corner $corner [file join $build_root dmr_top ${stage}_$corner.spef]
    foreach plane $planes {
        read_spef -corner $corner -path $plane [file join $build_root dmr_plane ${stage}_$corner.spef]
    }
}

# Constrain as in the mode's sign-off
set ::clock_tree_built 1
read_sdc constraints/dmr_top.$mode.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(FLOW_CASE)] && $::env(FLOW_CASE) ne ""} {
    puts "flat: case $::env(FLOW_CASE)"
    source $::env(FLOW_CASE)
}

set failures 0

# Report setup at the slow corner and hold at both
set setup [worst_slack -max -corner slow]
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 3
set hold_slow [worst_slack -min -corner slow]
set hold_fast [worst_slack -min -corner fast]
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 3
puts [format "flat: %s setup slack %.3f ns (slow), hold slack %.3f ns (slow) %.3f ns (fast)" $mode $setup $hold_slow $hold_fast]
foreach {name value} [list setup $setup hold_slow $hold_slow hold_fast $hold_fast] {
    if {$value < 0} {
        puts "flat: FAIL $name slack $value ns"
        incr failures
    }
}

# Report setup at the fast corner too
set setup_fast [worst_slack -max -corner fast]
puts [format "flat: %s setup slack %.3f ns (fast)" $mode $setup_fast]
if {$setup_fast < 0} {
    puts "flat: FAIL setup_fast slack $setup_fast ns"
    incr failures
}

proc filter_objs_by_direction {pins direction} {
    return [lmap pin $pins {
        if {[get_property $pin direction] ne $direction} continue
        set pin
    }]
}

# Worst path of a set of pins, or of paths between ports and registers
proc worst_through {delay corner args} {
    set ends [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 {*}$args]
    if {[llength $ends] == 0} {
        return [list none "" ""]
    }
    set end [lindex $ends 0]
    return [list [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

# Worst paths across each partition's data ports, into it and out of it
foreach plane $planes {
    set ports [get_pins [lmap prefix {px_ wr_ cr_ cfg_ st_} {string cat $plane / $prefix *}]]
    set inputs [filter_objs_by_direction $ports input]
    set outputs [filter_objs_by_direction $ports output]
    foreach {side pins} [list in $inputs out $outputs] {
        foreach {delay corner} {max slow min fast} {
            lassign [worst_through $delay $corner -through $pins] slack from to
            if {$delay eq "max" && $side eq "in"} {
                report_checks -path_delay max -corner slow -through $pins -format full_clock_expanded -digits 3
            }
            puts [format "flat: %s %s %s %s %s slack %s ns, %s to %s" $mode $plane $side \
                [expr {$delay eq "max" ? "setup" : "hold"}] $corner \
                [expr {$slack eq "none" ? "none" : [format %.3f $slack]}] $from $to]
        }
    }
}

# Pixel interface at the pins, with the clock paths in full
foreach {name option ports} [list input -from [get_ports {pix_in_*}] output -to [get_ports {pix_out_* pix_underflow}]] {
    lassign [worst_through max slow $option $ports] slack from to
    puts [format "flat: %s pixel %s setup slack %.3f ns (slow), %s to %s" $mode $name $slack $from $to]
    report_checks -path_delay max -corner slow $option $ports -format full_clock_expanded -digits 3
}

# Measure insertion delay and skew of the core clock over both levels
if {$mode eq "func"} {
    set arrivals {}
    set macro_arrivals {}
    foreach pin [get_pins -hierarchical -filter "is_register_clock"] {
        if {[lsearch [get_full_name [get_property $pin clocks]] core_clk] < 0} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {[string match "*u_macro/*" [get_full_name $pin]]} {
            lappend macro_arrivals $arrival
        } else {
            lappend arrivals $arrival
        }
    }
    set arrivals [lsort -real $arrivals]
    set earliest [lindex $arrivals 0]
    set latest [lindex $arrivals end]
    puts [format "flat: core_clk at %d register clock pins, insertion delay %.3f to %.3f ns (slow), skew %.3f ns" \
        [llength $arrivals] $earliest $latest [expr {$latest - $earliest}]]
    if {[llength $macro_arrivals]} {
        set macro_arrivals [lsort -real $macro_arrivals]
        puts [format "flat: core_clk at %d memory clock pins, %.3f to %.3f ns (slow)" \
            [llength $macro_arrivals] [lindex $macro_arrivals 0] [lindex $macro_arrivals end]]
    }
    if {[llength $arrivals] == 0} {
        puts "flat: FAIL no register clock pin found on core_clk"
        incr failures
    } else {
        if {$latest > 5.1} {
            puts "flat: FAIL insertion delay $latest ns, limit 5.1 ns"
            incr failures
        }
        if {$latest - $earliest > 0.6} {
            puts "flat: FAIL skew [expr {$latest - $earliest}] ns, limit 0.6 ns"
            incr failures
        }
    }
}

if {$failures} {
    puts "flat: $failures items failed"
    exit 1
}
puts "flat: pass"
exit 0
