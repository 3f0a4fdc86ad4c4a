# Hold buffer share of a saved stage

source flow/$::env(FLOW_LEVEL)/setup.tcl
read_db [file join $build_dir $::env(FLOW_STAGE).odb]
if {[info exists ::env(FLOW_CASE)] && $::env(FLOW_CASE) ne ""} {
    puts "hold: case $::env(FLOW_CASE)"
    source $::env(FLOW_CASE)
}

# Sum the standard cells' area, fill and macros aside
set cell_area 0.0
set hold_area 0.0
set hold_count 0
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
    }
}

# Hold the share under 2% of the cell area
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold: %d hold buffers, %.0f um2 of %.0f um2 of cells, %.2f%%" $hold_count $hold_area $cell_area $share]
if {$share < 2.0} {
    puts "hold: pass"
    exit 0
}
puts "hold: FAIL, the limit is 2%"
exit 1
