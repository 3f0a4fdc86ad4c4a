# Plane partition power grid

source flow/dmr_plane/setup.tcl
read_db [file join $build_dir 2_floorplan.odb]

# Supply connections
foreach pattern $supply_power {
    add_global_connection -net VDD -pin_pattern $pattern -power
}
foreach pattern $supply_ground {
    add_global_connection -net VSS -pin_pattern $pattern -ground
}
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid
# Rails on Metal1 are joined by via stacks to upright TopMetal1 straps, which
# are also the supply pins. The VSS and VDD straps go in pairs, set half a
# pitch to either side of the centre, which leaves a gap above the clock pin.
# Core straps on Metal5 are left out, because they cut off the via stacks of
# the rails between them.
lassign $die_area die_x0 die_y0 die_x1 die_y1
lassign $core_area core_x0
set centre_x [expr {($die_x0 + $die_x1) / 2}]
set top_pitch 50.0
set top_width 4.0
set top_spacing 10.0
set pair_centre [expr {$centre_x - $top_pitch / 2}]
set top_offset [expr {fmod($pair_centre - ($top_width + $top_spacing) / 2 - $core_x0, $top_pitch)}]
define_pdn_grid -name core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -spacing $top_spacing -pitch $top_pitch -offset $top_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Bank grid
# Metal5 straps cross every bank's upright Metal4 supply pins. They lie 20 um
# apart, under the 38 um that the shortest VDD! pins run.
define_pdn_grid -name banks -macro -cells $memory_cells -halo $macro_halo
add_pdn_stripe -grid banks -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

pdngen
save_stage 2_pdn
