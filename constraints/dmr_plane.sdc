# Plane partition constraints

# The mode files set sdc_mode. Read alone, this file is the flow's own mode:
# functional clocks with scan_en left free, so that the layout repairs the
# shift paths too.
if {![info exists sdc_mode]} {
    set sdc_mode flow
}

# Clock
if {$sdc_mode eq "shift"} {
    set period 25.0
} else {
    set period 6.45
}
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 0.19 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode pins
if {$sdc_mode eq "func"} {
    # Hold the test logic off, as the chip does in operation.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$sdc_mode eq "shift"} {
    # Select the scan path and the reset and clock gate bypasses, as the
    # tester does while shifting.
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
} else {
    # test_mode is static in both sign-off modes. Holding it at 0 keeps the
    # layout from repairing its paths through the reset bypass, which
    # neither mode times.
    set_case_analysis 0 [get_ports test_mode]
}

# Drivers and loads
# Timing views are written without drivers, because the driving cell on the
# clock port would be counted into every arc of the view.
if {![info exists ::sdc_no_drivers]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets
# Every data port is registered on both sides of the boundary, within about
# 100 um of its pin. At the slow corner the band's side of a crossing takes
# about 1.4 ns: 0.5 ns clock to output, 0.3 ns for 250 um of boundary wire
# and one buffer, and up to 0.6 ns of skew between the band's tree and this
# one. The outside is given 4.5 ns (70% of the period), which leaves the
# partition 6.45 - 4.5 - 0.19 = 1.76 ns for its own 100 um and the setup.
# On the early side an input changes no sooner than 0.1 ns after the edge
# (0.2 ns fast clock to output less the 0.1 ns tap spread), and an output
# must hold for 0.1 ns at the band's register. In shift every port gets
# 10 ns, as the top level's pins do.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set data_inputs [get_ports {px_in_* wr_* cfg_req cfg_write cfg_addr* cfg_wdata*}]
set data_outputs [get_ports {px_out_* cr_* cfg_rdata* cfg_ack st_underflow}]
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set test_inputs [get_ports {scan_en test_mode}]

if {$sdc_mode eq "shift"} {
    set_input_delay {*}$outside -max 10.0 [concat $data_inputs $scan_inputs $test_inputs]
    set_input_delay {*}$outside -min 0.1 [concat $data_inputs $scan_inputs $test_inputs]
    set_output_delay {*}$outside -max 10.0 [concat $data_outputs $scan_outputs]
    set_output_delay {*}$outside -min -0.1 [concat $data_outputs $scan_outputs]
} else {
    set_input_delay {*}$outside -max 4.5 $data_inputs
    set_input_delay {*}$outside -min 0.1 $data_inputs
    set_output_delay {*}$outside -max 4.5 $data_outputs
    set_output_delay {*}$outside -min -0.1 $data_outputs

    # Time the chains' pins at the shift mode's 40% share of the functional
    # period, so that closing this mode also closes shift.
    set_input_delay {*}$outside -max 2.58 $scan_inputs
    set_input_delay {*}$outside -min 0.1 [concat $scan_inputs $test_inputs]

    if {$sdc_mode eq "func"} {
        set_input_delay {*}$outside -max 2.58 $test_inputs
    } else {
        # scan_en switches only between shift and capture, so it needs no
        # more than the 15 ns that shift leaves inside the block (25 ns less
        # its 10 ns budget). Give its tree that bound.
        set_input_delay {*}$outside -max 0.1 $test_inputs
        set_max_delay 15.0 -from $test_inputs
    }

    set_output_delay {*}$outside -max 2.58 $scan_outputs
    set_output_delay {*}$outside -min -0.1 $scan_outputs
}

# Reset
# rst_n is buffered straight through from the top level's pin, not
# registered, and is released by the synchronizer inside the partition. Bound
# its assertion to every reset pin instead of giving it a port budget.
set_input_delay 0.0 -clock core_clk [get_ports rst_n]
set_max_delay 6.0 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer, not the pin, sets the release edge, so there is no hold
# relation to the clock at the pin.
set_false_path -hold -from [get_ports rst_n]
