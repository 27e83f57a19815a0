# CLOCK
create_clock -name clk -period 888 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# SCAN ENABLE
# scan_en is held low in functional operation, so sign-off holds it at 0 in this mode and at 1 in
# shift. The layout flow (KVQ_LAYOUT) leaves it free, so that the chains' shift paths, which case
# analysis would cut at the scan multiplexers, still get their hold repair.
if {![info exists ::env(KVQ_LAYOUT)]} {
    set_case_analysis 0 [get_ports scan_en]
}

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
set outside [at_mean_arrival clk]

# Reset from the top's last distribution register
set_input_delay {*}$outside -max 140 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Read bus and page formats from the halfway stage
set read_bus [get_ports {rb_valid rb_scale rb_data* lj_valid lj_fmt}]
set_input_delay {*}$outside -max 230 $read_bus
set_input_delay {*}$outside -min 0 $read_bus

# Credits and write stream to and from the AXI strip
set from_strip [get_ports ws_credit]
set_input_delay {*}$outside -max 290 $from_strip
set_input_delay {*}$outside -min 0 $from_strip
set to_strip [get_ports {rb_credit ib_credit ws_valid ws_data*}]
set_output_delay {*}$outside -max 220 $to_strip
set_output_delay {*}$outside -min 0 $to_strip

# Maxima link to and from control
set_input_delay {*}$outside -max 290 [get_ports mx_req]
set_input_delay {*}$outside -min 0 [get_ports mx_req]
set to_control [get_ports {mx_valid mx_data*}]
set_output_delay {*}$outside -max 220 $to_control
set_output_delay {*}$outside -min 0 $to_control

# Scan ports through the top's buffer trees
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max 300 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 300 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
