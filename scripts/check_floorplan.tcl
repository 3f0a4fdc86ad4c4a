# Floorplan and scan check

# Run it from the project's root with FLOW_LEVEL and FLOW_DEF set, as make
# floorplan-check does. FLOW_CASE may name a script that breaks the design
# after it is read, to show the check failing.
set level $::env(FLOW_LEVEL)
source flow/$level/setup.tcl
read_def $::env(FLOW_DEF)
read_sdc $sdc_file
if {[info exists ::env(FLOW_CASE)] && $::env(FLOW_CASE) ne ""} {
    puts "check: case $::env(FLOW_CASE)"
    source $::env(FLOW_CASE)
}

set block [ord::get_db_block]
set failures 0
set open_items 0

# Read the known misses, listed as floorplan_LEVEL_ITEM in signoff/pending
set pending [dict create]
if {[file exists signoff/pending]} {
    set stream [open signoff/pending]
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^\s*(floorplan_\S+)\s+(.*)$} $line -> key reason]} {
            dict set pending $key $reason
        }
    }
    close $stream
}

# Report one item
proc verdict {item passed detail} {
    global failures open_items pending level
    set key floorplan_${level}_$item
    if {$passed} {
        puts "PASS $item: $detail"
        if {[dict exists $pending $key]} {
            puts "FAIL $item: $key is listed in signoff/pending but the item passes"
            incr failures
        }
    } elseif {[dict exists $pending $key]} {
        puts "OPEN $item: $detail (pending: [dict get $pending $key])"
        incr open_items
    } else {
        puts "FAIL $item: $detail"
        incr failures
    }
}

# Targets
set utilization_low 0.61
set utilization_high 0.63
set target_halo 10.0
set chain_count 4
set limits_file signoff/$level.limits.toml

# Die, cells and macros
set die [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]
set cells {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] eq "CORE"} {
        lappend cells $inst
    }
}

# Overlap of two boxes {x0 y0 x1 y1}, or nothing
proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set x0 [expr {max($ax0, $bx0)}]
    set y0 [expr {max($ay0, $by0)}]
    set x1 [expr {min($ax1, $bx1)}]
    set y1 [expr {min($ay1, $by1)}]
    if {$x0 >= $x1 || $y0 >= $y1} {
        return {}
    }
    return [list $x0 $y0 $x1 $y1]
}

# Area covered by a list of boxes, overlaps counted once
proc covered_area {boxes} {
    set xs {}
    set ys {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        lappend xs $x0 $x1
        lappend ys $y0 $y1
    }
    set xs [lsort -real -unique $xs]
    set ys [lsort -real -unique $ys]
    set area 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set x [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set y [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                    set area [expr {$area + ([lindex $xs $i+1] - [lindex $xs $i]) * ([lindex $ys $j+1] - [lindex $ys $j])}]
                    break
                }
            }
        }
    }
    return $area
}

proc microns {box} {
    lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $edge}
}

# Regions
# A partition is one region. At the top level the band runs the full height
# west of the partitions, up to the east end of its rows, and the strip lies
# north of the partitions, from their west edge to the core's east edge. Both
# are read from where the partitions and the rows are placed. The channel
# between the band's rows and the partitions is part of neither.
set core [microns [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set planes [lmap macro $macros {
    if {[[$macro getMaster] getName] ni $blocks} continue
    microns [$macro getBBox]
}]
if {[llength $planes] == 0} {
    set regions [list partition $core]
} else {
    set planes_west [tcl::mathfunc::min {*}[lmap box $planes {lindex $box 0}]]
    set planes_north [tcl::mathfunc::max {*}[lmap box $planes {lindex $box 3}]]
    set band_east $core_x0
    foreach row [$block getRows] {
        lassign [microns [$row getBBox]] x0 y0 x1 y1
        if {$y1 <= $planes_north && $x0 < $planes_west} {
            set band_east [expr {max($band_east, min($x1, $planes_west))}]
        }
    }
    set regions [list \
        band [list $core_x0 $core_y0 $band_east $core_y1] \
        strip [list $planes_west $planes_north $core_x1 $core_y1]]
}

# Keep-outs: each macro with its halo, within the core
set blocked {}
foreach macro $macros {
    lassign [microns [$macro getBBox]] x0 y0 x1 y1
    set box [overlap $core [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]]
    if {$box ne ""} {
        lappend blocked $box
    }
}

# Standard-cell area of each region, by the cells' centres
set cell_area [dict create]
foreach {name box} $regions {
    dict set cell_area $name 0.0
}
foreach cell $cells {
    lassign [microns [$cell getBBox]] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    foreach {name box} $regions {
        lassign $box rx0 ry0 rx1 ry1
        if {$x >= $rx0 && $x < $rx1 && $y >= $ry0 && $y < $ry1} {
            dict set cell_area $name [expr {[dict get $cell_area $name] + ($x1 - $x0) * ($y1 - $y0)}]
            break
        }
    }
}

# Utilization
# Standard-cell area over the region's core area less the macros and their
# halos
foreach {name box} $regions {
    lassign $box x0 y0 x1 y1
    set inside [lmap keep_out $blocked {
        set part [overlap $box $keep_out]
        if {$part eq ""} continue
        set part
    }]
    set free [expr {($x1 - $x0) * ($y1 - $y0) - [covered_area $inside]}]
    set area [dict get $cell_area $name]
    set detail [format "%.0f um2 of cells in %.0f um2 free of %.0f x %.0f um" $area $free [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    if {$free <= 0} {
        verdict utilization-$name 0 "no free area, $detail"
        continue
    }
    set utilization [expr {$area / $free}]
    verdict utilization-$name [expr {$utilization >= $utilization_low && $utilization <= $utilization_high}] \
        [format "%.1f%%, limits %.0f%% to %.0f%%, %s" [expr {100 * $utilization}] \
            [expr {100 * $utilization_low}] [expr {100 * $utilization_high}] $detail]
}

# Keep-outs
# No cell lies within the halo of a macro, and no row runs through one.
set halo [ord::microns_to_dbu $target_halo]
set intruders {}
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach cell $cells {
        set cbox [$cell getBBox]
        if {[$cbox xMax] > $x0 && [$cbox xMin] < $x1 && [$cbox yMax] > $y0 && [$cbox yMin] < $y1} {
            lappend intruders "[$cell getName] by [$macro getName]"
        }
    }
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox xMax] > $x0 && [$rbox xMin] < $x1 && [$rbox yMax] > $y0 && [$rbox yMin] < $y1} {
            lappend intruders "row [$row getName] by [$macro getName]"
        }
    }
}
verdict keep-outs [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells or rows within $target_halo um of [llength $macros] macros [lrange $intruders 0 4]"

# Edge of a pin: west, east, south, north or inside
proc pin_edge {bterm} {
    global die_x0 die_y0 die_x1 die_y1
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box xMin] <= $die_x0} {
        return west
    } elseif {[$box xMax] >= $die_x1} {
        return east
    } elseif {[$box yMin] <= $die_y0} {
        return south
    } elseif {[$box yMax] >= $die_y1} {
        return north
    }
    return inside
}

# Planned side of a port
proc planned_edge {level name} {
    if {$level eq "dmr_plane"} {
        if {$name eq "core_clk"} {
            return inside
        }
        return west
    }
    if {[string match pix_* $name]} {
        return west
    } elseif {[string match map_* $name]} {
        return north
    }
    return south
}

# Pin sides
set misplaced {}
set count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr count
    set name [$bterm getName]
    if {[llength [$bterm getBPins]] == 0} {
        lappend misplaced "$name unplaced"
        continue
    }
    set edge [pin_edge $bterm]
    set planned [planned_edge $level $name]
    if {$edge ne $planned} {
        lappend misplaced "$name on $edge, planned $planned"
    }
}
verdict pin-sides [expr {[llength $misplaced] == 0}] "[expr {$count - [llength $misplaced]}] of $count ports on their planned edge [lrange $misplaced 0 4]"

# Clock pin of the partition
# It sits at the centre on Metal5, under the gap in the TopMetal1 straps.
if {$level eq "dmr_plane"} {
    set clock_pin [lindex [[$block findBTerm core_clk] getBPins] 0]
    set box [$clock_pin getBBox]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set layer [[lindex [$clock_pin getBoxes] 0] getTechLayer]
    set off [expr {max(abs($centre_x - ($die_x0 + $die_x1) / 2), abs($centre_y - ($die_y0 + $die_y1) / 2))}]
    set covered 0
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getName] eq "TopMetal1"
                    && [$wire xMax] > [$box xMin] && [$wire xMin] < [$box xMax]} {
                    set covered 1
                }
            }
        }
    }
    verdict clock-pin [expr {[$layer getName] eq $clock_pin_layer && $off <= [ord::microns_to_dbu 1.0] && !$covered}] \
        "core_clk on [$layer getName], [ord::dbu_to_microns $off] um from the centre, TopMetal1 strap above: $covered"
}

# Pixel pins by plane
# At the top level each plane's pixel pins lie within its partition's height.
if {$level eq "dmr_top"} {
    set strays {}
    set plane_boxes {}
    foreach macro $macros {
        if {[[$macro getMaster] getName] eq "dmr_plane"} {
            dict set plane_boxes [string index [$macro getName] end] [$macro getBBox]
        }
    }
    foreach letter {w r g b} index {0 1 2 3} {
        if {![dict exists $plane_boxes $letter]} {
            lappend strays "no partition for plane $letter"
            continue
        }
        set pbox [dict get $plane_boxes $letter]
        for {set pixel 0} {$pixel < 4} {incr pixel} {
            set names {}
            for {set bit 0} {$bit < 10} {incr bit} {
                lappend names "pix_in_data\[[expr {40 * $pixel + 10 * $index + $bit}]\]"
            }
            for {set bit 0} {$bit < 12} {incr bit} {
                lappend names "pix_out_data\[[expr {48 * $pixel + 12 * $index + $bit}]\]"
            }
            foreach name $names {
                set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
                if {[$box yMin] < [$pbox yMin] || [$box yMax] > [$pbox yMax]} {
                    lappend strays "$name outside plane $letter"
                }
            }
        }
    }
    verdict pixel-pins [expr {[llength $strays] == 0}] "[llength $strays] pixel pins away from their plane [lrange $strays 0 4]"
}

# Boundary registers
# Every registered data port has its register within 100 um of the pin: at
# the partition its own ports, at the top level the pixel pins and both ends
# of every partition pin.
proc pin_centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The register that a net reaches through repeaters, forward to a D pin or
# back to a Q pin, or nothing
proc boundary_register {net way} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set next NULL
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set io [[$iterm getMTerm] getIoType]
            if {$way eq "forward" && $pin eq "D"} {
                return $inst
            }
            if {$way eq "back" && $io eq "OUTPUT"} {
                if {$pin eq "Q"} {
                    return $inst
                }
                set master [[$inst getMaster] getName]
                if {[string match {sg13g2_buf_*} $master]} {
                    set next [[$inst findITerm A] getNet]
                }
            }
            if {$way eq "forward" && $io eq "INPUT" && $pin eq "A" && [string match {sg13g2_buf_*} [[$inst getMaster] getName]]} {
                set next [[$inst findITerm X] getNet]
            }
        }
        set net $next
    }
    return ""
}

set reach [ord::microns_to_dbu 100.0]
set far {}
set measured 0
set ends {}
if {$level eq "dmr_plane"} {
    foreach bterm [$block getBTerms] {
        if {[regexp {^(px_|wr_|cr_|cfg_|st_)} [$bterm getName]]} {
            set way [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "back"}]
            lappend ends [list [$bterm getName] [pin_centre [[lindex [$bterm getBPins] 0] getBBox]] [$bterm getNet] $way]
        }
    }
} else {
    foreach bterm [$block getBTerms] {
        if {[string match pix_* [$bterm getName]]} {
            set way [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "back"}]
            lappend ends [list [$bterm getName] [pin_centre [[lindex [$bterm getBPins] 0] getBBox]] [$bterm getNet] $way]
        }
    }
    foreach macro $macros {
        if {[[$macro getMaster] getName] ne "dmr_plane"} {
            continue
        }
        foreach iterm [$macro getITerms] {
            set name [[$iterm getMTerm] getName]
            if {![regexp {^(px_|wr_|cr_|cfg_|st_)} $name] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set way [expr {[[$iterm getMTerm] getIoType] eq "INPUT" ? "back" : "forward"}]
            lappend ends [list "[$macro getName]/$name" [pin_centre [$iterm getBBox]] [$iterm getNet] $way]
        }
    }
}
set worst 0
foreach end $ends {
    lassign $end name place net way
    set register [boundary_register $net $way]
    if {$register eq ""} {
        continue
    }
    incr measured
    lassign $place px py
    lassign [pin_centre [$register getBBox]] rx ry
    set distance [expr {abs($px - $rx) + abs($py - $ry)}]
    set worst [expr {max($worst, $distance)}]
    if {$distance > $reach} {
        lappend far "$name [format %.0f [ord::dbu_to_microns $distance]] um"
    }
}
verdict boundary-registers [expr {$measured > 0 && [llength $far] == 0}] \
    "[llength $far] of $measured registered pins farther than 100 um, worst [format %.0f [ord::dbu_to_microns $worst]] um [lrange $far 0 4]"

# Macro orientation
# Plane banks: R0 in the north half, MX in the south half. Top: FIFO
# memories MX, partitions R0.
set wrong {}
foreach macro $macros {
    set master [[$macro getMaster] getName]
    set orient [$macro getOrient]
    set box [$macro getBBox]
    if {$master eq "dmr_plane"} {
        set planned R0
    } elseif {$level eq "dmr_top"} {
        set planned MX
    } elseif {([$box yMin] + [$box yMax]) / 2 > ($die_y0 + $die_y1) / 2} {
        set planned R0
    } else {
        set planned MX
    }
    if {$orient ne $planned} {
        lappend wrong "[$macro getName] $orient, planned $planned"
    }
}
verdict macro-orientation [expr {[llength $macros] > 0 && [llength $wrong] == 0}] \
    "[expr {[llength $macros] - [llength $wrong]}] of [llength $macros] macros as planned [lrange $wrong 0 4]"

# Routing layers
# The flow's top signal layer must not pass the specification's.
set channel [open $limits_file r]
set limits [read $channel]
close $channel
if {[regexp {\[routing\][^\[]*top_layer\s*=\s*"([^"]+)"} $limits -> limit_layer]} {
    set tech [ord::get_db_tech]
    set flow_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
    set limit_level [[$tech findLayer $limit_layer] getRoutingLevel]
    verdict routing-layers [expr {$flow_level <= $limit_level}] "signals up to $max_routing_layer, limit $limit_layer"
} else {
    verdict routing-layers 0 "no top_layer in $limits_file"
}

# Scan chains
# Follow each chain from its scan_in pin through the scan flops to scan_out,
# and check that every scan flop is on a chain, that a chain keeps to one
# clock, and that no chain ends on a synchronizer's first stage.
set scan_flops {}
foreach cell $cells {
    if {[[$cell getMaster] findMTerm SCD] ne "NULL"} {
        dict set scan_flops [$cell getName] 0
    }
}
set flop_clock {}
foreach clock [all_clocks] {
    foreach register [all_registers -clock $clock -cells] {
        dict set flop_clock [[sta::sta_to_db_inst $register] getName] [get_name $clock]
    }
}
# Output of a buffer or inverter on its input pin, or nothing
proc repeater_output {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] ne "A"} {
        return NULL
    }
    if {[string match {sg13g2_buf_*} $master]} {
        return [[$inst findITerm X] getNet]
    }
    if {[string match {sg13g2_inv_*} $master]} {
        return [[$inst findITerm Y] getNet]
    }
    return NULL
}

# The next scan flop on a net, and the net it was reached on, through the
# buffers and inverters that repair may have put into the chain
proc chain_step {net} {
    set nets [list $net]
    for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
        set buffered {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    return [list [$iterm getInst] $net]
                }
                set output [repeater_output $iterm]
                if {$output ne "NULL"} {
                    lappend buffered $output
                }
            }
        }
        set nets $buffered
    }
    return {"" NULL}
}

set problems {}
set chains 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
        continue
    }
    set net [$bterm getNet]
    set length 0
    set clocks {}
    set last ""
    while {$net ne "NULL"} {
        lassign [chain_step $net] next net
        if {$next eq ""} {
            break
        }
        incr length
        set name [$next getName]
        dict set scan_flops $name 1
        if {[dict exists $flop_clock $name]} {
            dict set clocks [dict get $flop_clock $name] 1
        }
        set last $name
        set net [[$next findITerm Q] getNet]
        if {$length > [dict size $scan_flops]} {
            lappend problems "chain $bit loops"
            break
        }
    }
    if {$length == 0} {
        continue
    }
    incr chains
    set ends_at_port 0
    set nets [list [[$block findInst $last] findITerm Q]]
    set nets [list [[lindex $nets 0] getNet]]
    for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
        set buffered {}
        foreach out_net $nets {
            if {$out_net eq "NULL"} {
                continue
            }
            foreach out [$out_net getBTerms] {
                if {[$out getName] eq "scan_out\[$bit\]"} {
                    set ends_at_port 1
                }
            }
            foreach iterm [$out_net getITerms] {
                set output [repeater_output $iterm]
                if {$output ne "NULL"} {
                    lappend buffered $output
                }
            }
        }
        set nets $buffered
    }
    if {!$ends_at_port} {
        lappend problems "chain $bit does not reach scan_out\[$bit\]"
    }
    if {[dict size $clocks] > 1} {
        lappend problems "chain $bit mixes [dict keys $clocks]"
    }
    if {[string match $scan_first_stage_pattern $last]} {
        lappend problems "chain $bit ends on $last"
    }
    puts "check: chain $bit, $length flops on [dict keys $clocks]"
}
set loose [llength [lsearch -all [dict values $scan_flops] 0]]
if {$loose > 0} {
    lappend problems "$loose scan flops on no chain"
}
if {$chains != $chain_count} {
    lappend problems "$chains chains, planned $chain_count"
}
verdict scan-chains [expr {[llength $problems] == 0}] "$chains chains over [dict size $scan_flops] scan flops [lrange $problems 0 4]"

# Verdict
if {$failures} {
    puts "check: $failures items failed"
    exit 1
}
if {$open_items} {
    puts "check: all items passed or listed as pending ($open_items open)"
} else {
    puts "check: all items passed"
}
exit 0
