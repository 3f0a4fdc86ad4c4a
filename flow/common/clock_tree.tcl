# Clock tree

set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_clock_layer

# Tree
# The skew bound keeps the tree builder from spending skew on timing, which
# the port budgets of both levels count on.
if {![info exists clock_nets]} {
    set clock_nets {}
}
set tree_options [list -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew]
if {[llength $clock_nets]} {
    lappend tree_options -clk_nets $clock_nets
}
clock_tree_synthesis {*}$tree_options

# Constraints after the tree
# Read the constraints again, so that the port budgets count from the mean
# arrival of the built tree.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
