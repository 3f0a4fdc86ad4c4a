# Fill drawn right up to the partition's clock tree

# The keep-outs round the clock tree and the removal of tied pieces that
# come too close are left out, so the fill lies at the kit's spacing from
# the clock wires, and the fill stage's check of its spacing from the clock
# tree must stop it.
proc keep_fill_from_clock_tree {nets space reach} {
    puts "fill: case draws the fill without keep-outs round the clock tree"
}
proc trim_tied_fill {layer near space reach} {
}
