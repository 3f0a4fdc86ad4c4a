# Floating fill drawn as grounded metal

# The extraction does not see floating fill. This copy of the filled stage
# draws each floating fill shape as a VSS wire instead, which the extraction
# counts as grounded metal, the most capacitance that the fill can add. It
# is written for the extraction alone and is never signed off.
set level $::env(FLOW_LEVEL)
set physical_only 1
source flow/$level/setup.tcl
read_def [file join $build_dir 7_fill.def]
set block [ord::get_db_block]
set ground [odb::dbSWire_create [$block findNet VSS] ROUTED]
set count 0
foreach fill [$block getFills] {
    set box [$fill getRect]
    odb::dbSBox_create $ground [$fill getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    odb::dbFill_destroy $fill
    incr count
}
puts "grounded: $count floating fill shapes drawn as VSS"
write_def [file join $build_dir 7_fill_grounded.def]
