# Fill drawn over and under the partition's long clock nets

# Every keep-out and every removal of tied pieces keeps to the wire's own
# level alone, so the fill keeps its distance beside the clock tree's long
# nets but lies on the levels below and above them, and the fill stage's
# check of the long nets, which reaches a level either side, must stop it.
rename keep_fill_from_net keep_fill_from_net_all_levels
proc keep_fill_from_net {net space {reach all} {vias 1}} {
    return [keep_fill_from_net_all_levels $net $space 0 $vias]
}
rename trim_tied_fill trim_tied_fill_all_levels
proc trim_tied_fill {layer near space reach} {
    trim_tied_fill_all_levels $layer $near $space 0
}
puts "fill: case keeps the fill from each wire on the wire's own level only"
