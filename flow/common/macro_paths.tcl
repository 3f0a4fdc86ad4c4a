# Memory read paths of a routed level

set timing_corners {slow fast}
set ::clock_tree_built 1
source flow/$::env(FLOW_LEVEL)/setup.tcl
load_stage 7_fill
read_parasitics 7_fill

# Report the worst read path out of every memory at the slow corner
foreach memory [get_cells -hierarchical *u_macro] {
    foreach path [find_timing_paths -from $memory -path_delay max -group_path_count 1 -scenes slow] {
        puts [format "memory: %s read slack %.3f ns (slow)" [get_full_name $memory] [get_property $path slack]]
    }
}
