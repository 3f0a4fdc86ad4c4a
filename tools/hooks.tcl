# Layout hooks for laypnr

# Repair timing on routed wires
# laypnr extracts the routed wires, repairs setup and hold, and routes the
# touched nets again in one command.
proc repair_routed_wires {setup_margin hold_margin rules} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -extract_args [list -ext_model_file $rules]
}

# Repair setup alone on routed wires, leaving hold to a later call
proc repair_routed_setup {setup_margin rules} {
    repair_routed_timing -setup_margin $setup_margin -skip_hold -extract_args [list -ext_model_file $rules]
}

# Repair hold to its margin and no further
# laypnr's hold repair aims past the margin and keeps slack in hand at ends
# that already meet it. On the top level's routed wires it put 208 hold
# buffers on 93 ends that missed a margin of 0.02 ns by 0.034 ns at most,
# and an ECO put 151 on 40 ends (runs/2026-12-23-hold-repair.rst). These
# two options aim each end that misses at the margin alone, and leave the
# ends that meet it.
proc repair_hold_to_margin {hold_margin} {
    repair_timing -hold -hold_margin $hold_margin -hold_missed_only -hold_beyond 0
}

# Hold nets to a range of layers
# An empty length leaves the nets' lengths free; otherwise the router keeps
# them within that many microns of each other.
proc route_nets_on_layers {layers nets {match_length {}}} {
    if {$match_length eq {}} {
        set_net_routing -layers $layers [get_nets $nets]
    } else {
        set_net_routing -layers $layers -match_length $match_length [get_nets $nets]
    }
}

# Fill one layer with metal tied to the supplies
# laypnr ties each piece by vias to the supply metal on the layer below or
# above, so fill a level from the bottom up. Returns the layer's density in
# percent over the area that its obstructions leave.
proc fill_tied_layer {layer density spacing width length via_pitch avoid_nets avoid_space} {
    set options {}
    if {[llength $avoid_nets]} {
        set options [list -avoid_nets $avoid_nets -avoid_space $avoid_space]
    }
    return [tied_fill -layer $layer -density $density -spaces [list $spacing] -max_width $width \
        -max_length $length -via_pitch $via_pitch {*}$options]
}
