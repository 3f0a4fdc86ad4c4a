# Tap arrival report of the routed H-tree

set timing_corners {slow typ fast}
set ::clock_tree_built 1
source flow/dmr_top/setup.tcl
load_stage 7_fill
read_parasitics 7_fill
source flow/dmr_top/tap_arrivals.tcl
if {[info exists ::env(FLOW_CASE)] && $::env(FLOW_CASE) ne ""} {
    puts "htree: case $::env(FLOW_CASE)"
    source $::env(FLOW_CASE)
}

# Hold the five taps within 100 ps of each other at every corner
set failures 0
dict for {corner taps} [tap_arrivals] {
    set times [dict values $taps]
    set line [join [lmap {tap time} $taps {format "%s %.3f" $tap $time}] ", "]
    set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    puts [format "htree: %s taps %s, spread %.3f ns" $corner $line $spread]
    if {$spread > 0.100} {
        puts "htree: FAIL $corner spread over 0.100 ns"
        incr failures
    }
}
if {$failures} {
    exit 1
}
puts "htree: pass"
exit 0
