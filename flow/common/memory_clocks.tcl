# Memory clock advance

# Rise arrival of a clock at a pin at the slow corner, midway between early
# and late, as {clock time}; empty if no clock rises there
proc clock_rise_arrival {pin_name} {
    with_output_to_variable text {report_arrival -scene slow -digits 4 [get_pins $pin_name]}
    if {[regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} {
        return [list $clock [expr {($early + $late) / 2}]]
    }
    return {}
}

# The buffer that drives a net, or nothing
proc net_buffer {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm A] ne "NULL"} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Move each memory clock pin up its branch
# A memory's clock pin is a leaf like any register's, so its read data
# leaves as late as the registers launch. Hang it instead on the first net
# up its branch that arrives about the advance before the mean of the
# registers and still drives fewer than 8 pins. Where that net is full, a
# buffer of its own is hung one level further up. Nets behind an odd number
# of inverters carry the clock inverted and are passed over. The hold that
# this costs at the memory's inputs is repaired with the rest.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set buffer_delay 0.15
set means {}
set moved 0
set buffered 0
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $memory_cells} {
        lappend memories $inst
    }
}
foreach inst $memories {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
        lassign [clock_rise_arrival $pin_name] clock arrival
        if {$clock eq ""} {
            continue
        }
        # A level may have clocked a pin itself, where it stays
        if {[info exists memory_clock_kept] && $pin_name in $memory_clock_kept} {
            puts [format "memory clocks: %s kept by the level at %.3f ns" $pin_name $arrival]
            continue
        }
        if {![dict exists $means $clock]} {
            dict set means $clock [mean_clock_arrival $clock slow]
        }
        set wanted [expr {[dict get $means $clock] - $memory_clock_advance}]

        # Climb the branch to the first net at or before the wanted arrival
        set net [$iterm getNet]
        set target ""
        set way ""
        while {[set buffer [net_buffer $net]] ne ""} {
            set net [[$buffer findITerm A] getNet]
            lassign [clock_rise_arrival "[$buffer getName]/A"] up_clock up_arrival
            if {$up_arrival eq ""} {
                continue
            }
            set room [expr {[llength [$net getITerms]] <= 8}]
            if {$way eq "" && $up_arrival <= $wanted + 0.05} {
                if {$room} {
                    set target $net
                    set way direct
                    break
                }
                set way buffer
            }
            if {$way eq "buffer" && $up_arrival <= $wanted - $buffer_delay + 0.05 && $room} {
                set target $net
                break
            }
        }
        if {$target eq ""} {
            puts [format "memory clocks: %s stays at %.3f ns, mean %.3f" $pin_name $arrival [dict get $means $clock]]
            continue
        }

        set leaf [$iterm getNet]
        $iterm disconnect
        if {$way eq "direct"} {
            $iterm connect $target
        } else {
            set name "[$inst getName]_[[$iterm getMTerm] getName]_advance"
            set advance_buffer [odb::dbInst_create $block $buffer_master $name]
            set advance_net [odb::dbNet_create $block ${name}_net]
            $advance_net setSigType CLOCK
            [$advance_buffer findITerm A] connect $target
            [$advance_buffer findITerm X] connect $advance_net
            $iterm connect $advance_net
            set box [$iterm getBBox]
            $advance_buffer setLocation [$box xMin] [$box yMin]
            $advance_buffer setPlacementStatus PLACED
            incr buffered
        }
        incr moved
        puts [format "memory clocks: %s moved up its branch (%s), from %.3f ns, mean %.3f" $pin_name $way $arrival [dict get $means $clock]]

        # Remove the leaf buffer if the memory was its only load
        set buffer [net_buffer $leaf]
        if {$buffer ne "" && [llength [$leaf getITerms]] == 1} {
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $leaf
        }
    }
}
detailed_placement
puts "memory clocks: $moved memory clock pins moved up their branch, $buffered of them with a buffer"
