# Clock tree report of a routed stage at one corner
# Earliest and latest clock arrival at the register and memory clock pins,
# the tree's cells and the nets that the capacitance count reads. One corner
# a run, as sign-off times them.

set corner $::env(FLOW_CORNER)
set timing_corners [list $corner]
set ::clock_tree_built 1
source flow/$::env(FLOW_LEVEL)/setup.tcl
source flow/common/clock_nets.tcl
set stage $::env(FLOW_STAGE)
load_stage $stage
set parasitics $stage
if {[info exists ::env(FLOW_PARASITICS)]} {
    set parasitics $::env(FLOW_PARASITICS)
}
read_parasitics $parasitics

# Arrivals at the clock pins, split by the kind of cell
set registers {}
set memories {}
foreach pin [get_pins -of_objects [all_registers -cells] -filter "is_clock"] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        continue
    }
    if {[string match sg13g2_* [get_property [get_property $pin instance] ref_name]]} {
        lappend registers $arrival
    } else {
        lappend memories $arrival
    }
}
if {[llength $registers] == 0} {
    error "clock: no register clock pin with an arrival at $corner"
}
foreach {kind arrivals} [list registers $registers memories $memories] {
    if {[llength $arrivals] == 0} {
        continue
    }
    set arrivals [lsort -real $arrivals]
    puts [format "clock: %s %s %s %s, %d clock pins, earliest %.3f ns, latest %.3f ns" \
        $design $parasitics $corner $kind [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end]]
}

# The tree from the clock pin: nets, and the buffers and gates on it
set port core_clk
set nets [clock_tree_nets $port]
set cells [net_drivers [lrange $nets 1 end]]
set area 0.0
foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts [format "clock: %s %s tree of %s, %d nets, %d cells, %.1f um2" $design $parasitics $port [llength $nets] [llength $cells] $area]
if {[info exists ::env(FLOW_CLOCK_NETS)]} {
    set channel [open $::env(FLOW_CLOCK_NETS) w]
    foreach net $nets {
        puts $channel [$net getName]
    }
    close $channel
}
