# Release 2.0: the correction-enable ECO on release 1.4's routed partition
include = ["signoff/dmr_plane.limits.toml", "signoff/dmr_plane_eco.goals.toml"]
name = "dmr_plane-eco"
design = "eco/dmr_plane.json"

[files]
synth = "build/eco/dmr_plane/1_synth.v"
def = "build/eco/dmr_plane/7_fill.def"
gds = "build/eco/dmr_plane/dmr_plane.gds"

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

# Release 1.4's partition, held but for the ECO's own cells
[frozen]
start = "build/dmr_plane/7_fill.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "max_length52951",
    "u_registers.enable$_DFFE_PP1P_",
    "u_registers.enabled$_DFFE_PP1P_",
    "u_registers.enabled_1$_DFF_PP1_",
    "u_registers.control_rdata[0]$_DFF_PP0_",
    "u_registers.control_rdata[1]$_DFF_PP0_",
]
reason = "the ECO adds CONTROL's five registers (enable, the value in force and its copy a cycle later, and the two read-back bits) as new sinks on leaves of the reciprocals' gated clock, whose gate now also opens at frame starts and on accesses to CONTROL, and removes max_length52951, the buffer that took gen_lane[1].u_lane.sym_use to the correct flag of pixel path 1, which the flag's new cone replaces"

# Goals of release 2.0
# Cells added and nets routed again, at most twice the estimates in
# doc/plan.rst, with no start cell moved
[[goal]]
figure = "cells_added"
max = 132

[[goal]]
figure = "nets_rerouted"
max = 280

[[goal]]
figure = "cells_moved"
max = 0

# Slack no more than 0.020 ns below release 1.2's partition (+0.352 and +0.118 ns)
[[goal]]
figure = "setup_slack_ns"
min = 0.332

[[goal]]
figure = "hold_slack_ns"
min = 0.098

# Power with the correction on, within 1% of release 1.2's 37.92 mW; the
# release-1.2 goal above still holds it to 38.07 mW
[[goal]]
figure = "power_mw"
min = 37.54
max = 38.30

# The release-1.2 goals from the project's own reports on the ECO's layouts,
# in signoff/dmr_plane_eco.goals.toml, equal those that make eco-goals writes
[[rebuilt]]
committed = "signoff/dmr_plane_eco.goals.toml"
built = "build/eco/goals/dmr_plane.goals.toml"
