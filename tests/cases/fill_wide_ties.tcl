# Fill ties wider than the single-cut limit

# Metal2 and Metal3 fill up to 10 um wide, tied by single vias, breaks the
# rule that a via into metal wider than 1.4 um has two cuts, and the fill
# stage must stop on the router's markers.
dict set fill_tied_shapes Metal2 {0.42 10.0 20.0}
dict set fill_tied_shapes Metal3 {0.42 10.0 20.0}
