# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 27 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# MODE
# Scan shift holds the enable high, which also opens every clock gate through its test enable.
set_case_analysis 1 [get_ports scan_en]

# RESET SYNCHRONIZERS
# rst_n and hrst_n are asynchronous at the pins and reach only the clear pins of their two-flop
# synchronizers, so the release is bounded by one core period instead of a recovery check against a
# launching edge that does not exist. The fabric synchronizer's assertion also passes its clear arc into
# control's hclk flops, within the same bound.
set_max_delay 888 -ignore_clock_latency -from [get_ports {rst_n hrst_n}]
# An asynchronous pin has no launching edge for a hold check.
set_false_path -hold -from [get_ports {rst_n hrst_n}]

# VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {lk*_req_ready lk*_rsp_valid lk*_rsp_status* pt_valid pt_src_page* pt_dst_page* pt_fmt ahb_hreadyout ahb_hresp ahb_hrdata* ahb_irq}]

# PORT BUDGETS
# The tester drives and samples every port 3.0 ns from the edge.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Resets, asynchronous at the pins: the delays only give each pin its clock, and the bound on
# the synchronizers times the release.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$fabric 0 [get_ports hrst_n]

set core_inputs [get_ports {axr_arready axr_rvalid axr_rdata* axr_rresp* axr_rlast axw_awready axw_wready axw_bvalid axw_bresp* lk*_req_valid lk*_req_op lk*_req_page* pt_ready}]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set core_outputs [get_ports {axr_arvalid axr_araddr* axr_arlen* axr_arsize* axr_arburst* axr_rready axw_awvalid axw_awaddr* axw_awlen* axw_awsize* axw_awburst* axw_wvalid axw_wdata* axw_wlast axw_bready lk*_req_ready lk*_rsp_valid lk*_rsp_status* pt_valid pt_src_page* pt_dst_page* pt_fmt}]
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

set ahb_inputs [get_ports {ahb_hsel ahb_hready ahb_hwrite ahb_haddr* ahb_htrans* ahb_hsize* ahb_hwdata*}]
set_input_delay {*}$fabric -max 3000 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* ahb_irq}]
set_output_delay {*}$fabric -max 3000 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Scan chains; chain 9 is control's hclk chain
set core_chains {0 1 2 3 4 5 6 7 8 10}
set core_scan_inputs [get_ports [concat scan_en [lmap chain $core_chains { string cat scan_in\[$chain\] }]]]
set core_scan_outputs [get_ports [lmap chain $core_chains { string cat scan_out\[$chain\] }]]
set_input_delay {*}$core -max 3000 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 3000 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$fabric -max 3000 [get_ports {scan_in[9]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$fabric -max 3000 [get_ports {scan_out[9]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[9]}]
