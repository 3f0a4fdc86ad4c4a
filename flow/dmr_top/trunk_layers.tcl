# Clock trunk layers

# Keep the trunk on TopMetal1 up the channel and the leaves on TopMetal2
# east to the taps, all four of one length. The band branch is held to
# TopMetal1 too, so that its long wire to the band's tree is as fast as the
# trunk's. Every other clock net stays with the signals, at TopMetal1 and
# below.
set trunk_nets {clock_trunk_entry_net clock_trunk_root_net clock_trunk_low_net clock_trunk_high_net}
set band_nets {clock_band_first_net clock_band_second_net clock_band_tap_net}
set leaf_nets {}
set other_clock_nets {}
foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[string match clock_leaf_* $name]} {
        lappend leaf_nets $name
    } elseif {[$net getSigType] eq "CLOCK" && $name ni $trunk_nets && $name ni $band_nets} {
        lappend other_clock_nets $name
    }
}
route_nets_on_layers TopMetal1 [concat $trunk_nets $band_nets]
route_nets_on_layers TopMetal2 $leaf_nets 5.0
if {[llength $other_clock_nets]} {
    route_nets_on_layers $min_routing_layer-$max_routing_layer $other_clock_nets
}
puts "trunk layers: [llength $trunk_nets] trunk nets, [llength $band_nets] band branch nets, [llength $leaf_nets] leaves, [llength $other_clock_nets] other clock nets"
