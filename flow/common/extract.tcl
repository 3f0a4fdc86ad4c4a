# Parasitics by corner

set level $::env(FLOW_LEVEL)
set stage $::env(FLOW_STAGE)
set physical_only 1
source flow/$level/setup.tcl
read_def [file join $build_dir $stage.def]

# Extract once with the kit's rules
# Sign-off extracts the routed DEF in this way and scales the capacitance
# for each corner afterwards, so the flow does the same to read the same
# delays. The cut resistances are set as sign-off sets them.
set tech [ord::get_db_tech]
dict for {layer ohms} $cut_resistance {
    [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $kit_dir rcx_patterns.rules]
set nominal [file join $build_dir ${stage}_nominal.spef]
write_spef $nominal

# Write one file a corner
set channel [open $nominal r]
set text [read $channel]
close $channel
file delete $nominal
set unit_line "*C_UNIT 1 PF"
set at [string first $unit_line $text]
if {$at < 0} {
    error "extract: no line '$unit_line' in $nominal"
}
foreach {corner scale} $rc_scale {
    set spef [file join $build_dir ${stage}_$corner.spef]
    set channel [open $spef.new w]
    puts -nonewline $channel [string range $text 0 [expr {$at - 1}]]
    puts -nonewline $channel "*C_UNIT $scale PF"
    puts -nonewline $channel [string range $text [expr {$at + [string length $unit_line]}] end]
    close $channel
    file rename -force $spef.new $spef
    puts "extract: wrote $spef, capacitance times $scale"
}
