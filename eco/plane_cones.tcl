# Fan-in cones of the changed registers

set physical_only 1
source flow/dmr_plane/setup.tcl
source eco/plane_settings.tcl
read_verilog $::env(ECO_NETLIST)
link_design $design
set block [ord::get_db_block]

# Registers, memories and ports end a cone
proc cone_end {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL" || [$master findMTerm GATE] ne "NULL"}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return NULL
}

# Name a net as the database of the release will find it
# A net inside a cone is made anew. A net that a register, memory or port
# drives exists in both netlists under the driver's name.
proc net_key {net} {
    global cone_nets
    if {[llength [$net getBTerms]]} {
        return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        error "eco: net [$net getName] has no driver in the new netlist"
    }
    set inst [$driver getInst]
    if {[cone_end $inst]} {
        return [list pin [$inst getName] [[$driver getMTerm] getName]]
    }
    return [list net [$net getName]]
}

# Walk a cone back from a net, collecting its cells once
proc walk_cone {net} {
    global cone_cells
    if {[llength [$net getBTerms]]} {
        return
    }
    set driver [driver_of $net]
    set inst [$driver getInst]
    if {[cone_end $inst] || [dict exists $cone_cells [$inst getName]]} {
        return
    }
    dict set cone_cells [$inst getName] $inst
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [[$iterm getMTerm] getIoType] ne "INPUT"} {
            continue
        }
        set input [$iterm getNet]
        if {$input eq "NULL"} {
            error "eco: [$inst getName]/[[$iterm getMTerm] getName] is open in the new netlist"
        }
        walk_cone $input
    }
}

# Find the changed and the new registers
# Each is named in eco/plane_settings.tcl by its RTL name, and a clock gate
# by its cell's name. The cone of a register ends at its data input, and
# that of a clock gate at its enable.
proc register_named {prefix} {
    set prefix [string map {\[ \\[ \] \\]} $prefix]
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getName] eq $prefix || [string first "$prefix\$" [$inst getName]] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco: [llength $found] registers named $prefix in the new netlist"
    }
    return [lindex $found 0]
}

set cone_cells [dict create]
set roots {}
foreach prefix [concat $eco_changed_registers $eco_new_registers] {
    set register [register_named $prefix]
    set data_pin [expr {[$register findITerm D] ne "NULL" ? "D" : "GATE"}]
    set d_net [[$register findITerm $data_pin] getNet]
    walk_cone $d_net
    lappend roots [list [$register getName] $data_pin [net_key $d_net]]
}

# Write the cells with their pins, and the new registers with theirs
set channel [open $::env(ECO_CONES) w]
puts $channel "# Written by eco/plane_cones.tcl from $::env(ECO_NETLIST)"
foreach root $roots {
    puts $channel [list eco_root {*}$root]
}
foreach prefix $eco_new_registers {
    set register [register_named $prefix]
    set pins {}
    foreach iterm [$register getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
            lappend pins [[$iterm getMTerm] getName] [net_key [$iterm getNet]]
        }
    }
    puts $channel [list eco_register [$register getName] [[$register getMaster] getName] $pins]
}
foreach name [lsort [dict keys $cone_cells]] {
    set inst [dict get $cone_cells $name]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
            lappend pins [[$iterm getMTerm] getName] [net_key [$iterm getNet]]
        }
    }
    puts $channel [list eco_cell $name [[$inst getMaster] getName] $pins]
}
close $channel
puts "eco: [llength $roots] registers, [dict size $cone_cells] cells in their cones"
