# Scan insertion

# Scan twins of the kit's flops
set scan_twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Replace every flop by its scan twin, with the scan enable on its port
proc swap_scan_flops {enable_port} {
    global scan_twins
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    set count 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $scan_twins $master]} {
            continue
        }
        set twin [$db findMaster [dict get $scan_twins $master]]
        set name [$inst getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                dict set pins [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $twin $name]
        dict for {pin net} $pins {
            [$scan_flop findITerm $pin] connect $net
        }
        [$scan_flop findITerm SCE] connect $enable
        incr count
    }
    puts "scan: $count flops replaced by their scan twins"

    # Wire the test enable of each clock gate that synthesis tied low
    set gates 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
            continue
        }
        set test_enable [$inst findITerm SCE]
        set net [$test_enable getNet]
        if {$net eq "NULL"} {
            continue
        }
        set tied 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_tielo"} {
                set tied 1
            }
        }
        if {$tied} {
            $test_enable disconnect
            $test_enable connect $enable
            incr gates
        }
    }
    puts "scan: $gates clock gates enabled by $enable_port"
    return $count
}

# Order flops along a U: east through the lower half, back west through the
# upper half, in columns that alternate up and down
# Each item is {flop x y}, and the list comes sorted by y.
proc scan_order {items column_width} {
    set half [expr {[llength $items] / 2}]
    set order {}
    foreach part [list [lrange $items 0 [expr {$half - 1}]] [lrange $items $half end]] way {east west} {
        set columns {}
        foreach item $part {
            dict lappend columns [expr {[lindex $item 1] / $column_width}] $item
        }
        set keys [lsort -integer [dict keys $columns]]
        if {$way eq "west"} {
            set keys [lreverse $keys]
        }
        set up 1
        foreach key $keys {
            set column [lsort -integer -index 2 [dict get $columns $key]]
            if {!$up} {
                set column [lreverse $column]
            }
            foreach item $column {
                lappend order [lindex $item 0]
            }
            set up [expr {!$up}]
        }
    }
    return $order
}

# Net on a flop's Q, made if the flop has none
proc scan_output_net {flop} {
    set q [$flop findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$flop getName]_scan_q]
        $q connect $net
    }
    return $net
}

# Stitch the scan flops of one clock into chains by location
# A chain never ends on a synchronizer's first stage: its scan output would
# then sample a metastable flop. The chain's last other flop is moved to its
# end instead.
proc stitch_scan_chains {clock chain_bits first_stage_pattern} {
    global scan_twins
    set block [ord::get_db_block]
    set scan_masters [dict values $scan_twins]
    set items {}
    foreach cell [all_registers -clock $clock -cells] {
        set flop [sta::sta_to_db_inst $cell]
        if {[[$flop getMaster] getName] ni $scan_masters} {
            continue
        }
        set box [$flop getBBox]
        lappend items [list $flop [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set items [lsort -integer -index 2 $items]

    set count [llength $chain_bits]
    set total [llength $items]
    if {$total < $count} {
        error "scan: $total flops on $clock for $count chains"
    }
    for {set chain 0} {$chain < $count} {incr chain} {
        set bit [lindex $chain_bits $chain]
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set order [scan_order [lrange $items $first $last] [ord::microns_to_dbu $::scan_column_width]]

        for {set last_flop [expr {[llength $order] - 1}]} {$last_flop >= 0} {incr last_flop -1} {
            if {![string match $first_stage_pattern [[lindex $order $last_flop] getName]]} {
                break
            }
        }
        if {$last_flop >= 0} {
            set order [concat [lreplace $order $last_flop $last_flop] [list [lindex $order $last_flop]]]
        }

        set source [[$block findBTerm "scan_in\[$bit\]"] getNet]
        foreach flop $order {
            set scd [$flop findITerm SCD]
            $scd disconnect
            $scd connect $source
            set source [scan_output_net $flop]
        }

        set port [$block findBTerm "scan_out\[$bit\]"]
        set old [$port getNet]
        $port disconnect
        $port connect $source
        if {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
            set driver [[lindex [$old getITerms] 0] getInst]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $old
        }
        puts "scan: chain $bit on $clock has [llength $order] flops"
    }
}
