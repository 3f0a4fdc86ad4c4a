# Hold cell share of a saved stage

source flow/$::env(FLOW_LEVEL)/setup.tcl
read_db [file join $build_dir $::env(FLOW_STAGE).odb]
if {[info exists ::env(FLOW_CASE)] && $::env(FLOW_CASE) ne ""} {
    puts "hold: case $::env(FLOW_CASE)"
    source $::env(FLOW_CASE)
}

# Cells that hold takes
# The hold repair adds buffers, named hold*, and also sizes buffers that
# stand in a path already, mostly the ports' own, into the kit's delay
# cells. Nothing else in the flow uses a delay cell, so each one counts in
# full, although a port would keep a buffer of its own without hold: the
# share is an upper bound on the area that hold takes.
set delay_cell_pattern {sg13g2_dlygate*}

# Sum the standard cells' area, fill and macros aside
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set delay_area 0.0
set delay_count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match "FILLER*" [$inst getName]]} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match "hold*" [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    } elseif {[string match $delay_cell_pattern [$master getName]]} {
        set delay_area [expr {$delay_area + $area}]
        incr delay_count
    }
}

# Hold the share under 2% of the cell area
set share [expr {100.0 * ($hold_area + $delay_area) / $cell_area}]
puts [format "hold: %d hold buffers (%.0f um2, %.2f%%) and %d delay cells in the place of other buffers (%.0f um2, %.2f%%)" \
    $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}] \
    $delay_count $delay_area [expr {100.0 * $delay_area / $cell_area}]]
puts [format "hold: %d cells, %.0f um2 of %.0f um2 of cells, %.2f%%" \
    [expr {$hold_count + $delay_count}] [expr {$hold_area + $delay_area}] $cell_area $share]
if {$share < 2.0} {
    puts "hold: pass"
    exit 0
}
puts "hold: FAIL, the limit is 2%"
exit 1
