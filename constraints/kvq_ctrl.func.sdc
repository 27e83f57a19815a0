# CLOCKS
create_clock -name clk -period 888 [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 27 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# SCAN ENABLE
# scan_en is held low in functional operation, so sign-off holds it at 0 in this mode and at 1 in
# shift. The layout flow (KVQ_LAYOUT) leaves it free, so that the chains' shift paths, which case
# analysis would cut at the scan multiplexers, still get their hold repair. There it is timed to hclk
# and reaches the clk flops through the crossing's bound below.
if {![info exists ::env(KVQ_LAYOUT)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# REGISTER CROSSING
# Address and data cross from hclk to clk while the four-phase handshake holds them stable, and the
# request, acknowledge and reset bits pass two-flop synchronizers. Every path between the two clocks is
# therefore bounded by one core period rather than timed edge to edge.
set_max_delay 888 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 888 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# The clocks are asynchronous, so a hold check between them has no edge to refer to.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAMs have a typical view only, so they carry twice the cell derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# DRIVERS AND LOADS
# The top drives every partition pin from a repeater next to it. The views are written without the drivers.
if {![info exists ::env(KVQ_VIEWS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Resets. rst_n comes from the top's distribution register. hrst_n comes straight from the top's fabric
# synchronizer: its release leaves the synchronizer's second stage on an hclk edge and is timed here; its
# assertion comes at any time with respect to hclk, and the fabric half's flops take it as a synchronous
# reset, with no state that outlives it decided by more than one of them (doc/plan.rst, "Clocks, resets
# and modes").
set_input_delay {*}$core -max 140 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$fabric -max 140 [get_ports hrst_n]
set_input_delay {*}$fabric -min 0 [get_ports hrst_n]

# Lookup and page-table ports: the macro's budget and the top's pin buffer
set west_inputs [get_ports {lk*_req_valid lk*_req_op lk*_req_page* pt_ready}]
set_input_delay {*}$core -max 460 $west_inputs
set_input_delay {*}$core -min 0 $west_inputs
set west_outputs [get_ports {lk*_req_ready lk*_rsp_valid lk*_rsp_status* pt_valid pt_src_page* pt_dst_page* pt_fmt}]
set_output_delay {*}$core -max 460 $west_outputs
set_output_delay {*}$core -min 0 $west_outputs

# AHB-Lite slave: the macro's budget and the top's pin buffer
set ahb_inputs [get_ports {ahb_hsel ahb_hready ahb_hwrite ahb_haddr* ahb_htrans* ahb_hsize* ahb_hwdata*}]
set_input_delay {*}$fabric -max 1020 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* ahb_irq}]
set_output_delay {*}$fabric -max 1020 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Read bus from the halfway stage
set read_bus [get_ports {rb_valid rb_lane* rb_scale rb_error rb_data*}]
set_input_delay {*}$core -max 240 $read_bus
set_input_delay {*}$core -min 0 $read_bus

# Jobs, scale stream and B reports to and from the AXI strip
set from_strip [get_ports {bd_valid bd_lane* bd_error sc_credit}]
set_input_delay {*}$core -max 340 $from_strip
set_input_delay {*}$core -min 0 $from_strip
set to_strip [get_ports {job_valid job_lane* job_fmt job_src* job_dst* sc_valid sc_lane* sc_data*}]
set_output_delay {*}$core -max 270 $to_strip
set_output_delay {*}$core -min 0 $to_strip

# Maxima link to and from the lanes
set_output_delay {*}$core -max 220 [get_ports mx_req*]
set_output_delay {*}$core -min 0 [get_ports mx_req*]
set from_lanes [get_ports {mx_valid mx_data*}]
set_input_delay {*}$core -max 240 $from_lanes
set_input_delay {*}$core -min 0 $from_lanes

# Scan ports through the top's buffer trees: chain 0 on clk, chain 1 on hclk. scan_en is timed to hclk,
# as at the top: timed to clk, its bound into the hclk flops started after the core clock's latency of
# up to 430 ps at SS and missed by 28 ps at global route.
set_input_delay {*}$core -max 300 [get_ports {scan_in[0]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0]}]
set_input_delay {*}$fabric -max 300 [get_ports {scan_en scan_in[1]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_en scan_in[1]}]
set_output_delay {*}$core -max 300 [get_ports {scan_out[0]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0]}]
set_output_delay {*}$fabric -max 300 [get_ports {scan_out[1]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[1]}]
