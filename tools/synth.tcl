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

# Sources
# A hardened block is a cell of the libraries above, so its RTL is not read.
read_rtl -top $top {*}$::env(SYNTH_RTL)
link_design $top

# Constraints
read_sdc -read_dir [file dirname $::env(SYNTH_SDC)] -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Build
synthesize -stages [file join $report_folder synth_stages]
write_netlist $netlist

# Reports
report_cell_usage > [file join $report_folder synth_cells.rpt]
report_design_area > [file join $report_folder synth_area.rpt]
report_checks -path_count 20 > [file join $report_folder synth_timing.rpt]
report_wns > [file join $report_folder synth_wns.rpt]
