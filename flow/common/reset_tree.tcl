# Reset distribution

# Build a two-level buffer tree on each net that drives at least min_sinks
# reset pins. The loads are grouped in squares of leaf_size um, each group
# behind one buffer at its centre, and the leaf buffers in squares of
# branch_size um behind one more. Repair then buffers a net of a few loads
# where it would otherwise string buffers along thousands of them.
proc group_pins {pins size} {
    set groups [dict create]
    foreach pin $pins {
        lassign [$pin getAvgXY] found x y
        if {!$found} {
            set box [[$pin getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set key [expr {int($x / $size)}],[expr {int($y / $size)}]
        dict lappend groups $key [list $pin $x $y]
    }
    return $groups
}

proc buffer_groups {groups cell prefix} {
    set buffers {}
    dict for {key members} $groups {
        set sum_x 0.0
        set sum_y 0.0
        set loads {}
        foreach member $members {
            lassign $member pin x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            lappend loads [sta::db_to_sta_pin $pin]
        }
        set count [llength $members]
        set location [list [ord::dbu_to_microns [expr {round($sum_x / $count)}]] \
            [ord::dbu_to_microns [expr {round($sum_y / $count)}]]]
        set buffer [insert_buffer -buffer_cell $cell -load_pins $loads \
            -location $location -buffer_name $prefix -net_name ${prefix}_net]
        lappend buffers [get_full_name $buffer]
    }
    return $buffers
}

proc build_reset_trees {min_sinks leaf_size branch_size cell} {
    set block [ord::get_db_block]
    set leaf_dbu [ord::microns_to_dbu $leaf_size]
    set branch_dbu [ord::microns_to_dbu $branch_size]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        set resets 0
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
                if {[[$iterm getMTerm] getName] eq "RESET_B"} {
                    incr resets
                }
            }
        }
        if {$resets < $min_sinks} {
            continue
        }
        set name [$net getName]

        # Leaf buffers beside their loads
        set leaves [buffer_groups [group_pins $loads $leaf_dbu] $cell reset_leaf]

        # Branch buffers beside their leaves
        set leaf_pins {}
        foreach leaf $leaves {
            lappend leaf_pins [[[ord::get_db_block] findInst $leaf] findITerm A]
        }
        set branches [buffer_groups [group_pins $leaf_pins $branch_dbu] $cell reset_branch]
        puts "place: reset net $name with [llength $loads] loads behind [llength $leaves] leaf and [llength $branches] branch buffers"
    }
}
