# Parasitics and netlist of a routed stage

source flow/$::env(FLOW_LEVEL)/setup.tcl
set stage $::env(FLOW_STAGE)
read_db [file join $build_dir $stage.odb]

# Extract with the kit's rules and write the views that flat timing reads
extract_parasitics -ext_model_file [file join $kit_dir rcx_patterns.rules] -for_timing
write_spef [file join $build_dir $stage.spef]
write_verilog [file join $build_dir $stage.v]
puts "parasitics: wrote $build_dir/$stage.spef and $build_dir/$stage.v"
