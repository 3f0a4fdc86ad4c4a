# Scan chain lengths of the ECO partition

set physical_only 1
source flow/dmr_plane/setup.tcl
read_db [file join $build_dir 7_fill.odb]
set block [ord::get_db_block]

# Follow a chain from its input to its output
# Between two flops a link may pass through the buffers and delay cells that
# hold repair put in, and through pairs of inverters, so each net is
# followed through them to the next scan input.
proc next_scan_input {net} {
    set todo [list $net]
    while {[llength $todo]} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match {scan_out*} [$bterm getName]]} {
                return [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                return [list flop $inst]
            }
            if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend todo [$output getNet]
                    }
                }
            }
        }
    }
    return {}
}

set lines {}
foreach chain {0 1 2 3} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set count 0
    while {1} {
        set next [next_scan_input $net]
        if {$next eq {}} {
            set loads [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]}]
            error "scan: chain $chain ends after $count flops at net [$net getName], pins $loads"
        }
        lassign $next kind item
        if {$kind eq "port"} {
            if {$item ne "scan_out\[$chain\]"} {
                error "scan: chain $chain reaches $item"
            }
            break
        }
        incr count
        set net [[$item findITerm Q] getNet]
    }
    lappend lines "check: chain $chain, $count flops on core_clk"
    puts [lindex $lines end]
}
set channel [open [file join $build_dir scan_chains.log] w]
puts $channel [join $lines "\n"]
close $channel
