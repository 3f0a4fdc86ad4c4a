# Registers at their pins

# Free stretches of the rows, as {y x0 x1 orient site taken}, built once
proc pin_register_rows {} {
    global pin_register_rows
    set pin_register_rows {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        lappend pin_register_rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] {}]
    }
}

# Put a register next to a pin at x y, in the nearest free place of a row
# within reach, and fix it there; 0 if there is none
proc place_at_pin {register x y reach} {
    global pin_register_rows
    set width [[$register getMaster] getWidth]
    set best {}
    set index 0
    foreach row $pin_register_rows {
        lassign $row row_y row_x0 row_x1 orient site taken
        set dy [expr {abs($row_y - $y)}]
        if {$dy > $reach || $row_x1 - $row_x0 < $width} {
            incr index
            continue
        }

        # Try the place under the pin, then the ends of the registers around it
        set wanted [expr {min(max($x - $width / 2, $row_x0), $row_x1 - $width)}]
        set places [list $wanted]
        foreach span $taken {
            lappend places [lindex $span 1] [expr {[lindex $span 0] - $width}]
        }
        foreach place $places {
            set place [expr {$row_x0 + (($place - $row_x0) / $site) * $site}]
            if {$place < $row_x0 || $place + $width > $row_x1} {
                continue
            }
            set free 1
            foreach span $taken {
                if {$place < [lindex $span 1] && $place + $width > [lindex $span 0]} {
                    set free 0
                    break
                }
            }
            set cost [expr {abs($place + $width / 2 - $x) + $dy}]
            if {$free && $cost <= $reach && ($best eq "" || $cost < [lindex $best 0])} {
                set best [list $cost $index $place $row_y $orient]
            }
        }
        incr index
    }
    if {$best eq ""} {
        return 0
    }
    lassign $best cost index place row_y orient
    $register setOrient $orient
    $register setLocation $place $row_y
    $register setPlacementStatus FIRM
    set row [lindex $pin_register_rows $index]
    lset pin_register_rows $index 5 [concat [lindex $row 5] [list [list $place [expr {$place + $width}]]]]
    return 1
}

# Flops on a net, with the pin that they use: D when reading it, Q when
# driving it
proc flops_on_net {net pin} {
    set flops {}
    if {$net eq "NULL"} {
        return $flops
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq $pin && [[$iterm getInst] findITerm SCD] ne "NULL"} {
            lappend flops [$iterm getInst]
        }
    }
    return $flops
}
