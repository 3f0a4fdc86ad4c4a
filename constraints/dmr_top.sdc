# Top level constraints

# The mode files set sdc_mode. Read alone, this file is the flow's own mode:
# functional clocks with scan_en left free, so that the layout repairs the
# shift paths too.
if {![info exists sdc_mode]} {
    set sdc_mode flow
}

# Clocks
if {$sdc_mode eq "shift"} {
    create_clock -name core_clk -period 25.0 [get_ports core_clk]
    create_clock -name map_clk -period 25.0 [get_ports map_clk]
    create_clock -name ring_clk -period 25.0 [get_ports ring_clk]
} else {
    create_clock -name core_clk -period 6.45 [get_ports core_clk]
    create_clock -name map_clk -period 8.0 [get_ports map_clk]
    create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
}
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
# Timing views are written without drivers, because the driving cell on a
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

# Port groups
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set map_outside [at_mean_arrival map_clk]
set ring_outside [list -clock ring_clk]

set pix_inputs [get_ports {pix_in_*}]
set pix_outputs [get_ports {pix_out_* pix_underflow}]
set map_inputs [get_ports {map_tdata* map_tvalid map_tlast map_tuser}]
set map_outputs [get_ports map_tready]
set ring_inputs [get_ports {ring_in_*}]
set ring_outputs [get_ports {ring_out_*}]
set test_inputs [get_ports {scan_en test_mode}]

# Scan chains by clock: 0 to 15 pass through the partitions, 16 and 17 are
# the band's core chains, 18 the map chain and 19 the ring chain.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17]}]
set map_scan_inputs [get_ports {scan_in[18]}]
set map_scan_outputs [get_ports {scan_out[18]}]
set ring_scan_inputs [get_ports {scan_in[19]}]
set ring_scan_outputs [get_ports {scan_out[19]}]

if {$sdc_mode eq "shift"} {
    # Every port 10 ns from its clock's mean arrival
    set_input_delay {*}$core_outside -max 10.0 [concat $pix_inputs $core_scan_inputs $test_inputs]
    set_input_delay {*}$core_outside -min 0.0 [concat $pix_inputs $core_scan_inputs $test_inputs]
    set_output_delay {*}$core_outside -max 10.0 [concat $pix_outputs $core_scan_outputs]
    set_output_delay {*}$core_outside -min 0.0 [concat $pix_outputs $core_scan_outputs]
    set_input_delay {*}$map_outside -max 10.0 [concat $map_inputs $map_scan_inputs]
    set_input_delay {*}$map_outside -min 0.0 [concat $map_inputs $map_scan_inputs]
    set_output_delay {*}$map_outside -max 10.0 [concat $map_outputs $map_scan_outputs]
    set_output_delay {*}$map_outside -min 0.0 [concat $map_outputs $map_scan_outputs]
    set ring_shift [at_mean_arrival ring_clk]
    set_input_delay {*}$ring_shift -max 10.0 [concat $ring_inputs $ring_scan_inputs]
    set_input_delay {*}$ring_shift -min 0.0 [concat $ring_inputs $ring_scan_inputs]
    set_output_delay {*}$ring_shift -max 10.0 [concat $ring_outputs $ring_scan_outputs]
    set_output_delay {*}$ring_shift -min 0.0 [concat $ring_outputs $ring_scan_outputs]
} else {
    # West: pixel interface
    set_input_delay {*}$core_outside -max 4.2 $pix_inputs
    set_input_delay {*}$core_outside -min 0.0 $pix_inputs
    set_output_delay {*}$core_outside -max 4.2 $pix_outputs
    set_output_delay {*}$core_outside -min 0.0 $pix_outputs

    # North: map stream
    set_input_delay {*}$map_outside -max 3.6 $map_inputs
    set_input_delay {*}$map_outside -min 0.0 $map_inputs
    set_output_delay {*}$map_outside -max 3.6 $map_outputs
    set_output_delay {*}$map_outside -min 0.0 $map_outputs

    # South: configuration ring, at the pins
    set_input_delay {*}$ring_outside -max 20.0 $ring_inputs
    set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
    set_output_delay {*}$ring_outside -max 20.0 $ring_outputs
    set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

    # South: scan and test pins
    # Time the chains' pins at the shift mode's 40% share of each functional
    # period, so that closing the functional clocks also closes shift.
    # scan_en and test_mode count from the core clock, and the crossing
    # bounds below time them into the other two domains.
    set_input_delay {*}$core_outside -max 2.58 $core_scan_inputs
    set_input_delay {*}$core_outside -min 0.0 [concat $core_scan_inputs $test_inputs]

    if {$sdc_mode eq "func"} {
        set_input_delay {*}$core_outside -max 2.58 $test_inputs
    } else {
        # scan_en switches only between shift and capture, so it needs no
        # more than the 15 ns that shift leaves inside the block (25 ns less
        # its 10 ns budget). Give its tree across the die that bound, in
        # all three domains.
        set_input_delay {*}$core_outside -max 0.0 $test_inputs
        set_max_delay 15.0 -from $test_inputs
    }

    set_output_delay {*}$core_outside -max 2.58 $core_scan_outputs
    set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
    set_input_delay {*}$map_outside -max 3.2 $map_scan_inputs
    set_input_delay {*}$map_outside -min 0.0 $map_scan_inputs
    set_output_delay {*}$map_outside -max 3.2 $map_scan_outputs
    set_output_delay {*}$map_outside -min 0.0 $map_scan_outputs
    # The ring chain's pins count from the ring tree's mean arrival, as the
    # other scan pins do, not from the pin like the ring's data
    set ring_scan_outside [at_mean_arrival ring_clk]
    set_input_delay {*}$ring_scan_outside -max 20.0 $ring_scan_inputs
    set_input_delay {*}$ring_scan_outside -min 0.0 $ring_scan_inputs
    set_output_delay {*}$ring_scan_outside -max 20.0 $ring_scan_outputs
    set_output_delay {*}$ring_scan_outside -min 0.0 $ring_scan_outputs
}

# Resets
# Each reset pin is asserted asynchronously and released by a synchronizer
# in its own domain. Bound its assertion to every reset pin instead of
# giving it a port budget.
set reset_inputs [get_ports {core_rst_n map_rst_n ring_rst_n}]
set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0.0 -clock map_clk [get_ports map_rst_n]
set_input_delay 0.0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay 6.0 -ignore_clock_latency -from $reset_inputs
# The synchronizers set the release edge, so a reset pin has no hold relation
# to its clock.
set_false_path -hold -from $reset_inputs

# Clock crossings
# The three clocks are asynchronous, and map_clk and ring_clk never meet.
# Every crossing goes through a two-flop synchronizer, as Gray-coded FIFO
# pointers, a reset, or a request and acknowledge handshake whose data is
# held while the request crosses. The one other is the core's synchronized
# reset into the handshake's held access, which it clears together with the
# ring's reset and which nothing loads for two ring_clk edges after it
# releases. Bound each one to 6.0 ns, under the core period, so that a
# pointer moves by at most one code between captures.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks map_clk] -to [get_clocks core_clk]
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks map_clk]
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# A synchronizer's first stage has no hold relation to the launching clock.
set_false_path -hold -from [get_clocks map_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks map_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
