# Core clock H-tree

set block [ord::get_db_block]
set clock_port [$block findBTerm core_clk]
set port_net [$clock_port getNet]

# Make a trunk buffer and its output net, and place it at x y in um
proc trunk_buffer {name master x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Taps
# Each partition is tapped at its core_clk pin, found on the clock net. The
# band is tapped at the centre of its rows.
set plane_taps {}
set band_sinks {}
foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] in $blocks} {
        set box [$iterm getBBox]
        set letter [string index [$inst getName] end]
        dict set plane_taps $letter [list $iterm [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    } else {
        lappend band_sinks $iterm
    }
}
if {[dict size $plane_taps] != 4} {
    error "htree: found [dict size $plane_taps] partition taps on core_clk"
}
set band_x0 Inf
set band_y0 Inf
set band_x1 -Inf
set band_y1 -Inf
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[ord::dbu_to_microns [$box xMax]] > $plane_x || [ord::dbu_to_microns [$box yMax]] > $strip_y} {
        continue
    }
    set band_x0 [expr {min($band_x0, [ord::dbu_to_microns [$box xMin]])}]
    set band_y0 [expr {min($band_y0, [ord::dbu_to_microns [$box yMin]])}]
    set band_x1 [expr {max($band_x1, [ord::dbu_to_microns [$box xMax]])}]
    set band_y1 [expr {max($band_y1, [ord::dbu_to_microns [$box yMax]])}]
}
set band_tap_x [expr {($band_x0 + $band_x1) / 2}]
set band_tap_y [expr {($band_y0 + $band_y1) / 2}]
dict for {letter tap} $plane_taps {
    puts [format "htree: tap of plane %s at %.2f %.2f" $letter [lindex $tap 1] [lindex $tap 2]]
}
puts [format "htree: tap of the band at %.2f %.2f" $band_tap_x $band_tap_y]

# Trunk places
# The trunk buffers stand in the band's east rows at the channel, and the
# trunk runs up the channel between them on TopMetal1. The root is at
# mid-height between the W and B taps, each pair buffer midway between the
# taps of its pair, and each row buffer level with its tap.
set trunk_width [ord::dbu_to_microns [[[ord::get_db] findMaster $trunk_cell] getWidth]]
set trunk_x [expr {$band_x1 - $trunk_width}]
set tap_y {}
dict for {letter tap} $plane_taps {
    dict set tap_y $letter [lindex $tap 2]
}
set root_y [expr {([dict get $tap_y w] + [dict get $tap_y b]) / 2}]
set low_y [expr {([dict get $tap_y w] + [dict get $tap_y r]) / 2}]
set high_y [expr {([dict get $tap_y g] + [dict get $tap_y b]) / 2}]

# Entry and root
set entry [trunk_buffer clock_trunk_entry $trunk_cell $trunk_x $band_y0]
[$entry findITerm A] connect $port_net
set root [trunk_buffer clock_trunk_root $trunk_cell $trunk_x $root_y]
[$root findITerm A] connect [[$entry findITerm X] getNet]

# Pairs and rows
foreach pair {low high} y [list $low_y $high_y] letters {{w r} {g b}} {
    set pair_buffer [trunk_buffer clock_trunk_$pair $trunk_cell $trunk_x $y]
    [$pair_buffer findITerm A] connect [[$root findITerm X] getNet]
    foreach letter $letters {
        set row_buffer [trunk_buffer clock_leaf_$letter $trunk_cell $trunk_x [dict get $tap_y $letter]]
        [$row_buffer findITerm A] connect [[$pair_buffer findITerm X] getNet]
        set pin [lindex [dict get $plane_taps $letter] 0]
        $pin disconnect
        $pin connect [[$row_buffer findITerm X] getNet]
    }
}

# Band branch
# Three buffers from the root to the band's tap, which the tree builder then
# takes as its root for every core_clk sink of the top level. Their sizes
# are matched to the partition branches once that tree is built.
set band_first [trunk_buffer clock_band_first $trunk_cell $trunk_x $root_y]
[$band_first findITerm A] connect [[$root findITerm X] getNet]
set band_second [trunk_buffer clock_band_second $trunk_cell $band_tap_x $band_tap_y]
[$band_second findITerm A] connect [[$band_first findITerm X] getNet]
set band_tap [trunk_buffer clock_band_tap $trunk_cell $band_tap_x $band_tap_y]
[$band_tap findITerm A] connect [[$band_second findITerm X] getNet]

# Band delay
# Buffers below the band's tap make the band's own tree later, without
# moving the tap. A partition's port registers are clocked through about
# 1,300 um of its own tree from its central pin, so they see the clock later
# than the band's boundary registers that feed them. Without the delay the
# hold buffers at the partitions' inputs took 2.9% of the top level's cell
# area.
set band_root_net [[$band_tap findITerm X] getNet]
set stage 0
foreach cell $band_delay_cells {
    set delay [trunk_buffer clock_band_delay_$stage $cell $band_tap_x $band_tap_y]
    [$delay findITerm A] connect $band_root_net
    set band_root_net [[$delay findITerm X] getNet]
    incr stage
}
foreach iterm $band_sinks {
    $iterm disconnect
    $iterm connect $band_root_net
}
puts "htree: [llength $band_sinks] core_clk sinks of the top level moved below the band's tap, [llength $band_delay_cells] delay buffers"

# Legalize and hold the trunk
# The band branch stays free until it is sized.
detailed_placement
set trunk_buffers {}
foreach inst [$block getInsts] {
    if {[string match clock_trunk_* [$inst getName]] || [string match clock_leaf_* [$inst getName]]} {
        lappend trunk_buffers $inst
    }
}
foreach buffer $trunk_buffers {
    $buffer setPlacementStatus FIRM
    set_dont_touch [get_cells [$buffer getName]]
    set_dont_touch [get_nets [[[$buffer findITerm X] getNet] getName]]
}

# Hold the band delay
# Its last net is the root of the band's tree, which the tree builder and
# the memory clocks still change, so only the buffers are held.
foreach inst [$block getInsts] {
    if {[string match clock_band_delay_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
        set_dont_touch [get_cells [$inst getName]]
    }
}

source flow/dmr_top/trunk_layers.tcl

# Trees below the taps
set clock_nets [list [$band_root_net getName] [[[$block findBTerm map_clk] getNet] getName] [[[$block findBTerm ring_clk] getNet] getName]]
