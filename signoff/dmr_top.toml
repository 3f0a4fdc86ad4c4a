include = ["signoff/dmr_top.limits.toml", "signoff/dmr_top.goals.toml"]
design = "design.json"

[files]
synth = "build/dmr_top/1_synth.v"
def = "build/dmr_top/7_fill.def"
gds = "build/dmr_top/dmr_top.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "dmr_plane"
lef = "build/dmr_plane/views/dmr_plane.lef"
gds = "build/dmr_plane/dmr_plane.gds"
report = "build/signoff/dmr_plane/report.json"
lib = { slow = "build/dmr_plane/views/dmr_plane_slow.lib", typical = "build/dmr_plane/views/dmr_plane_typ.lib", fast = "build/dmr_plane/views/dmr_plane_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/dmr_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmr_top.shift.sdc"]

# Test and clock pins in functional mode, which the specification leaves to the block
[[timing.port]]
name = "scan_*[19]"
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_*[18]"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.58]
output_ns = [0.0, 2.58]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 2.58]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "core_*"
modes = ["func"]
driver = "sg13g2_buf_4"

# The sustained run must fail when a lane decodes at half its rate
[[fault]]
patch = "tests/faults/half_rate_lane.patch"
build = "make sources"
fails = "bench"

# It must fail too when the parser runs at half its rate
[[fault]]
patch = "tests/faults/half_rate_parser.patch"
build = "make sources"
fails = "bench"

# Crossings
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_plane_b.rst_n", "u_plane_g.rst_n", "u_plane_r.rst_n", "u_plane_w.rst_n"]
modes = ["func"]
reason = "the partitions synchronize the core reset themselves; their own sign-off checks that synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_map.u_fifo_read.read_pointer_gray", "u_map.u_fifo_write.write_pointer_gray", "u_ring.u_handshake.request", "u_config_access.acknowledge"]
reason = "Gray-coded pointers of the map FIFO, and the two-phase (toggle) request and acknowledge of the ring node's register access"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "map_rst_n", "ring_rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2", "u_ring_reset.stage1", "u_ring_reset.stage2", "u_map.u_core_side_rst.stage1", "u_map.u_core_side_rst.stage2", "u_map.u_map_side_rst.stage1", "u_map.u_map_side_rst.stage2"]
modes = ["func"]
reason = "each reset pin is asserted asynchronously and released by a two-flop synchronizer in every domain that it clears"

# The held access of the ring's handshake is cleared only while both
# domains are in reset, through the ring's and the core's synchronized
# resets joined
[[crossing]]
scheme = "other"
from = ["u_core_reset.stage2"]
to = ["u_ring.u_handshake.request", "u_ring.u_handshake.request_write", "u_ring.u_handshake.request_address", "u_ring.u_handshake.request_wdata"]
modes = ["func"]
reason = "the request toggle and the held access are cleared only while both the core and the ring are in reset; the core's synchronized reset releases them asynchronously to ring_clk with their inputs at the reset values, and nothing loads them until the ring's own synchronizer of the core reset releases two ring_clk edges later"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2", "u_map.u_core_side_rst.stage2"]
modes = ["func"]
reason = "a synchronized reset of one domain, brought into the other domain by a synchronizer of its own"

[[crossing]]
scheme = "qualified"
from = ["u_config_access.response_data"]
to = ["u_ring.u_handshake.answer_data"]
reason = "read data held in the core domain from the acknowledge on; the ring side takes it after the acknowledge's synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_handshake.request_write", "u_ring.u_handshake.request_wdata", "u_ring.u_handshake.request_address"]
reason = "the write flag, address and write data are held in ring-domain flip-flops from the edge that toggles the request until the access's acknowledge is back through its synchronizer, since the ring side loads them only while request and synchronized acknowledge agree; a ring reset or a core reset alone clears neither them nor the request; the core side takes the access only at the start edge behind the request's synchronizer, and its target decode, the plane boundaries and the top registers all sample that held access"

[[crossing]]
scheme = "qualified"
from = ["u_map.u_side_array.entry"]
to = ["u_map.u_fifo_read.flags_macro"]
reason = "last and user bits of FIFO words, read only behind the synchronized write pointer"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement; the RTL ties the top's own chain outputs low"

# The top level's TopMetal2 straps are the block's supply pins, and the chip's
# grid feeds them at both ends on the die's east and west edges
[power]
# Each partition counts with the power of its own whole run, 32.24 mW
# (runs/signoff.csv), stated here so that a top-level run counts the same
# whether or not it finds that run
macro_mw.dmr_plane = 32.24
# Feed points at both ends of each TopMetal2 strap, 2.0 um inside the die,
# written by scripts/power_sources.py from build/dmr_top/7_fill.def
sources.VDD = [["TopMetal2", 2.00, 73.435], ["TopMetal2", 2343.28, 73.435], ["TopMetal2", 2.00, 182.425], ["TopMetal2", 2343.28, 182.425], ["TopMetal2", 2.00, 291.415], ["TopMetal2", 2343.28, 291.415], ["TopMetal2", 2.00, 400.405], ["TopMetal2", 2343.28, 400.405], ["TopMetal2", 2.00, 509.395], ["TopMetal2", 2343.28, 509.395], ["TopMetal2", 2.00, 618.385], ["TopMetal2", 2343.28, 618.385], ["TopMetal2", 2.00, 727.375], ["TopMetal2", 2343.28, 727.375], ["TopMetal2", 2.00, 836.365], ["TopMetal2", 2343.28, 836.365], ["TopMetal2", 2.00, 945.355], ["TopMetal2", 2343.28, 945.355], ["TopMetal2", 2.00, 1054.345], ["TopMetal2", 2343.28, 1054.345], ["TopMetal2", 2.00, 1163.335], ["TopMetal2", 2343.28, 1163.335], ["TopMetal2", 2.00, 1272.325], ["TopMetal2", 2343.28, 1272.325], ["TopMetal2", 2.00, 1381.315], ["TopMetal2", 2343.28, 1381.315], ["TopMetal2", 2.00, 1490.305], ["TopMetal2", 2343.28, 1490.305], ["TopMetal2", 2.00, 1599.295], ["TopMetal2", 2343.28, 1599.295], ["TopMetal2", 2.00, 1708.285], ["TopMetal2", 2343.28, 1708.285], ["TopMetal2", 2.00, 1817.275], ["TopMetal2", 2343.28, 1817.275], ["TopMetal2", 2.00, 1926.265], ["TopMetal2", 2343.28, 1926.265], ["TopMetal2", 2.00, 2035.255], ["TopMetal2", 2343.28, 2035.255], ["TopMetal2", 2.00, 2144.245], ["TopMetal2", 2343.28, 2144.245], ["TopMetal2", 2.00, 2253.235], ["TopMetal2", 2343.28, 2253.235], ["TopMetal2", 2.00, 2362.225], ["TopMetal2", 2343.28, 2362.225], ["TopMetal2", 2.00, 2471.215], ["TopMetal2", 2343.28, 2471.215], ["TopMetal2", 2.00, 2580.205], ["TopMetal2", 2343.28, 2580.205], ["TopMetal2", 2.00, 2689.195], ["TopMetal2", 2343.28, 2689.195], ["TopMetal2", 2.00, 2798.185], ["TopMetal2", 2343.28, 2798.185]]
sources.VSS = [["TopMetal2", 2.00, 53.435], ["TopMetal2", 2343.28, 53.435], ["TopMetal2", 2.00, 162.425], ["TopMetal2", 2343.28, 162.425], ["TopMetal2", 2.00, 271.415], ["TopMetal2", 2343.28, 271.415], ["TopMetal2", 2.00, 380.405], ["TopMetal2", 2343.28, 380.405], ["TopMetal2", 2.00, 489.395], ["TopMetal2", 2343.28, 489.395], ["TopMetal2", 2.00, 598.385], ["TopMetal2", 2343.28, 598.385], ["TopMetal2", 2.00, 707.375], ["TopMetal2", 2343.28, 707.375], ["TopMetal2", 2.00, 816.365], ["TopMetal2", 2343.28, 816.365], ["TopMetal2", 2.00, 925.355], ["TopMetal2", 2343.28, 925.355], ["TopMetal2", 2.00, 1034.345], ["TopMetal2", 2343.28, 1034.345], ["TopMetal2", 2.00, 1143.335], ["TopMetal2", 2343.28, 1143.335], ["TopMetal2", 2.00, 1252.325], ["TopMetal2", 2343.28, 1252.325], ["TopMetal2", 2.00, 1361.315], ["TopMetal2", 2343.28, 1361.315], ["TopMetal2", 2.00, 1470.305], ["TopMetal2", 2343.28, 1470.305], ["TopMetal2", 2.00, 1579.295], ["TopMetal2", 2343.28, 1579.295], ["TopMetal2", 2.00, 1688.285], ["TopMetal2", 2343.28, 1688.285], ["TopMetal2", 2.00, 1797.275], ["TopMetal2", 2343.28, 1797.275], ["TopMetal2", 2.00, 1906.265], ["TopMetal2", 2343.28, 1906.265], ["TopMetal2", 2.00, 2015.255], ["TopMetal2", 2343.28, 2015.255], ["TopMetal2", 2.00, 2124.245], ["TopMetal2", 2343.28, 2124.245], ["TopMetal2", 2.00, 2233.235], ["TopMetal2", 2343.28, 2233.235], ["TopMetal2", 2.00, 2342.225], ["TopMetal2", 2343.28, 2342.225], ["TopMetal2", 2.00, 2451.215], ["TopMetal2", 2343.28, 2451.215], ["TopMetal2", 2.00, 2560.205], ["TopMetal2", 2343.28, 2560.205], ["TopMetal2", 2.00, 2669.195], ["TopMetal2", 2343.28, 2669.195], ["TopMetal2", 2.00, 2778.185], ["TopMetal2", 2343.28, 2778.185]]

# Goals of release 1.2
# Power in the sustained workload at the sign-off power corner, no more
# than release 1.1's
[[goal]]
figure = "power_mw"
max = 181.13

# The clock tree's share of that power, recorded
[[goal]]
figure = "clock_power_share_pct"
value = "100 * clock_power_mw / power_mw"

# The goals from the project's own reports, in signoff/dmr_top.goals.toml,
# equal those that make goals writes from the layouts signed off
[[rebuilt]]
committed = "signoff/dmr_top.goals.toml"
built = "build/goals/dmr_top.goals.toml"
