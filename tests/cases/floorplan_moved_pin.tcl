# Broken partition floorplan

# Move one pixel pin from the west edge to the north edge
place_pin -pin_name px_in_valid -layer Metal2 -location {1200 600} -force_to_die_boundary

# Route signals one layer above the partition's limit
set max_routing_layer TopMetal1
