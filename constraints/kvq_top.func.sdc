# CLOCKS
create_clock -name clk -period 888 [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 27 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# RESET SYNCHRONIZERS
# rst_n and hrst_n are asynchronous at the pins and reach only the clear pins of their two-flop
# synchronizers, so the release is bounded by one core period instead of a recovery check against a
# launching edge that does not exist. The core synchronizer feeds the distribution registers below. The
# fabric synchronizer drives control's hrst_n itself: its assertion passes the synchronizer's clear arc
# and reaches control's hclk flops at any time with respect to hclk, within the same bound, and control's
# fabric half decides no state that outlives the reset by more than one flop (doc/plan.rst, "Clocks,
# resets and modes"); its release leaves the second stage on an hclk edge and is timed as an hclk path.
set_max_delay 888 -ignore_clock_latency -from [get_ports {rst_n hrst_n}]
# An asynchronous pin has no launching edge for a hold check.
set_false_path -hold -from [get_ports {rst_n hrst_n}]

# REGISTER CROSSING
# Control's hclk side samples the core reset from the top's distribution register through its own
# two-flop synchronizer, and control's routed view carries that as an arc from rst_n to hclk. The
# crossing is bounded by one core period, as inside control.
set_max_delay 888 -ignore_clock_latency -from [get_pins {u_reset.ctrl_leaf_n$_DFF_P_/CLK}] -to [get_clocks hclk]
# clk and hclk are asynchronous, so the crossing has no edge pair for a hold check.
set_false_path -hold -from [get_pins {u_reset.ctrl_leaf_n$_DFF_P_/CLK}] -to [get_clocks hclk]

# SCAN ENABLE
# scan_en is held low in functional operation, so sign-off and flat timing hold it at 0 in this mode
# and at 1 in shift. The layout flow (KVQ_LAYOUT) leaves it free, so that the chains' shift paths,
# which case analysis would cut at the scan multiplexers, still get their hold repair.
if {![info exists ::env(KVQ_LAYOUT)]} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Timed to hclk in the flow, so control's hclk flops take it in one fabric period. Its paths into
    # the clk flops of every level are bounded by one core period, since it is static outside shift.
    set_max_delay 888 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks clk]
    # clk and hclk are asynchronous, so that crossing has no edge pair for a hold check.
    set_false_path -hold -from [get_ports scan_en] -to [get_clocks clk]
}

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
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Resets, asynchronous at the pins: the delays only give each pin its clock, and the bound on
# the synchronizers times the release.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$fabric 0 [get_ports hrst_n]

# AXI4 read and write managers on the east edge
set axi_inputs [get_ports {axr_arready axr_rvalid axr_rdata* axr_rresp* axr_rlast axw_awready axw_wready axw_bvalid axw_bresp*}]
set_input_delay {*}$core -max 355 $axi_inputs
set_input_delay {*}$core -min 0 $axi_inputs
set axi_outputs [get_ports {axr_arvalid axr_araddr* axr_arlen* axr_arsize* axr_arburst* axr_rready axw_awvalid axw_awaddr* axw_awlen* axw_awsize* axw_awburst* axw_wvalid axw_wdata* axw_wlast axw_bready}]
set_output_delay {*}$core -max 355 $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs

# Lookup and page-table ports on the west edge
set west_inputs [get_ports {lk*_req_valid lk*_req_op lk*_req_page* pt_ready}]
set_input_delay {*}$core -max 440 $west_inputs
set_input_delay {*}$core -min 0 $west_inputs
set west_outputs [get_ports {lk*_req_ready lk*_rsp_valid lk*_rsp_status* pt_valid pt_src_page* pt_dst_page* pt_fmt}]
set_output_delay {*}$core -max 440 $west_outputs
set_output_delay {*}$core -min 0 $west_outputs

# AHB-Lite slave on the west edge
set ahb_inputs [get_ports {ahb_hsel ahb_hready ahb_hwrite ahb_haddr* ahb_htrans* ahb_hsize* ahb_hwdata*}]
set_input_delay {*}$fabric -max 1000 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* ahb_irq}]
set_output_delay {*}$fabric -max 1000 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Scan ports, static in functional mode; chain 9 is control's hclk chain
set core_chains {0 1 2 3 4 5 6 7 8 10}
set core_scan_inputs [get_ports [lmap chain $core_chains { string cat scan_in\[$chain\] }]]
set core_scan_outputs [get_ports [lmap chain $core_chains { string cat scan_out\[$chain\] }]]
set_input_delay {*}$core -max 100 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 100 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$fabric -max 100 [get_ports {scan_en scan_in[9]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_en scan_in[9]}]
set_output_delay {*}$fabric -max 100 [get_ports {scan_out[9]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[9]}]
