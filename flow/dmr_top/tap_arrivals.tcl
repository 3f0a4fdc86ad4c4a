# Tap arrivals of the H-tree

# Rise arrival at a pin at one corner, midway between early and late
proc tap_arrival {pin_name corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 4 [get_pins $pin_name]}
    if {![regexp {\(core_clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "htree: no core_clk arrival at $pin_name"
    }
    return [expr {($early + $late) / 2}]
}

# Arrivals at the five taps, as {corner {tap time}}
# A partition's tap is its core_clk pin, at the end of its leaf. The band's
# tap is the output of the tap buffer at its centre, where its own tree
# starts.
proc tap_arrivals {} {
    global timing_corners
    set block [ord::get_db_block]
    set pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [$inst findITerm core_clk] ne "NULL"} {
            dict set pins [string index [$inst getName] end] "[$inst getName]/core_clk"
        }
    }
    dict set pins band clock_band_tap/X
    set arrivals {}
    foreach corner $timing_corners {
        dict for {tap pin} $pins {
            dict set arrivals $corner $tap [tap_arrival $pin $corner]
        }
    }
    return $arrivals
}

# Largest distance of the band's tap from the partitions' mean, over corners
proc band_offset {arrivals} {
    set worst 0.0
    dict for {corner taps} $arrivals {
        set planes [lmap letter {w r g b} {dict get $taps $letter}]
        set mean [expr {[tcl::mathop::+ {*}$planes] / 4.0}]
        set worst [expr {max($worst, abs([dict get $taps band] - $mean))}]
    }
    return $worst
}

# Print the arrivals at the five taps and their spread at each corner
proc report_tap_spread {} {
    dict for {corner taps} [tap_arrivals] {
        set times [dict values $taps]
        set line [join [lmap {tap time} $taps {format "%s %.3f" $tap $time}] ", "]
        set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
        puts [format "htree: %s taps %s, spread %.3f ns" $corner $line $spread]
    }
}
