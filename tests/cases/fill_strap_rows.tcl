# Partition strap rows at the wrong pitch

# With rows a fifth of the partition pitch apart, the top level's straps no
# longer lie in the rows that the partitions keep free of their TopMetal2
# fill, and the top level's fill stage must stop.
set top_strap_division 5
