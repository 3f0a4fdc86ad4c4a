# Synthesis script

# Inputs from make
set top $::env(SYNTH_TOP)
set netlist $::env(SYNTH_NETLIST)
set report_folder [file dirname $netlist]

# Libraries
# The standard cells come first, because the first file sets the units.
read_liberty $::env(SYNTH_CELL_LIB)
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
read_lef -tech $::env(SYNTH_TECH_LEF)
set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $::env(SYNTH_THREADS)

# Register handling
# Keep every register of the source, in its own polarity, so that the
# sign-off register check and the equivalence check can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gating
# Registers that share an enable of SYNTH_GATE_BITS bits or more get a
# clock gate in place of their multiplexers. Gating needs the reset ports
# named and the functional constraints: the flow's test-input exceptions
# reach every reset pin, and an enable behind an untimed clear keeps its
# multiplexer. The gates come with their test enable tied low, and the scan
# insertion wires it to the scan enable.
set gating [expr {$::env(SYNTH_GATE_BITS) ne ""}]
if {$gating} {
    unset_dont_use sg13g2_slgcp_1
    set_reset_inputs {*}$::env(SYNTH_RESETS)
    set sdc_mode func
}

# Sources
# A hardened block is a cell of the libraries above, so its RTL is not read.
read_rtl -top $top {*}$::env(SYNTH_RTL)
link_design $top

# Constraints
read_sdc -read_dir [file dirname $::env(SYNTH_SDC)] -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)
if {$gating} {
    set_clock_gating -min_bits $::env(SYNTH_GATE_BITS) -cells sg13g2_slgcp_1
}

# Build
synthesize -stages [file join $report_folder synth_stages]
write_netlist $netlist
if {$gating} {
    write_hints [file join $report_folder synth_hints]
}

# Reports
report_cell_usage > [file join $report_folder synth_cells.rpt]
report_design_area > [file join $report_folder synth_area.rpt]
report_checks -path_count 20 > [file join $report_folder synth_timing.rpt]
report_wns > [file join $report_folder synth_wns.rpt]
