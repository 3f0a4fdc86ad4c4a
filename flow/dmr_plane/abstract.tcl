# Plane partition abstract

# One view a run: with several corners loaded, every timing view would
# get the slow corner's clock to output, which hides hold misses at the top.
set view $::env(FLOW_VIEW)
if {$view ne "lef"} {
    set corner $view
}
set ::clock_tree_built 1
source flow/dmr_plane/setup.tcl
read_db [file join $build_dir 7_fill.odb]
set views_dir [file join $build_dir views]
file mkdir $views_dir

if {$view eq "lef"} {
    set lef_file [file join $views_dir $design.lef]
    write_abstract_lef -bloat_occupied_layers $lef_file

    # Open the clock pin from above
    # The written view blocks TopMetal1 and Metal5 over the whole die. Cut a
    # window out of both above the clock pin, so that the top level's leaf
    # can come down to it through the gap in the straps. On Metal5 the window
    # is the pin alone, since the partition's own wires lie around it, and a
    # wider one let the top level's vias touch them. On TopMetal1 it reaches
    # 8 um beyond the pin, inside the 32 um gap between the straps.
    set pin_box [[lindex [[[ord::get_db_block] findBTerm core_clk] getBPins] 0] getBBox]
    set windows [dict create $clock_pin_layer 0.0 TopMetal1 8.0]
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
            if {[dict exists $windows $layer]} {
                set margin [dict get $windows $layer]
                set wx0 [expr {[ord::dbu_to_microns [$pin_box xMin]] - $margin}]
                set wy0 [expr {[ord::dbu_to_microns [$pin_box yMin]] - $margin}]
                set wx1 [expr {[ord::dbu_to_microns [$pin_box xMax]] + $margin}]
                set wy1 [expr {[ord::dbu_to_microns [$pin_box yMax]] + $margin}]
            }
            if {[dict exists $windows $layer]
                && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]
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

    # Free TopMetal2
    # The written view blocks TopMetal2 over the whole die, because of the
    # partition's TopMetal2 fill. The top level's straps and leaf cross the
    # partition on TopMetal2 in the rows and the corridor that the fill keeps
    # free, and the power grid refuses a block over the supply pins, so the
    # view leaves TopMetal2 open. The top level's fill stage checks that its
    # TopMetal2 over each partition keeps to those rows and that corridor.
    set blocked {}
    set in_obstruction 0
    set skip 0
    foreach line $patched {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obstruction 1
        } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
            set in_obstruction 0
            set skip 0
        } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
            set skip [expr {$layer eq "TopMetal2"}]
        }
        if {!$skip} {
            lappend blocked $line
        }
    }
    set channel [open $lef_file w]
    puts -nonewline $channel [join $blocked "\n"]
    close $channel
    puts "abstract: wrote $lef_file"
} else {
    # Leave out the drivers, whose cell on the clock port would be counted
    # into every arc of the view.
    set ::sdc_no_drivers 1
    read_parasitics 7_fill
    write_timing_model [file join $views_dir ${design}_$corner.lib]
    puts "abstract: wrote $views_dir/${design}_$corner.lib"
}
