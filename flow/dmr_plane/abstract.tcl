# Plane partition abstract

# One view a run: with several corners loaded, every timing view would
# get the slow corner's clock to output, which hides hold misses at the top.
set view $::env(FLOW_VIEW)
if {$view ne "lef"} {
    set corner $view
}
source flow/dmr_plane/setup.tcl
read_db [file join $build_dir 3_place.odb]
set views_dir [file join $build_dir views]
file mkdir $views_dir

if {$view eq "lef"} {
    set lef_file [file join $views_dir $design.lef]
    write_abstract_lef -bloat_occupied_layers $lef_file

    # Open the clock pin from above
    # The written view blocks TopMetal1 and Metal5 over the whole die. Cut a
    # window around the clock pin out of both, so that the top level's tree
    # can come down to the pin through the gap in the straps.
    set pin_box [[lindex [[[ord::get_db_block] findBTerm core_clk] getBPins] 0] getBBox]
    set window 14.0
    set wx0 [expr {[ord::dbu_to_microns [$pin_box xMin]] - $window}]
    set wy0 [expr {[ord::dbu_to_microns [$pin_box yMin]] - $window}]
    set wx1 [expr {[ord::dbu_to_microns [$pin_box xMax]] + $window}]
    set wy1 [expr {[ord::dbu_to_microns [$pin_box yMax]] + $window}]
    set channel [open $lef_file r]
    set lines [split [read $channel] "\n"]
    close $channel
    set patched {}
    set in_obstruction 0
    set layer ""
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obstruction 1
        } elseif {[regexp {^\s*END\s*$} $line]} {
            set in_obstruction 0
        } elseif {$in_obstruction} {
            regexp {^\s*LAYER\s+(\S+)} $line -> layer
            if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]
                && $layer in [list $clock_pin_layer TopMetal1]
                && $x0 < $wx0 && $x1 > $wx1 && $y0 < $wy0 && $y1 > $wy1} {
                lappend patched "      RECT $x0 $y0 $x1 $wy0 ;"
                lappend patched "      RECT $x0 $wy1 $x1 $y1 ;"
                lappend patched "      RECT $x0 $wy0 $wx0 $wy1 ;"
                lappend patched "      RECT $wx1 $wy0 $x1 $wy1 ;"
                continue
            }
        }
        lappend patched $line
    }
    set channel [open $lef_file w]
    puts -nonewline $channel [join $patched "\n"]
    close $channel
    puts "abstract: wrote $lef_file"
} else {
    # Leave out the drivers, whose cell on the clock port would be counted
    # into every arc of the view.
    set ::sdc_no_drivers 1
    read_sdc $sdc_file
    source flow/common/rc.tcl
    estimate_parasitics -placement
    write_timing_model [file join $views_dir ${design}_$corner.lib]
    puts "abstract: wrote $views_dir/${design}_$corner.lib"
}
