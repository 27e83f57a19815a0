# 16-channel derivative: the base revision's lane at LANE_CHANNELS = 16, built by make VARIANT=kvq16 into build/kvq16
include = "signoff/kvq16_lane.limits.toml"
design = "designs/kvq16_lane.json"

[files]
synth = "build/kvq16/kvq_lane/synth/netlist.v"
def = "build/kvq16/kvq_lane/final.def"
gds = "build/kvq16/kvq_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kvq_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kvq_lane.shift.sdc"]

# The kit's SRAM models OR a write into the old word, and fakeram7_64x256 ships none. The testbench runs
# the whole macro, so control's SRAM needs its model here too.
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# PORT BUDGETS
# Derived from the floorplan's wires in the plan (Timing and test); the SDC gives the same figures in ps.
# Reset from the top's last distribution register
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.14]

# Read bus and page formats from the halfway stage, read credits back to the AXI strip
[[timing.port]]
name = "rb_*"
input_ns = [0.0, 0.23]
output_ns = [0.0, 0.22]

[[timing.port]]
name = "lj_*"
input_ns = [0.0, 0.23]

[[timing.port]]
name = "ib_credit"
output_ns = [0.0, 0.22]

# Write stream and its credits, to and from the AXI strip
[[timing.port]]
name = "ws_*"
input_ns = [0.0, 0.29]
output_ns = [0.0, 0.22]

# Maxima link to and from control
[[timing.port]]
name = "mx_*"
input_ns = [0.0, 0.29]
output_ns = [0.0, 0.22]

# Scan ports: through the top's trees in functional mode, the tester's 3.0 ns and the top's wires in shift
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

# Every pin is driven by a repeater of the top and loads one
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement; the RTL declares the ports and ties scan_out low"
