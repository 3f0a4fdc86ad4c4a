# Fill drawn right up to the guarded nets

# No net gets a keep-out and no tied piece is taken out again, so the fill
# lies at the kit's spacing from the long nets of the ECO's guard list, and
# the fill stage's check of its spacing from those nets must stop it before
# it reaches the clock tree's.
proc keep_fill_from_net {net space {reach all}} {
    return 0
}
proc trim_tied_fill {layer near space reach} {
}
puts "fill: case draws the fill without keep-outs round any net"
