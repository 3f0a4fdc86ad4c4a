# Top level floorplan

source flow/dmr_top/setup.tcl
read_verilog [file join $build_dir 1_synth.v]
link_design $design
read_sdc $sdc_file

# Outline and rows
initialize_floorplan -die_area $die_area -core_area $core_area -site $row_site
source flow/common/tracks.tcl

# Find the instances of a master, sorted by name
proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

# Partitions
# One partition per plane, W to B from south to north, each told by the
# plane letter that ends its instance name.
set planes [instances_of dmr_plane]
if {[llength $planes] != 4} {
    error "floorplan: expected 4 partitions, found [llength $planes]"
}
set plane_y {}
foreach plane $planes {
    set letter [string index $plane end]
    set index [lsearch -exact $plane_order $letter]
    if {$index < 0} {
        error "floorplan: $plane names no plane"
    }
    set y [expr {$plane_y0 + $index * $plane_pitch}]
    dict set plane_y $letter $y
    place_macro -macro_name $plane -location [list $plane_x $y] -orientation R0
    puts "floorplan: $plane at $plane_x $y"
}

# Map FIFO
# The two memories lie side by side in the strip above the B partition,
# mirrored (MX) so that their pins face north into the row of map logic.
set fifos [instances_of [lindex $memory_cells 0]]
if {[llength $fifos] != 2} {
    error "floorplan: expected 2 FIFO memories, found [llength $fifos]"
}
set fifo_width [ord::dbu_to_microns [[[ord::get_db] findMaster [lindex $memory_cells 0]] getWidth]]
set x $fifo_x
foreach fifo $fifos {
    place_macro -macro_name $fifo -location [list $x $fifo_y] -orientation MX
    puts "floorplan: $fifo at $x $fifo_y MX"
    set x [expr {ceil(($x + $fifo_width + $fifo_gap) / 0.48) * 0.48}]
}
set fifo_x1 [expr {$x - $fifo_gap}]

# Keep-outs
# Cut the rows around every partition and memory. With a 10 um halo the
# channels between partitions hold no rows and stay free for routes and the
# clock trunk.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Band rows
# The band runs the die's full height. Its rows end at the band's width, and
# the channel between it and the partitions holds no rows up to the die's
# north edge, so that the strip above the partitions starts at their west
# edge.
set block [ord::get_db_block]
set band_east [ord::microns_to_dbu $band_width]
set plane_west [ord::microns_to_dbu $plane_x]
set trimmed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $band_east || [$box xMin] >= $plane_west} {
        continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row
    incr trimmed
    set west_sites [expr {($band_east - $x0) / $site_width}]
    if {$west_sites > 0} {
        odb::dbRow_create $block $name $site $x0 $y $orient HORIZONTAL $west_sites $site_width
    }
    set east_sites [expr {($x1 - $plane_west) / $site_width}]
    if {$east_sites > 0} {
        odb::dbRow_create $block ${name}_east $site $plane_west $y $orient HORIZONTAL $east_sites $site_width
    }
}
puts "floorplan: $trimmed rows cut between the band's width at x $band_width and the partitions at x $plane_x"

# Core clock pin
# The clock enters at the foot of the channel between the band and the
# partitions, where the H-tree trunk starts.
set clock_x [expr {$plane_x - 10.0}]
place_pin -pin_name core_clk -layer $clock_pin_layer -location [list $clock_x 0.0] -pin_size {2.0 4.0} -force_to_die_boundary

# West pins
# Pixel pins are grouped by plane at the height of their partition, with
# valid, the syncs and the underflow flag at mid-height. Each plane's height
# is split into eight slices, the input and the output bits of each pixel,
# so that the pins and their registers spread over the band's rows.
foreach letter $plane_order plane_index {0 1 2 3} {
    set y [dict get $plane_y $letter]
    set slice [expr {($plane_height - 40.0) / 8}]
    for {set pixel 0} {$pixel < 4} {incr pixel} {
        set groups [list \
            [lmap bit {0 1 2 3 4 5 6 7 8 9} {string cat "pix_in_data\[" [expr {40 * $pixel + 10 * $plane_index + $bit}] "\]"}] \
            [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11} {string cat "pix_out_data\[" [expr {48 * $pixel + 12 * $plane_index + $bit}] "\]"}]]
        foreach names $groups side {0 1} {
            set bottom [expr {$y + 20.0 + (2 * $pixel + $side) * $slice}]
            set_io_pin_constraint -pin_names [get_ports $names] -region left:$bottom-[expr {$bottom + $slice}]
        }
    }
}
set middle [dict get $plane_y g]
set_io_pin_constraint -pin_names [get_ports {pix_in_valid pix_in_hsync pix_in_vsync pix_out_valid pix_out_hsync pix_out_vsync pix_underflow}] \
    -region left:[expr {$middle - $channel - 20}]-[expr {$middle + 20}]

# North pins
set_io_pin_constraint -pin_names [get_ports {map_*}] -region top:$fifo_x-$fifo_x1

# South pins
# They reach 150 um under the W partition, since the narrow band alone
# leaves no room for them.
lassign $core_area core_x0
set_io_pin_constraint -pin_names [get_ports {core_rst_n ring_* scan_* test_mode}] -region bottom:[expr {$core_x0 + 10}]-[expr {$plane_x + 150}]

place_pins -hor_layers $pin_layer_across -ver_layers $pin_layer_upright -exclude right:* -min_distance 2 -min_distance_in_tracks

# Scan flops
source flow/common/scan.tcl
swap_scan_flops scan_en

save_stage 2_floorplan
