# Nets that the fill keeps clear of
# Tied fill at the kit's spacing adds most capacitance to long nets, and
# takes most slack where such a net is on a path with little to spare: in
# the fill timing of release 1.1 the top level's largest loss, 0.43 ns, was
# on a 1,300 um net from the band to a partition, and the losses above
# 0.1 ns were all on paths through nets longer than 300 um. After its
# repairs the ECO lists every signal net of fill_guard_length or more on the
# worst path to each endpoint whose setup slack is under fill_guard_slack,
# and the fill stage keeps fill_guard_space from them.

proc write_fill_guard_nets {file} {
    global fill_guard_slack fill_guard_length
    set block [ord::get_db_block]
    set guarded [dict create]
    set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $fill_guard_slack]
    foreach end $ends {
        set slack [$end slack]
        foreach pin [[$end path] pins] {
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} {
                continue
            }
            set name [get_full_name $net]
            set db_net [$block findNet $name]
            if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL" || [$db_net getWire] eq "NULL"
                || [dict exists $guarded $name]} {
                continue
            }
            set length [ord::dbu_to_microns [[$db_net getWire] getLength]]
            if {$length >= $fill_guard_length} {
                dict set guarded $name [list $length $slack]
            }
        }
    }
    set channel [open $file w]
    puts $channel "# Nets that the fill keeps clear of: net, routed length in um, worst setup slack in ns"
    dict for {name figures} $guarded {
        lassign $figures length slack
        puts $channel [format "%s %.1f %.3f" $name $length [expr {$slack * 1e9}]]
    }
    close $channel
    puts [format "eco: %d endpoints under %.2f ns of setup slack, %d nets of %.0f um or more on their paths kept clear of the fill" \
        [llength $ends] $fill_guard_slack [dict size $guarded] $fill_guard_length]
}

# The nets of a guard list, as database nets
proc read_fill_guard_nets {file} {
    set block [ord::get_db_block]
    set nets {}
    set channel [open $file r]
    foreach line [split [read $channel] "\n"] {
        if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
            continue
        }
        set name [lindex [split [string trim $line] " "] 0]
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "fill: guarded net $name is not in the layout"
        }
        lappend nets $net
    }
    close $channel
    return $nets
}
