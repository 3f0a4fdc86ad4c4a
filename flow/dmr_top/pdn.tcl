# Top level power grid

source flow/dmr_top/setup.tcl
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
# TopMetal2 straps run east to west over the whole die and are the block's
# supply pins. Under them, upright TopMetal1 straps feed the rails of the
# band and the north strip. They stop at the partitions, whose views block
# TopMetal1, since they would short the partitions' own straps.
# The TopMetal2 pitch is a sixth of the partitions' pitch, and a pair of
# straps sits half a pitch to either side of every partition's tap, which
# leaves the gap that the clock comes down through. Between the pairs each
# partition carries its own TopMetal2 fill, so the pitch must fall on the
# 5 nm manufacturing grid exactly where the partition expects it.
lassign $core_area core_x0 core_y0
set top_pitch [top_strap_pitch $plane_height]
if {abs($top_pitch / 0.005 - round($top_pitch / 0.005)) > 1e-6} {
    error "pdn: the TopMetal2 pitch $top_pitch um is off the 5 nm grid"
}
puts "pdn: TopMetal2 pitch $top_pitch um"
set top_width $top_strap_width
set top_spacing $top_strap_spacing
set tap_y [expr {$plane_y0 + $plane_height / 2}]
set pair_centre [expr {$tap_y - $top_pitch / 2}]
set top_offset [expr {fmod($pair_centre - ($top_width + $top_spacing) / 2 - $core_y0, $top_pitch)}]
set top_offset [expr {round($top_offset / 0.005) * 0.005}]
define_pdn_grid -name core -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# The last pair of TopMetal1 straps in the band ends 3 um short of its rows,
# which keeps the channel free for the clock trunk.
set band_east [expr {$plane_x - $macro_halo}]
set band_offset [expr {fmod($band_east - 3.0 - 18.0 - $core_x0, 50.0)}]
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 10.0 -pitch 50.0 -offset $band_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $top_width -spacing $top_spacing -pitch $top_pitch -offset $top_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partitions
# Each partition's TopMetal1 supply pins join the TopMetal2 straps above.
define_pdn_grid -name planes -macro -cells dmr_plane -halo 0.0
add_pdn_connect -grid planes -layers {TopMetal1 TopMetal2}

# FIFO memories
# Metal5 straps cross the memories' upright Metal4 supply pins, 20 um apart
# to stay under the 47 um that the shortest VDD! pins run, and join the
# TopMetal1 straps above. The grid keeps to the memories' outline, so that
# the core straps still reach the first rail beyond each halo.
define_pdn_grid -name fifos -macro -cells $memory_cells -halo 0.0
add_pdn_stripe -grid fifos -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_stripe -grid fifos -layer TopMetal1 -width 4.0 -spacing 10.0 -pitch 50.0 -offset 20.0
add_pdn_connect -grid fifos -layers {Metal4 Metal5}
add_pdn_connect -grid fifos -layers {Metal5 TopMetal1}
add_pdn_connect -grid fifos -layers {TopMetal1 TopMetal2}

pdngen
save_stage 2_pdn
