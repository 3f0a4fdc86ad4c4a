# Load the B partition's leaf with 2 pF, to show the tap report failing
set_load 2.0 [get_nets -of_objects [get_pins u_plane_b/core_clk]]
