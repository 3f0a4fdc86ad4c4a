# Nets and cells of a clock tree

# The nets of a clock tree, from a clock pin of the level through the
# buffers, inverters and clock gates to the register and memory clock pins
proc clock_tree_nets {port} {
    global clock_tree_masters
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "clock: no net on the clock pin $port"
    }
    set nets {}
    set seen [dict create]
    set todo [list [$bterm getNet]]
    while {[llength $todo]} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![regexp $clock_tree_masters [[$inst getMaster] getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend todo [$output getNet]
                }
            }
        }
    }
    return $nets
}

# The cells that drive a list of nets
proc net_drivers {nets} {
    set cells {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend cells [$iterm getInst]
            }
        }
    }
    return $cells
}
