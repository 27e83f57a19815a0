# 16-channel derivative: the base revision's top at LANE_CHANNELS = 16, built by make VARIANT=kvq16 into build/kvq16
include = "signoff/kvq16_top.limits.toml"
design = "designs/kvq16_top.json"

[files]
synth = "build/kvq16/kvq_top/synth/netlist.v"
def = "build/kvq16/kvq_top/final.def"
gds = "build/kvq16/kvq_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kvq_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kvq_top.shift.sdc"]

# HARDENED PARTITIONS
[[macro]]
name = "kvq_lane"
lef = "build/kvq16/kvq_lane/abstract_routed/kvq_lane.lef"
gds = "build/kvq16/kvq_lane/final.gds"
lib = { slow = "build/kvq16/kvq_lane/abstract_routed/kvq_lane_ss.lib", typical = "build/kvq16/kvq_lane/abstract_routed/kvq_lane_tt.lib", fast = "build/kvq16/kvq_lane/abstract_routed/kvq_lane_ff.lib" }

[[macro]]
name = "kvq_ctrl"
lef = "build/kvq16/kvq_ctrl/abstract_routed/kvq_ctrl.lef"
gds = "build/kvq16/kvq_ctrl/final.gds"
lib = { slow = "build/kvq16/kvq_ctrl/abstract_routed/kvq_ctrl_ss.lib", typical = "build/kvq16/kvq_ctrl/abstract_routed/kvq_ctrl_tt.lib", fast = "build/kvq16/kvq_ctrl/abstract_routed/kvq_ctrl_ff.lib" }

# SRAMS INSIDE THE PARTITIONS
# The kit's SRAM models OR a write into the old word, and fakeram7_64x256 ships none.
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own flops form chain 10, swapped in and stitched by the layout flow; the RTL ties scan_out[10] low"

# Scan ports in functional mode, where the tester holds them still
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "hrst_n"]
reason = "asynchronous resets at the pins, each into its own two-flop synchronizer with asynchronous assertion and synchronous release; the core reset then passes the distribution registers, and the fabric synchronizer drives control's fabric half, whose flops take its assertion at any time and decide no state that outlives the reset by more than one flop"

# Inside control the fabric half takes this reset only through its own two-flop synchronizer, which
# control's own crossing check verifies; the inside of a hardened block is not judged here.
[[crossing]]
scheme = "other"
from = ["u_reset.ctrl_leaf_n"]
to = ["u_ctrl.rst_n"]
reason = "control's leaf of the core reset distribution; control's hclk side takes it only through its own two-flop synchronizer"

[[crossing]]
scheme = "static"
from = ["scan_en"]
reason = "scan enable, held at 0 in functional operation; the tester changes it only between a scan load and its capture"

# CONSTANT OUTPUTS
[[allow]]
what = "constant_output"
names = ["axr_arlen", "axr_arsize", "axr_arburst", "axw_awlen", "axw_awsize", "axw_awburst"]
reason = "every burst is two beats of the full bus width, incrementing, as the AXI4 ports are specified"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["axr_rresp[0]", "axw_bresp[0]"]
reason = "OKAY and EXOKAY both count as success and SLVERR and DECERR both as errors, so only bit 1 of RRESP and BRESP is read"
