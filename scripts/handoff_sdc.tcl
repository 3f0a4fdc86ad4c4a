# Plain SDC for the hand-off

set level $::env(FLOW_LEVEL)
lassign [split $::env(FLOW_VIEW) _] mode corner
set output $::env(FLOW_SDC)
set ::clock_tree_built 1
source flow/$level/setup.tcl

# Read the final database and the corner's parasitics
read_db [file join $build_dir 7_fill.odb]
read_spef [file join $build_dir 7_fill_$corner.spef]

# Constrain the mode as sign-off does, with the mean-arrival references
set constraints constraints/$design.$mode.sdc
read_sdc $constraints

# Record the slack that the hand-off must reproduce
set setup [worst_slack -max]
set hold [worst_slack -min]
with_output_to_variable unconstrained {check_setup -verbose}
set channel [open [file join $build_dir handoff_${mode}_$corner.slack] w]
puts $channel [format "setup %.4f" $setup]
puts $channel [format "hold %.4f" $hold]
close $channel
report_checks -path_delay max -format full_clock_expanded -digits 4
report_checks -path_delay min -format full_clock_expanded -digits 4
puts [format "handoff: %s %s %s setup %.4f ns, hold %.4f ns" $design $mode $corner $setup $hold]
if {[string trim $unconstrained] ne ""} {
    puts "handoff: check_setup reports\n$unconstrained"
}

# Write the constraints as the tool holds them
set written [file join $build_dir handoff_${mode}_$corner.written.sdc]
write_sdc -digits 4 $written
set channel [open $written r]
set lines [split [read $channel] \n]
close $channel

# Measure a reference register's early and late clock arrival
proc clock_arrival {pin_name} {
    set pin [get_pins $pin_name]
    with_output_to_variable text {report_arrival -digits 6 $pin}
    if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        error "handoff: no rising clock arrival at $pin_name"
    }
    return [list $clock $early $late]
}

# Take the clock reconvergence credit of a port's worst path
# The flow's timer treats an output's reference register like a capturing
# register, and credits the tree that it shares with the launching one.
proc reconvergence_credit {port_name side} {
    with_output_to_variable text {report_checks -to [get_ports $port_name] -path_delay $side -format full_clock -digits 6}
    if {[regexp {([-0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} $text -> credit]} {
        return [expr {abs($credit)}]
    }
    return 0.0
}

# Replace each reference by the number it stands for
# An input arrives its budget after the reference's late (max) or early
# (min) clock arrival. An output is required its budget before the early
# arrival for setup and the late one for hold, as the flow times it, and
# keeps the credit above. A line without -min or -max holds for both, so it
# is split in two.
proc plain_delay {line arrival} {
    global credits
    lassign $arrival clock early late
    regexp {^(set_input_delay|set_output_delay) ([-0-9.]+) (.*)$} $line -> command value rest
    regsub { -reference_pin \[get_pins \{[^\}]+\}\]} $rest {} rest
    set both [expr {![string match "* -min *" " $rest "] && ![string match "* -max *" " $rest "]}]
    set written {}
    foreach side {min max} {
        if {!$both && ![string match "* -$side *" " $rest "]} {
            continue
        }
        if {$command eq "set_input_delay"} {
            set delay [expr {$value + ($side eq "max" ? $late : $early)}]
        } else {
            regexp {\[get_ports \{([^\}]+)\}\]$} $rest -> port_name
            set credit [reconvergence_credit $port_name $side]
            lappend credits $credit
            if {$side eq "max"} {
                set delay [expr {$value - $early - $credit}]
            } else {
                set delay [expr {$value - $late + $credit}]
            }
        }
        set words [expr {$both ? "-$side $rest" : $rest}]
        lappend written [format "%s %.4f %s" $command $delay $words]
    }
    return $written
}

# Keep every other line as the tool wrote it, without its header
set arrivals {}
set credits {}
set plain {}
foreach line $lines {
    if {[regexp {^#} $line]} {
        continue
    }
    if {![regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin_name]} {
        lappend plain $line
        continue
    }
    if {![dict exists $arrivals $pin_name]} {
        dict set arrivals $pin_name [clock_arrival $pin_name]
    }
    lappend plain {*}[plain_delay $line [dict get $arrivals $pin_name]]
}

# Write the plain SDC with the origin of every number
set channel [open $output.new w]
puts $channel "# Written by scripts/handoff_sdc.tcl from $constraints"
puts $channel "# Clock arrivals of $design in [file tail $build_dir]/7_fill.odb with 7_fill_$corner.spef, $corner corner:"
dict for {pin_name arrival} $arrivals {
    lassign $arrival clock early late
    # Count the registers as the sign-off helper does in this tool
    set registers [lindex [::clock_arrival::sinks $clock] 1]
    set mean [::clock_arrival::mean $registers]
    puts $channel [format "# %s mean %.4f ns over %d registers; budgets count from %s, %.4f ns early, %.4f ns late" \
        $clock $mean [dict size $registers] $pin_name $early $late]
}
puts $channel "# Inputs arrive their budget after the late (max) or early (min) arrival. Outputs are required"
puts $channel "# their budget before the early arrival for setup and the late one for hold."
if {[llength $credits]} {
    set credits [lsort -real $credits]
    puts $channel [format "# Each output keeps the flow's clock reconvergence credit of its path, %.4f to %.4f ns." \
        [lindex $credits 0] [lindex $credits end]]
}
puts $channel [join $plain \n]
close $channel
file rename -force $output.new $output
puts "handoff: wrote $output"
