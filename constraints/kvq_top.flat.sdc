# SRAM DERATE
# The partitions' SRAMs have a typical view only, so they carry twice the cell derate, as in the
# lane's and control's own constraints. The top's constraints have no SRAM to derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# CONTROL'S REGISTER CROSSING
# Control bounds every path between clk and hclk by one core period and takes it out of hold, for its
# handshake and synchronizers. Flat, its clock-to-clock exceptions would also reach the top's own
# crossings, so they are tied to control's registers instead. Control has no path from an input pin
# to an output pin, so every crossing that passes its pins starts or ends at one of these registers.
set control_registers {clk {} hclk {}}
foreach clock {clk hclk} {
  foreach register [all_registers -clock $clock] {
    if {[string match u_ctrl/* [get_full_name $register]]} {
      dict lappend control_registers $clock $register
    }
  }
}
foreach {launch capture} {hclk clk clk hclk} {
  set_max_delay 888 -ignore_clock_latency -from [get_clocks $launch] -to [dict get $control_registers $capture]
  set_max_delay 888 -ignore_clock_latency -from [dict get $control_registers $launch] -to [get_clocks $capture]
  set_false_path -hold -from [get_clocks $launch] -to [dict get $control_registers $capture]
  set_false_path -hold -from [dict get $control_registers $launch] -to [get_clocks $capture]
}
