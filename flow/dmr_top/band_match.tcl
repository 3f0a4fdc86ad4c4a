# Band branch matched on the routed wires
# The clock tree step sizes the band branch from a global route, whose wire
# estimate puts the band's tap tens of picoseconds off the partitions' taps
# once the wires are routed and extracted as sign-off extracts them. Two
# routed stages size it again on the extracted wires and the partitions'
# final views: each combination of sizes is timed at both corners on the
# wires as routed (read again after each swap), and the one whose tap lies
# nearest the partitions' mean at the worse corner is kept. The band stage
# frees all three buffers. A new first buffer routes the trunk's root net
# again, up to its input 1,300 um away, which moved the band's tap by up to
# 20 ps against the estimate, so the ECO sizes the second and tap buffers
# alone once more on the wires that the band stage routed, and those land
# within a few picoseconds of it.

source flow/dmr_top/tap_arrivals.tcl

# Read the routed stage's parasitics again, since a cell's new master makes
# the timer estimate the wires of its nets, the trunk's root among them
proc read_routed_wires {} {
    global build_dir timing_corners routed_stage
    foreach corner $timing_corners {
        read_spef -corner $corner [file join $build_dir ${routed_stage}_$corner.spef]
    }
}

set band_first_free 0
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
    # The first buffer keeps its size unless the stage frees it, since its
    # input is on the trunk's root net, which a new size routes again.
    set first_cells [list [lindex $start_cells 0]]
    if {$::band_first_free} {
        set first_cells $band_first_cells
    }
    foreach first_cell $first_cells {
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
