include = "signoff/kvq_ctrl.limits.toml"
design = "designs/kvq_ctrl_eco.json"

[files]
synth = "build/kvq_ctrl_eco/synth/netlist.v"
def = "build/kvq_ctrl_eco/final.def"
gds = "build/kvq_ctrl_eco/final.gds"

# ECO AGAINST THE ROUTED BASE
# The base is read from its DEF, since the sign-off tools cannot read the router's database. The power grid
# has no key of its own here: the ECO stage draws no supply wires, so with the placement and outline kept
# the grid is unchanged, and the grid check judges its connection.
[frozen]
start = "build/kvq_ctrl/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_33802_", "_37159_"]
reason = "the commit hold and the miss answer add gates on the tracker's commit issue and answer select; the ECO stage takes spares where it finds them and places the rest as new cells between the locked ones. Its timing repair resized cells in place, and legalization moved the two listed by 0.054 um (make eco-count-kvq_ctrl lists them)"

[[mode]]
name = "func"
sdc = ["constraints/kvq_ctrl.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kvq_ctrl.shift.sdc"]

# The kit's SRAM models OR a write into the old word, and fakeram7_64x256 ships none. The testbench runs
# the whole macro, so the lanes' SRAM needs its model here too.
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

# PORT BUDGETS
# Derived from the floorplan's wires in the plan (Timing and test); the SDC gives the same figures in ps.
# Resets from the top's distribution register and fabric synchronizer
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.14]

[[timing.port]]
name = "hrst_n"
input_ns = [0.0, 0.14]

# West-edge ports: the macro's budgets and the top's pin buffers
[[timing.port]]
name = "lk*"
input_ns = [0.0, 0.46]
output_ns = [0.0, 0.46]

[[timing.port]]
name = "pt_*"
input_ns = [0.0, 0.46]
output_ns = [0.0, 0.46]

[[timing.port]]
name = "ahb_*"
input_ns = [0.0, 1.02]
output_ns = [0.0, 1.02]

# Read bus from the halfway stage
[[timing.port]]
name = "rb_*"
input_ns = [0.0, 0.24]

# Jobs, scale stream and B reports to and from the AXI strip
[[timing.port]]
name = "job_*"
output_ns = [0.0, 0.27]

[[timing.port]]
name = "sc_*"
input_ns = [0.0, 0.34]
output_ns = [0.0, 0.27]

[[timing.port]]
name = "bd_*"
input_ns = [0.0, 0.34]

# Maxima link to and from the lanes
[[timing.port]]
name = "mx_*"
input_ns = [0.0, 0.24]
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
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement, one chain per clock; the RTL declares the ports and ties scan_out low"

# REGISTER CROSSING AND DESCRIPTOR FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.cross_request", "u_ahb_slave.fabric_clear", "u_ahb_slave.fabric_hold", "u_ahb_slave.fifo_write_gray", "u_core_regs.core_hold", "u_core_regs.core_irq", "u_core_regs.cross_acknowledge", "u_desc_queue.credit_gray", "u_desc_queue.fifo_read_gray"]
reason = "four-phase request and acknowledge, the reset hold and clear handshake and the interrupt level are single bits; the FIFO pointers and the queue credit are Gray-coded and move one step at a time"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_ahb_slave.u_sync_core_reset.stage1"]
reason = "the core reset reaches the fabric half only through its own two-flop synchronizer, so that a reset of either domain clears both halves of the crossing"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.cross_index", "u_ahb_slave.cross_write", "u_ahb_slave.cross_write_data"]
reason = "held by the fabric half from the request until the acknowledge returns, and taken by the core half only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.cross_read_data"]
reason = "held by the core half while the acknowledge is high, and taken into HRDATA only behind the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.fifo_words"]
reason = "a descriptor word is written before the Gray write pointer shows it and is stored into the queue only behind the synchronized pointer"

# CONSTANT OUTPUTS AND UNREAD INPUTS
[[allow]]
what = "constant_output"
names = ["sc_data[7]", "sc_data[15]", "sc_data[23]", "sc_data[31]", "sc_data[39]", "sc_data[47]", "sc_data[55]", "sc_data[63]"]
reason = "bit 7 of every new E4M3 scale is written clear"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ transfers are served alike, so only HTRANS[1] is read"
