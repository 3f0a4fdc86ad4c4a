# First global route

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_clock_layer
adjust_routing_layers

# Leave out the clock nets, which before the tree are single nets to
# thousands of pins. Repair has held every other net to the fanout limit of
# 8, so a threshold of 100 leaves out the clocks alone.
set clock_fanout 100
global_route -allow_congestion -skip_large_fanout_nets $clock_fanout \
    -congestion_report_file [file join $build_dir groute_congestion.rpt] -verbose

# Macro pins
# Every signal pin of a macro or block must have a route guide, but for
# those on the clock nets left out above.
set missing {}
set reached 0
set clock_pins 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        if {[$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > $clock_fanout} {
            incr clock_pins
            continue
        }
        if {[llength [$net getGuides]] == 0} {
            lappend missing "[$inst getName]/[[$iterm getMTerm] getName]"
        } else {
            incr reached
        }
    }
}
puts "groute: $reached macro pins reached, [llength $missing] without a route, $clock_pins on clock nets left for the tree"
foreach pin [lrange $missing 0 19] {
    puts "groute: no route to $pin"
}
