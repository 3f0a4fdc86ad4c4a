include = "signoff/dmr_top.limits.toml"
design = "design.json"

[files]
synth = "build/dmr_top/1_synth.v"
def = "build/dmr_top/3_place.def"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "dmr_plane"
lef = "build/dmr_plane/views/dmr_plane.lef"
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

# The sustained run must fail when the parser runs at half its rate
[[fault]]
patch = "tests/faults/half_rate_parser.patch"
fails = "bench"
