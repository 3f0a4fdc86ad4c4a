include = "signoff/dmr_top.limits.toml"
design = "design.json"

[files]
synth = "build/dmr_top/1_synth.v"
def = "build/dmr_top/6_eco.def"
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
fails = "bench"

# It must fail too when the parser runs at half its rate
[[fault]]
patch = "tests/faults/half_rate_parser.patch"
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
reason = "access held in the ring domain while the request crosses; the core side takes it after the request's synchronizer"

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
# Feed points at both ends of each TopMetal2 strap, 2.0 um inside the die,
# written by scripts/power_sources.py from build/dmr_top/6_eco.def
sources.VDD = [["TopMetal2", 2.00, 46.185], ["TopMetal2", 2343.28, 46.185], ["TopMetal2", 2.00, 100.680], ["TopMetal2", 2343.28, 100.680], ["TopMetal2", 2.00, 155.175], ["TopMetal2", 2343.28, 155.175], ["TopMetal2", 2.00, 209.670], ["TopMetal2", 2343.28, 209.670], ["TopMetal2", 2.00, 264.165], ["TopMetal2", 2343.28, 264.165], ["TopMetal2", 2.00, 318.660], ["TopMetal2", 2343.28, 318.660], ["TopMetal2", 2.00, 373.155], ["TopMetal2", 2343.28, 373.155], ["TopMetal2", 2.00, 427.650], ["TopMetal2", 2343.28, 427.650], ["TopMetal2", 2.00, 482.145], ["TopMetal2", 2343.28, 482.145], ["TopMetal2", 2.00, 536.640], ["TopMetal2", 2343.28, 536.640], ["TopMetal2", 2.00, 591.135], ["TopMetal2", 2343.28, 591.135], ["TopMetal2", 2.00, 645.630], ["TopMetal2", 2343.28, 645.630], ["TopMetal2", 2.00, 700.125], ["TopMetal2", 2343.28, 700.125], ["TopMetal2", 2.00, 754.620], ["TopMetal2", 2343.28, 754.620], ["TopMetal2", 2.00, 809.115], ["TopMetal2", 2343.28, 809.115], ["TopMetal2", 2.00, 863.610], ["TopMetal2", 2343.28, 863.610], ["TopMetal2", 2.00, 918.105], ["TopMetal2", 2343.28, 918.105], ["TopMetal2", 2.00, 972.600], ["TopMetal2", 2343.28, 972.600], ["TopMetal2", 2.00, 1027.095], ["TopMetal2", 2343.28, 1027.095], ["TopMetal2", 2.00, 1081.590], ["TopMetal2", 2343.28, 1081.590], ["TopMetal2", 2.00, 1136.085], ["TopMetal2", 2343.28, 1136.085], ["TopMetal2", 2.00, 1190.580], ["TopMetal2", 2343.28, 1190.580], ["TopMetal2", 2.00, 1245.075], ["TopMetal2", 2343.28, 1245.075], ["TopMetal2", 2.00, 1299.570], ["TopMetal2", 2343.28, 1299.570], ["TopMetal2", 2.00, 1354.065], ["TopMetal2", 2343.28, 1354.065], ["TopMetal2", 2.00, 1408.560], ["TopMetal2", 2343.28, 1408.560], ["TopMetal2", 2.00, 1463.055], ["TopMetal2", 2343.28, 1463.055], ["TopMetal2", 2.00, 1517.550], ["TopMetal2", 2343.28, 1517.550], ["TopMetal2", 2.00, 1572.045], ["TopMetal2", 2343.28, 1572.045], ["TopMetal2", 2.00, 1626.540], ["TopMetal2", 2343.28, 1626.540], ["TopMetal2", 2.00, 1681.035], ["TopMetal2", 2343.28, 1681.035], ["TopMetal2", 2.00, 1735.530], ["TopMetal2", 2343.28, 1735.530], ["TopMetal2", 2.00, 1790.025], ["TopMetal2", 2343.28, 1790.025], ["TopMetal2", 2.00, 1844.520], ["TopMetal2", 2343.28, 1844.520], ["TopMetal2", 2.00, 1899.015], ["TopMetal2", 2343.28, 1899.015], ["TopMetal2", 2.00, 1953.510], ["TopMetal2", 2343.28, 1953.510], ["TopMetal2", 2.00, 2008.005], ["TopMetal2", 2343.28, 2008.005], ["TopMetal2", 2.00, 2062.500], ["TopMetal2", 2343.28, 2062.500], ["TopMetal2", 2.00, 2116.995], ["TopMetal2", 2343.28, 2116.995], ["TopMetal2", 2.00, 2171.490], ["TopMetal2", 2343.28, 2171.490], ["TopMetal2", 2.00, 2225.985], ["TopMetal2", 2343.28, 2225.985], ["TopMetal2", 2.00, 2280.480], ["TopMetal2", 2343.28, 2280.480], ["TopMetal2", 2.00, 2334.975], ["TopMetal2", 2343.28, 2334.975], ["TopMetal2", 2.00, 2389.470], ["TopMetal2", 2343.28, 2389.470], ["TopMetal2", 2.00, 2443.965], ["TopMetal2", 2343.28, 2443.965], ["TopMetal2", 2.00, 2498.460], ["TopMetal2", 2343.28, 2498.460], ["TopMetal2", 2.00, 2552.955], ["TopMetal2", 2343.28, 2552.955], ["TopMetal2", 2.00, 2607.450], ["TopMetal2", 2343.28, 2607.450], ["TopMetal2", 2.00, 2661.945], ["TopMetal2", 2343.28, 2661.945], ["TopMetal2", 2.00, 2716.440], ["TopMetal2", 2343.28, 2716.440], ["TopMetal2", 2.00, 2770.935], ["TopMetal2", 2343.28, 2770.935]]
sources.VSS = [["TopMetal2", 2.00, 26.185], ["TopMetal2", 2343.28, 26.185], ["TopMetal2", 2.00, 80.680], ["TopMetal2", 2343.28, 80.680], ["TopMetal2", 2.00, 135.175], ["TopMetal2", 2343.28, 135.175], ["TopMetal2", 2.00, 189.670], ["TopMetal2", 2343.28, 189.670], ["TopMetal2", 2.00, 244.165], ["TopMetal2", 2343.28, 244.165], ["TopMetal2", 2.00, 298.660], ["TopMetal2", 2343.28, 298.660], ["TopMetal2", 2.00, 353.155], ["TopMetal2", 2343.28, 353.155], ["TopMetal2", 2.00, 407.650], ["TopMetal2", 2343.28, 407.650], ["TopMetal2", 2.00, 462.145], ["TopMetal2", 2343.28, 462.145], ["TopMetal2", 2.00, 516.640], ["TopMetal2", 2343.28, 516.640], ["TopMetal2", 2.00, 571.135], ["TopMetal2", 2343.28, 571.135], ["TopMetal2", 2.00, 625.630], ["TopMetal2", 2343.28, 625.630], ["TopMetal2", 2.00, 680.125], ["TopMetal2", 2343.28, 680.125], ["TopMetal2", 2.00, 734.620], ["TopMetal2", 2343.28, 734.620], ["TopMetal2", 2.00, 789.115], ["TopMetal2", 2343.28, 789.115], ["TopMetal2", 2.00, 843.610], ["TopMetal2", 2343.28, 843.610], ["TopMetal2", 2.00, 898.105], ["TopMetal2", 2343.28, 898.105], ["TopMetal2", 2.00, 952.600], ["TopMetal2", 2343.28, 952.600], ["TopMetal2", 2.00, 1007.095], ["TopMetal2", 2343.28, 1007.095], ["TopMetal2", 2.00, 1061.590], ["TopMetal2", 2343.28, 1061.590], ["TopMetal2", 2.00, 1116.085], ["TopMetal2", 2343.28, 1116.085], ["TopMetal2", 2.00, 1170.580], ["TopMetal2", 2343.28, 1170.580], ["TopMetal2", 2.00, 1225.075], ["TopMetal2", 2343.28, 1225.075], ["TopMetal2", 2.00, 1279.570], ["TopMetal2", 2343.28, 1279.570], ["TopMetal2", 2.00, 1334.065], ["TopMetal2", 2343.28, 1334.065], ["TopMetal2", 2.00, 1388.560], ["TopMetal2", 2343.28, 1388.560], ["TopMetal2", 2.00, 1443.055], ["TopMetal2", 2343.28, 1443.055], ["TopMetal2", 2.00, 1497.550], ["TopMetal2", 2343.28, 1497.550], ["TopMetal2", 2.00, 1552.045], ["TopMetal2", 2343.28, 1552.045], ["TopMetal2", 2.00, 1606.540], ["TopMetal2", 2343.28, 1606.540], ["TopMetal2", 2.00, 1661.035], ["TopMetal2", 2343.28, 1661.035], ["TopMetal2", 2.00, 1715.530], ["TopMetal2", 2343.28, 1715.530], ["TopMetal2", 2.00, 1770.025], ["TopMetal2", 2343.28, 1770.025], ["TopMetal2", 2.00, 1824.520], ["TopMetal2", 2343.28, 1824.520], ["TopMetal2", 2.00, 1879.015], ["TopMetal2", 2343.28, 1879.015], ["TopMetal2", 2.00, 1933.510], ["TopMetal2", 2343.28, 1933.510], ["TopMetal2", 2.00, 1988.005], ["TopMetal2", 2343.28, 1988.005], ["TopMetal2", 2.00, 2042.500], ["TopMetal2", 2343.28, 2042.500], ["TopMetal2", 2.00, 2096.995], ["TopMetal2", 2343.28, 2096.995], ["TopMetal2", 2.00, 2151.490], ["TopMetal2", 2343.28, 2151.490], ["TopMetal2", 2.00, 2205.985], ["TopMetal2", 2343.28, 2205.985], ["TopMetal2", 2.00, 2260.480], ["TopMetal2", 2343.28, 2260.480], ["TopMetal2", 2.00, 2314.975], ["TopMetal2", 2343.28, 2314.975], ["TopMetal2", 2.00, 2369.470], ["TopMetal2", 2343.28, 2369.470], ["TopMetal2", 2.00, 2423.965], ["TopMetal2", 2343.28, 2423.965], ["TopMetal2", 2.00, 2478.460], ["TopMetal2", 2343.28, 2478.460], ["TopMetal2", 2.00, 2532.955], ["TopMetal2", 2343.28, 2532.955], ["TopMetal2", 2.00, 2587.450], ["TopMetal2", 2343.28, 2587.450], ["TopMetal2", 2.00, 2641.945], ["TopMetal2", 2343.28, 2641.945], ["TopMetal2", 2.00, 2696.440], ["TopMetal2", 2343.28, 2696.440], ["TopMetal2", 2.00, 2750.935], ["TopMetal2", 2343.28, 2750.935], ["TopMetal2", 2.00, 2805.430], ["TopMetal2", 2343.28, 2805.430]]
