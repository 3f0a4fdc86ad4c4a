# FIFO memories' write clock

# The two FIFO memories take the map stream's words on their write port (A),
# clocked by map_clk; no path leaves that port. Its data inputs hold for
# 0.98 ns after the clock at the slow corner and 0.40 ns at the fast one,
# while the registers that drive them switch 0.35 ns and 0.12 ns after
# theirs. Clocked from a leaf of the map tree, as a register is, each of the
# 64 data inputs needed about 0.48 ns of delay cells at the slow corner
# (113 hold cells in all). The write clock therefore comes from a buffer of
# its own on the clock pin's net, ahead of the tree, about 0.35 ns before
# the registers' mean arrival. Setup into the write port has more than 7 ns
# to spare in the map clock's 8 ns, so the early clock costs nothing there.
# The memory clock step leaves these pins where this step hangs them.
set write_clock_port map_clk
set write_clock_pins {A_CLK}
set write_clock_cell sg13g2_buf_16

set block [ord::get_db_block]
set root [[$block findBTerm $write_clock_port] getNet]

# The memories' write clock pins
set write_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $memory_cells} {
        continue
    }
    foreach pin $write_clock_pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "write clock: [$inst getName] has no connected $pin"
        }
        lappend write_pins $iterm
    }
}
if {[llength $write_pins] == 0} {
    error "write clock: no memory write clock pin found"
}

# One buffer beside the clock port drives them all
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $write_clock_cell] clock_write]
set write_net [odb::dbNet_create $block clock_write_net]
$write_net setSigType CLOCK
[$buffer findITerm A] connect $root
[$buffer findITerm X] connect $write_net
set port_box [[lindex [[$block findBTerm $write_clock_port] getBPins] 0] getBBox]
set core [$block getCoreArea]
set x [expr {min(max([$port_box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
set y [expr {min(max([$port_box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED

# Move the pins, and remove each leaf that drives nothing after
set memory_clock_kept {}
foreach iterm $write_pins {
    set leaf [$iterm getNet]
    $iterm disconnect
    $iterm connect $write_net
    lappend memory_clock_kept "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set drivers {}
    foreach other [$leaf getITerms] {
        if {[$other isOutputSignal]} {
            lappend drivers [$other getInst]
        }
    }
    if {[llength [$leaf getITerms]] == [llength $drivers] && [llength [$leaf getBTerms]] == 0} {
        foreach driver $drivers {
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $leaf
    }
}
detailed_placement
check_placement
puts "write clock: [llength $write_pins] memory write clock pins on $write_clock_cell clock_write, from the $write_clock_port pin"
