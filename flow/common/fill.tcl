# Metal fill

source flow/common/clock_nets.tcl
source flow/common/fill_guard.tcl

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

# A keep-out's distance for a shape on a layer: one distance for every
# layer, or a dict of layer names to distances
proc layer_space {space layer} {
    if {[llength $space] == 1} {
        return $space
    }
    if {![dict exists $space $layer]} {
        error "fill: no keep-out distance for $layer in {$space}"
    }
    return [dict get $space $layer]
}

# Largest distance of a keep-out spacing
proc largest_space {space} {
    if {[llength $space] == 1} {
        return $space
    }
    return [tcl::mathfunc::max {*}[dict values $space]]
}

# Keep fill a distance from a database box on every fill layer; the
# distance may be one for every layer or a dict by layer
proc keep_fill_from_box {box space} {
    global fill_layers
    foreach layer $fill_layers {
        set distance [layer_space $space $layer]
        keep_fill_out [list $layer] \
            [expr {[ord::dbu_to_microns [$box xMin]] - $distance}] [expr {[ord::dbu_to_microns [$box yMin]] - $distance}] \
            [expr {[ord::dbu_to_microns [$box xMax]] + $distance}] [expr {[ord::dbu_to_microns [$box yMax]] + $distance}]
    }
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

# Routing levels of a wire's or a via's metal, as {lowest highest}
proc shape_levels {box} {
    if {![$box isVia]} {
        set level [[$box getTechLayer] getRoutingLevel]
        return [list $level $level]
    }
    set via [$box getTechVia]
    if {$via eq "NULL"} {
        set via [$box getVia]
    }
    return [list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]]
}

# Fill layers within reach levels of a range of routing levels; a reach of
# "all" gives every fill layer
proc fill_layers_near {levels reach} {
    global fill_layers
    if {$reach eq "all"} {
        return $fill_layers
    }
    lassign $levels low high
    set tech [ord::get_db_tech]
    return [lmap layer $fill_layers {
        set level [[$tech findLayer $layer] getRoutingLevel]
        expr {$level >= $low - $reach && $level <= $high + $reach ? $layer : [continue]}
    }]
}

# Keep fill from every wire and via of a net, on the fill layers within
# reach levels of each shape's own metal
proc keep_fill_from_net {net space {reach all} {vias 1}} {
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
            set box [$shape cget -shape]
            if {!$vias && [$box isVia]} {
                continue
            }
            foreach layer [fill_layers_near [shape_levels $box] $reach] {
                set distance [layer_space $space $layer]
                keep_fill_out [list $layer] \
                    [expr {[ord::dbu_to_microns [$box xMin]] - $distance}] [expr {[ord::dbu_to_microns [$box yMin]] - $distance}] \
                    [expr {[ord::dbu_to_microns [$box xMax]] + $distance}] [expr {[ord::dbu_to_microns [$box yMax]] + $distance}]
            }
            incr count
        }
    }
    return $count
}

# Nets of a list whose routed wires, vias left out, are length um long or
# longer
proc long_wire_nets {nets length} {
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    set long {}
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set total 0
        $iterator begin $wire
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $shape]} {
                set box [$shape cget -shape]
                if {![$box isVia]} {
                    incr total [expr {max([$box getDX], [$box getDY])}]
                }
            }
        }
        if {[ord::dbu_to_microns $total] >= $length} {
            lappend long $net
        }
    }
    return $long
}

# Keep fill from a clock tree's wires, vias and cells
# The cells' own metal is on Metal1, so their keep-outs reach from Metal1
# up by the same number of levels as the wires'.
proc keep_fill_from_clock_tree {nets space reach} {
    set shapes 0
    foreach net $nets {
        incr shapes [keep_fill_from_net $net $space $reach]
    }
    set cells [net_drivers $nets]
    set distance [layer_space $space Metal1]
    foreach inst $cells {
        set box [$inst getBBox]
        keep_fill_out [fill_layers_near {1 1} $reach] \
            [expr {[ord::dbu_to_microns [$box xMin]] - $distance}] [expr {[ord::dbu_to_microns [$box yMin]] - $distance}] \
            [expr {[ord::dbu_to_microns [$box xMax]] + $distance}] [expr {[ord::dbu_to_microns [$box yMax]] + $distance}]
    }
    puts "fill: kept {$space} um from [llength $nets] clock nets ($shapes shapes) and [llength $cells] clock cells, reach $reach"
}

# Sort the wires and vias of a list of nets into square bins by routing
# level, as a dict of "level,ix,iy" to {xmin ymin xmax ymax net limit}, the
# limit being the keep-out distance on that level in database units, less
# one
set fill_bin_size 10.0
proc net_shape_bins {nets space {vias 1}} {
    global fill_bin_size
    set tech [ord::get_db_tech]
    set bin [ord::microns_to_dbu $fill_bin_size]
    set near [dict create]
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    foreach net $nets {
        if {[$net getWire] eq "NULL"} {
            continue
        }
        $iterator begin [$net getWire]
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $shape]} {
                set box [$shape cget -shape]
                if {!$vias && [$box isVia]} {
                    continue
                }
                lassign [shape_levels $box] low high
                for {set level $low} {$level <= $high} {incr level} {
                    set layer [[$tech findRoutingLayer $level] getName]
                    set limit [expr {[ord::microns_to_dbu [layer_space $space $layer]] - 1}]
                    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName] $limit]
                    for {set ix [expr {[$box xMin] / $bin}]} {$ix <= [$box xMax] / $bin} {incr ix} {
                        for {set iy [expr {[$box yMin] / $bin}]} {$iy <= [$box yMax] / $bin} {incr iy} {
                            dict lappend near "$level,$ix,$iy" $rect
                        }
                    }
                }
            }
        }
    }
    if {[dict size $near] == 0} {
        error "fill: no wire of the [llength $nets] nets to keep the fill from"
    }
    return $near
}

# Tied fill boxes of one layer, or of every layer for an empty name
proc tied_fill_boxes {{layer {}}} {
    set boxes {}
    set block [ord::get_db_block]
    foreach supply {VDD VSS} {
        foreach swire [[$block findNet $supply] getSWires] {
            foreach box [$swire getWires] {
                if {[$box getWireShapeType] eq "DRCFILL" && ![$box isVia]
                    && ($layer eq {} || [[$box getTechLayer] getName] eq $layer)} {
                    lappend boxes $box
                }
            }
        }
    }
    return $boxes
}

# Remove the tied fill of one layer that lies closer than space to a list
# of nets, with the ties in it
# The router's tied fill keeps out of the keep-outs, except for narrow
# pieces that it lays along Metal5 wires, some as close as the layer's
# spacing; those go again here, before the next layer ties to them.
proc trim_tied_fill {layer near space reach} {
    global fill_bin_size
    set bin [ord::microns_to_dbu $fill_bin_size]
    set limit [expr {[ord::microns_to_dbu [largest_space $space]] - 1}]
    set reach_levels [expr {$reach eq "all" ? 10 : $reach}]
    set level [[[ord::get_db_tech] findLayer $layer] getRoutingLevel]
    set removed {}
    foreach box [tied_fill_boxes $layer] {
        if {[nearest_clock_gap $near $bin $limit $reach_levels $level [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne ""} {
            lappend removed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            odb::dbSBox_destroy $box
        }
    }
    # Ties whose centre lies in a removed piece and that reach its layer
    set ties 0
    if {[llength $removed]} {
        set block [ord::get_db_block]
        set doomed {}
        foreach supply {VDD VSS} {
            foreach swire [[$block findNet $supply] getSWires] {
                foreach box [$swire getWires] {
                    if {![$box isVia] || [$box getWireShapeType] ne "DRCFILL"} {
                        continue
                    }
                    lassign [shape_levels $box] low high
                    if {$low != $level && $high != $level} {
                        continue
                    }
                    set x [expr {([$box xMin] + [$box xMax]) / 2}]
                    set y [expr {([$box yMin] + [$box yMax]) / 2}]
                    foreach rect $removed {
                        lassign $rect x0 y0 x1 y1
                        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                            lappend doomed $box
                            break
                        }
                    }
                }
            }
        }
        foreach box $doomed {
            odb::dbSBox_destroy $box
            incr ties
        }
    }
    if {[llength $removed]} {
        puts "fill: $layer removed [llength $removed] tied pieces and $ties ties within {$space} um of guarded nets"
    }
}

# First net shape in the bins that lies closer than its own limit to a fill
# shape, as {net gap}, or an empty list; limit is the largest of them
proc nearest_clock_gap {near bin limit reach level x0 y0 x1 y1} {
    for {set other [expr {$level - $reach}]} {$other <= $level + $reach} {incr other} {
        for {set ix [expr {($x0 - $limit) / $bin}]} {$ix <= ($x1 + $limit) / $bin} {incr ix} {
            for {set iy [expr {($y0 - $limit) / $bin}]} {$iy <= ($y1 + $limit) / $bin} {incr iy} {
                if {![dict exists $near "$other,$ix,$iy"]} {
                    continue
                }
                foreach rect [dict get $near "$other,$ix,$iy"] {
                    lassign $rect a0 b0 a1 b1 name own_limit
                    set gap [expr {max($a0 - $x1, $x0 - $a1, $b0 - $y1, $y0 - $b1)}]
                    if {$gap < $own_limit} {
                        return [list $name $gap]
                    }
                }
            }
        }
    }
    return {}
}

# Check that no fill lies closer than space to a list of nets, on the layers
# within reach levels of each of their shapes
# Every distance is the larger of the horizontal and vertical gaps, as the
# keep-outs are boxes.
proc check_fill_clear {nets space reach what {vias 1}} {
    global fill_bin_size
    set bin [ord::microns_to_dbu $fill_bin_size]
    set limit [expr {[ord::microns_to_dbu [largest_space $space]] - 1}]
    if {[llength $nets] == 0} {
        puts "fill: no net of $what to check"
        return
    }
    set near [net_shape_bins $nets $space $vias]
    # Fill shapes, as {level xmin ymin xmax ymax}
    set fills [lmap box [tied_fill_boxes] {
        list [[$box getTechLayer] getRoutingLevel] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    foreach fill [[ord::get_db_block] getFills] {
        set rect [$fill getRect]
        lappend fills [list [[$fill getTechLayer] getRoutingLevel] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    set reach_levels [expr {$reach eq "all" ? 10 : $reach}]
    set close 0
    set close_levels [dict create]
    set worst {}
    foreach fill $fills {
        set found [nearest_clock_gap $near $bin $limit $reach_levels {*}$fill]
        if {$found ne ""} {
            incr close
            dict incr close_levels [lindex $fill 0]
            if {[llength $worst] < 5} {
                lassign $fill level x0 y0
                lassign $found name gap
                lappend worst [format "%s at %.2f um (level %d fill at %.2f %.2f)" $name \
                    [ord::dbu_to_microns [expr {max($gap, 0)}]] $level [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0]]
            }
        }
    }
    if {$close > 0} {
        error "fill: $close fill shapes closer than {$space} um to $what (by level: $close_levels), first: [join $worst {; }]"
    }
    puts "fill: no fill closer than {$space} um to $what, [llength $nets] nets, [llength $fills] fill shapes checked, reach $reach"
}

# Tie fill to the supplies, one layer at a time from the bottom up
# Each guard is {nets space reach ?vias?}: the pieces of each layer that
# come closer than the space to those nets' wires, and to their vias unless
# vias is 0, on the levels within reach, are taken out again. The router's own avoidance gets the first guard's nets.
proc fill_tied {layers guards} {
    global fill_density fill_via_pitch fill_tied_shapes
    set bins {}
    foreach guard $guards {
        lassign $guard nets space reach vias
        if {[llength $nets] && [largest_space $space] > 0} {
            lappend bins [list [net_shape_bins $nets $space [expr {$vias ne "" ? $vias : 1}]] $space $reach]
        }
    }
    set names {}
    set avoid_space 0
    if {[llength $guards] && [llength [lindex $guards 0 1]] == 1} {
        lassign [lindex $guards 0] nets avoid_space
        set names [lmap net $nets {$net getName}]
    }
    foreach layer $layers {
        lassign [dict get $fill_tied_shapes $layer] spacing width length
        set density [fill_tied_layer $layer $fill_density $spacing $width $length $fill_via_pitch $names $avoid_space]
        puts [format "fill: %s tied fill, %.1f%% of the free area" $layer $density]
        foreach guard $bins {
            trim_tied_fill $layer {*}$guard
        }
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
