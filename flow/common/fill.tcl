# Metal fill

# Keep fill out of a box, in microns, on a list of layers
# The obstructions only steer the fill, and are removed once it is drawn.
set fill_keepouts {}
proc keep_fill_out {layers x0 y0 x1 y1} {
    global fill_keepouts die_area
    lassign $die_area die_x0 die_y0 die_x1 die_y1
    set x0 [expr {max($x0, $die_x0)}]
    set y0 [expr {max($y0, $die_y0)}]
    set x1 [expr {min($x1, $die_x1)}]
    set y1 [expr {min($y1, $die_y1)}]
    if {$x1 <= $x0 || $y1 <= $y0} {
        return
    }
    foreach layer $layers {
        lappend fill_keepouts [create_obstruction -layer $layer -region [list $x0 $y0 $x1 $y1] -fill]
    }
}

# Keep fill a distance from a database box on every fill layer
proc keep_fill_from_box {box space} {
    global fill_layers
    keep_fill_out $fill_layers \
        [expr {[ord::dbu_to_microns [$box xMin]] - $space}] [expr {[ord::dbu_to_microns [$box yMin]] - $space}] \
        [expr {[ord::dbu_to_microns [$box xMax]] + $space}] [expr {[ord::dbu_to_microns [$box yMax]] + $space}]
}

# Keep fill from the level's signal pins and those of some instances
proc keep_fill_from_pins {masters space} {
    set block [ord::get_db_block]
    set count 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                keep_fill_from_box $box $space
                incr count
            }
        }
    }
    puts "fill: kept $space um from $count pins of the level"
    if {[llength $masters]} {
        keep_fill_from_instance_pins $masters $space
    }
}

proc keep_fill_from_instance_pins {masters space} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $masters} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
                continue
            }
            keep_fill_from_box [$iterm getBBox] $space
            incr count
        }
    }
    puts "fill: kept $space um from $count pins of [join $masters {, }]"
}

# Keep fill from every wire and via of a net
proc keep_fill_from_net {net space} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    set count 0
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $shape]} {
            keep_fill_from_box [$shape cget -shape] $space
            incr count
        }
    }
    return $count
}

# Tie fill to the supplies, one layer at a time from the bottom up
proc fill_tied {layers avoid_nets avoid_space} {
    global fill_density fill_via_pitch fill_tied_shapes
    foreach layer $layers {
        lassign [dict get $fill_tied_shapes $layer] spacing width length
        set density [fill_tied_layer $layer $fill_density $spacing $width $length $fill_via_pitch $avoid_nets $avoid_space]
        puts [format "fill: %s tied fill, %.1f%% of the free area" $layer $density]
    }
}

# Draw floating fill with the rules from the kit's fill settings
proc fill_floating {layers} {
    global die_area build_dir
    set rules [file join $build_dir fill_rules.json]
    puts [exec python3 scripts/fill_rules.py --layers {*}$layers --out $rules]
    density_fill -rules $rules -area $die_area
    set counts [dict create]
    foreach fill [[ord::get_db_block] getFills] {
        dict incr counts [[$fill getTechLayer] getName]
    }
    dict for {layer count} $counts {
        puts "fill: $layer floating fill, $count shapes"
    }
}

# Take the keep-outs away again
proc remove_fill_keepouts {} {
    global fill_keepouts
    foreach obstruction $fill_keepouts {
        odb::dbObstruction_destroy $obstruction
    }
    puts "fill: removed [llength $fill_keepouts] keep-outs"
    set fill_keepouts {}
}

# Check the router's rules on the filled level
# The fill must leave no marker, since sign-off's routing check allows none.
proc check_fill_rules {} {
    global build_dir
    set report [file join $build_dir fill_drc.rpt]
    detailed_route -check_only -output_drc $report
    set channel [open $report r]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    if {$markers > 0} {
        error "fill: $markers router markers on the filled level, see $report"
    }
    puts "fill: no router marker on the filled level"
}
