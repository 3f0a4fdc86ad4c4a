# Band branch of the H-tree

source flow/dmr_top/tap_arrivals.tcl

# Size the band branch
# Try the band's three buffers in every combination of sizes, and keep the
# one whose tap lies nearest the partitions' taps at both corners. The wires
# are priced from a global route, because the placement's estimate takes the
# lower layers' resistance for the trunk, about 1 ohm/um, and puts 0.2 ns
# into each TopMetal2 leaf. Each trial routes its changed nets again, since
# a net whose pins moved falls back to the placement's estimate.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_clock_layer
adjust_routing_layers
global_route -allow_congestion
set block [ord::get_db_block]
set band_buffers [lmap name {clock_band_first clock_band_second clock_band_tap} {$block findInst $name}]
foreach buffer $band_buffers {
    unset_dont_touch [get_cells [$buffer getName]]
    $buffer setPlacementStatus PLACED
}
set best {}
foreach first_cell $band_first_cells {
    foreach second_cell $band_second_cells {
        foreach tap_cell $band_tap_cells {
            set cells [list $first_cell $second_cell $tap_cell]
            global_route -start_incremental
            foreach buffer $band_buffers cell $cells {
                $buffer swapMaster [[ord::get_db] findMaster $cell]
            }
            global_route -end_incremental
            estimate_parasitics -global_routing
            set offset [band_offset [tap_arrivals]]
            if {$best eq "" || $offset < [lindex $best 0]} {
                set best [list $offset $cells]
            }
        }
    }
}
lassign $best offset cells
global_route -start_incremental
foreach buffer $band_buffers cell $cells {
    $buffer swapMaster [[ord::get_db] findMaster $cell]
}
detailed_placement
global_route -end_incremental
foreach buffer $band_buffers {
    $buffer setPlacementStatus FIRM
    set_dont_touch [get_cells [$buffer getName]]
}
set_dont_touch [get_nets {clock_band_first_net clock_band_second_net}]
estimate_parasitics -global_routing
puts [format "htree: band branch %s, %.3f ns from the partitions' mean" [join $cells " "] $offset]

report_tap_spread
