include = ["signoff/dmr_plane.limits.toml", "signoff/dmr_plane.goals.toml"]
design = "designs/dmr_plane.json"

[files]
synth = "build/dmr_plane/1_synth.v"
def = "build/dmr_plane/7_fill.def"
gds = "build/dmr_plane/dmr_plane.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The map FIFO's memory is in the top level, which the partition's bench runs
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The writer's lane field keeps two bits at every lane count, so that the
# partition's pins are the same in both builds; at two lanes its upper bit is
# always 0 and the partition leaves it unread
[[allow]]
what = "unread_input"
names = ["wr_lane[1]"]
reason = "wr_lane keeps two bits at every LANES; at two lanes bit 1 is always 0 and unread"

[[mode]]
name = "func"
sdc = ["constraints/dmr_plane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmr_plane.shift.sdc"]

# Port budgets of the partition, derived in doc/plan.rst
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.1, 2.58]
output_ns = [-0.1, 2.58]
driver = "sg13g2_buf_4"
load_ff = 20
against = "mean"

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.1, 2.58]
driver = "sg13g2_buf_4"
against = "mean"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.1, 4.5]
output_ns = [-0.1, 4.5]
driver = "sg13g2_buf_4"
load_ff = 20
against = "mean"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.1, 10.0]
output_ns = [-0.1, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20
against = "mean"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1", "u_reset_sync.stage2"]
modes = ["func"]
reason = "the core reset from the top is asserted asynchronously and released by the partition's own two-flop synchronizer"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement; the RTL ties scan_out low"

# Goals of release 1.2
# Power in the sustained workload at the sign-off power corner, no more
# than release 1.1's
[[goal]]
figure = "power_mw"
max = 38.07

# The clock tree's share of that power, recorded
[[goal]]
figure = "clock_power_share_pct"
value = "100 * clock_power_mw / power_mw"

# The goals from the project's own reports, in signoff/dmr_plane.goals.toml,
# equal those that make goals writes from the layouts signed off
[[rebuilt]]
committed = "signoff/dmr_plane.goals.toml"
built = "build/goals/dmr_plane.goals.toml"
