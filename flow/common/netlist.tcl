# Netlist of a saved stage

source flow/$::env(FLOW_LEVEL)/setup.tcl
read_db [file join $build_dir $::env(FLOW_STAGE).odb]

# Write the cells only, without supply pins, for simulation
write_verilog [file join $build_dir $::env(FLOW_STAGE).v]
puts "netlist: wrote $build_dir/$::env(FLOW_STAGE).v"
