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

# Keep signal wires at twice the spacing from the trunk and the band branch
# Signals that ran beside one half of the trunk on TopMetal1 added 11 fF of
# coupling to it and made its two partitions' taps 15 ps later than the
# other two. The band branch keeps the same rule, so that it stays as fast
# as the trunk.
set trunk_layer [[ord::get_db_tech] findLayer TopMetal1]
set trunk_spacing [ord::dbu_to_microns [expr {2 * [$trunk_layer getSpacing]}]]
if {[[ord::get_db_block] findNonDefaultRule trunk_spacing] eq "NULL"} {
    create_ndr -name trunk_spacing -spacing [list TopMetal1 $trunk_spacing]
}
foreach net [concat $trunk_nets $band_nets] {
    assign_ndr -ndr trunk_spacing -net $net
}
route_nets_on_layers TopMetal2 $leaf_nets 5.0
if {[llength $other_clock_nets]} {
    route_nets_on_layers $min_routing_layer-$max_routing_layer $other_clock_nets
}
puts "trunk layers: [llength $trunk_nets] trunk nets, [llength $band_nets] band branch nets, [llength $leaf_nets] leaves, [llength $other_clock_nets] other clock nets"
