# Layout hooks for laypnr

# Repair timing on routed wires
# laypnr extracts the routed wires, repairs setup and hold, and routes the
# touched nets again in one command.
proc repair_routed_wires {setup_margin hold_margin rules} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -extract_args [list -ext_model_file $rules]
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
