# Leaf corridor too narrow

# A 1 um corridor is narrower than the leaf's own 2 um wire, so the leaf lies
# outside it over every partition, and the top level's fill stage must stop.
set fill_leaf_corridor 1.0
