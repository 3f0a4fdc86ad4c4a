# Top level abstract

# One view a run, as for the partition, so that each timing view carries its
# own corner's delays.
set view $::env(FLOW_VIEW)
if {$view ne "lef"} {
    set corner $view
}
set ::clock_tree_built 1
source flow/dmr_top/setup.tcl
read_db [file join $build_dir 7_fill.odb]
set views_dir [file join $build_dir views]
file mkdir $views_dir

if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers [file join $views_dir $design.lef]
    puts "abstract: wrote $views_dir/$design.lef"
} else {
    # Leave out the drivers, whose cell on the clock port would be counted
    # into every arc of the view.
    set ::sdc_no_drivers 1
    read_parasitics 7_fill
    write_timing_model [file join $views_dir ${design}_$corner.lib]
    puts "abstract: wrote $views_dir/${design}_$corner.lib"
}
