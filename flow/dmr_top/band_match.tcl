# Band branch matched on the routed wires
# The clock tree step sizes the band branch from a global route, whose wire
# estimate puts the band's tap up to 25 ps off the partitions' taps once the
# wires are routed and extracted as sign-off extracts them. The ECO sizes
# the branch's second and tap buffers again on the routed parasitics and the
# partitions' final views: each combination of their sizes is timed at both
# corners on the wires as routed (read again after each swap), and the one
# whose tap lies nearest the partitions' mean at the worse corner is kept.
# The ECO routes the band's two nets again; the first buffer keeps its size,
# since a new one moved the trunk's root net and the partitions' taps by
# 14 ps.

source flow/dmr_top/tap_arrivals.tcl

# Read the routed stage's parasitics again, since a cell's new master makes
# the timer estimate the wires of its nets, the trunk's root among them
proc read_routed_wires {} {
    global build_dir timing_corners routed_stage
    foreach corner $timing_corners {
        read_spef -corner $corner [file join $build_dir ${routed_stage}_$corner.spef]
    }
}

proc eco_level_changes {} {
    global band_first_cells band_second_cells band_tap_cells
    set block [ord::get_db_block]
    set band_buffers [lmap name {clock_band_first clock_band_second clock_band_tap} {$block findInst $name}]
    set start_cells [lmap buffer $band_buffers {[$buffer getMaster] getName}]
    set start_offset [band_offset [tap_arrivals]]
    foreach buffer $band_buffers {
        unset_dont_touch [get_cells [$buffer getName]]
    }
    set best {}
    # The first buffer keeps the size that the clock tree step gave it,
    # since its input is on the trunk's root net, which a new size would
    # have routed again under the partitions' leaves.
    foreach first_cell [list [lindex $start_cells 0]] {
        foreach second_cell $band_second_cells {
            foreach tap_cell $band_tap_cells {
                set cells [list $first_cell $second_cell $tap_cell]
                foreach buffer $band_buffers cell $cells {
                    if {[[$buffer getMaster] getName] ne $cell} {
                        $buffer swapMaster [[ord::get_db] findMaster $cell]
                    }
                }
                read_routed_wires
                set offset [band_offset [tap_arrivals]]
                if {$best eq "" || $offset < [lindex $best 0]} {
                    set best [list $offset $cells]
                }
            }
        }
    }
    lassign $best offset cells
    foreach buffer $band_buffers cell $cells {
        if {[[$buffer getMaster] getName] ne $cell} {
            $buffer swapMaster [[ord::get_db] findMaster $cell]
        }
        # Free to move, should a larger cell need room
        $buffer setPlacementStatus PLACED
        set_dont_touch [get_cells [$buffer getName]]
    }
    read_routed_wires
    puts [format "eco: band branch %s was %.3f ns from the partitions' mean on the routed wires" [join $start_cells " "] $start_offset]
    puts [format "eco: band branch %s is %.3f ns from it" [join $cells " "] $offset]
    report_tap_spread
}

# Hold the band branch where the ECO leaves it
proc eco_hold_band_branch {} {
    set block [ord::get_db_block]
    foreach name {clock_band_first clock_band_second clock_band_tap} {
        [$block findInst $name] setPlacementStatus FIRM
    }
}
