# Top level clock tree

set timing_corners {slow fast}
source flow/dmr_top/setup.tcl
load_stage 3_place
source flow/dmr_top/htree.tcl
source flow/common/clock_tree.tcl
source flow/dmr_top/band_branch.tcl
source flow/dmr_top/write_clock.tcl
# Hold at the tree stage
# On the tree's estimated wires the port budgets count from a register near
# the estimated mean arrival, which the routed wires move by tens of
# picoseconds, so the ports' hold is left to the ECO, which reads the
# constraints again on extracted wires. Estimated here, the map
# stream's and the pixel ports' paths drew about 120 hold cells that met
# hold without them once routed (runs/2026-12-22-release-1.3.rst). The
# memories' inputs, which need 0.2 to 0.3 ns each, are padded here, while
# the placement still has room for them. These exceptions live in this
# step alone: the next step reads the constraints anew.
set_false_path -hold -from [all_inputs]
set_false_path -hold -to [all_outputs]
# The partitions' outputs into the band's registers are left to the ECO too.
# The band's leaves are estimated here up to about 0.17 ns later than they
# route, and on release 2.1's layout 270 hold cells went on those paths,
# which met hold by 0.35 ns without them once routed.
set_false_path -hold -through [get_pins -of_objects [get_cells u_plane_*] -filter "direction == output"]
# The memories' inputs are padded to 0.025 ns here, past the ECO's margin,
# since the ECO's routed repair of them costs more cells
set hold_margin $tree_hold_margin
source flow/common/clock_repair.tcl
save_stage 4_cts
