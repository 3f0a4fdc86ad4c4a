# Plane partition floorplan

source flow/dmr_plane/setup.tcl
read_verilog [file join $build_dir 1_synth.v]
link_design $design
read_sdc $sdc_file

# Outline and rows
initialize_floorplan -die_area $die_area -core_area $core_area -site $row_site
source flow/common/tracks.tcl

# Banks
# Two banks lie along the north edge (R0) and two along the south edge (MX),
# in the east 1,610 um, so that every bank's pins face the middle strip where
# its lane sits. The west part stays free for the port registers, the plane
# registers and the pixel pipeline. Banks 0 and 1 go south and 2 and 3 north,
# each told by the first number in its path, so that at two lanes each lane's
# pair lies along one edge. The banks of a pair stand 20 um apart, so that
# their halos close the gap.
set banks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $memory_cells} {
        regexp {(\d+)} [$inst getName] -> lane
        lappend banks [list $lane [$inst getName]]
    }
}
set banks [lsort -integer -index 0 $banks]
if {[llength $banks] != 4 || [lsort -integer -unique [lmap bank $banks {lindex $bank 0}]] ne {0 1 2 3}} {
    error "floorplan: expected the banks of lanes 0 to 3, found $banks"
}
set bank_master [[ord::get_db] findMaster [lindex $memory_cells 0]]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set core [[ord::get_db_block] getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set bank_gap 20.0
set east_margin 9.0
set east_x [expr {floor(($core_x1 - $east_margin - $bank_width) / 0.48) * 0.48}]
set west_x [expr {floor(($east_x - $bank_gap - $bank_width) / 0.48) * 0.48}]
set north_y [expr {$core_y1 - $bank_height}]
set south_y $core_y0
set bank_places [list \
    [list $west_x $south_y MX] [list $east_x $south_y MX] \
    [list $west_x $north_y R0] [list $east_x $north_y R0]]
foreach bank $banks place $bank_places {
    lassign $place x y orient
    place_macro -macro_name [lindex $bank 1] -location [list $x $y] -orientation $orient
    puts "floorplan: [lindex $bank 1] at $x $y $orient"
}

# Keep-outs
# Cut the rows around each bank, so that no cell is placed in its halo.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Clock pin
# The top level's tree taps the partition at its centre, from TopMetal2 down
# to this Metal5 pin, through a gap in the TopMetal1 straps. The pin is kept
# under 1.4 um wide, so that one TopVia1 cut lands on it: a wider Metal5
# shape needs two, which the router placed half off the pin. The pin is
# centred on the TopMetal1 track nearest the middle, since the cut lands on
# that track and its Metal5 landing would otherwise reach past the pin.
lassign $die_area die_x0 die_y0 die_x1 die_y1
set clock_x [expr {($die_x0 + $die_x1) / 2}]
set clock_y [expr {($die_y0 + $die_y1) / 2}]
set top_grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer TopMetal1]]
set track_x {}
foreach x [$top_grid getGridX] {
    set x [ord::dbu_to_microns $x]
    if {$track_x eq "" || abs($x - $clock_x) < abs($track_x - $clock_x)} {
        set track_x $x
    }
}
set clock_x $track_x
place_pin -pin_name core_clk -layer $clock_pin_layer -location [list $clock_x $clock_y] -pin_size {1.2 1.2}

# Signal pins
# Every signal pin is on the west edge, facing the band. The writer's pins
# take the north third, the pixels the middle beside the pipeline, and the
# registers, reset and test pins the south third. Pins stand at least five
# tracks apart, which spreads each group over its third, so that the band's
# boundary registers in front of them find room within reach.
set third [expr {($die_y1 - $die_y0) / 3}]
set writer_pins [get_ports {wr_* cr_*}]
set pixel_pins [get_ports {px_*}]
set control_pins [get_ports {cfg_* st_underflow rst_n test_mode scan_en scan_in* scan_out*}]
set_io_pin_constraint -pin_names $writer_pins -region left:[expr {$die_y0 + 2 * $third}]-[expr {$die_y1 - 10}]
set_io_pin_constraint -pin_names $pixel_pins -region left:[expr {$die_y0 + $third}]-[expr {$die_y0 + 2 * $third}]
set_io_pin_constraint -pin_names $control_pins -region left:[expr {$die_y0 + 10}]-[expr {$die_y0 + $third}]
place_pins -hor_layers $pin_layer -ver_layers Metal2 \
    -exclude top:* -exclude bottom:* -exclude right:* -min_distance 5 -min_distance_in_tracks

# Scan flops
source flow/common/scan.tcl
swap_scan_flops scan_en

save_stage 2_floorplan
