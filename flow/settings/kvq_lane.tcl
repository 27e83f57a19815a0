source [file join [file dirname [info script]] partition.tcl]

# FLOORPLAN
set CORE_UTILIZATION 47
set UTILIZATION_TOLERANCE 2.0
# Outline {width height}, fixed from the netlist at 8 channels a cycle and the starting utilization.
set DIE_AREA {77.76 250.56}

# MACROS
# Master, edge of the core, orientation, the gap between stacked macros (default two halos) and
# where the column stands along the edge (default centre).
# fakeram pins are on the master's west edge, so MY turns them east. The INT8 buffers stand
# 8.64 um apart to let the maxima pins through between them.
set MACRO_COLUMNS {
  {fakeram_256x128 west MY 8.64}
  {fakeram_256x64  east R0}
}
set ADDITIONAL_LEFS [list \
  $::env(PLATFORM_DIR)/lef/fakeram_256x128.lef \
  $::env(PLATFORM_DIR)/lef/fakeram_256x64.lef]
set ADDITIONAL_LIBS [list \
  $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
  $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib]

# PINS
# Edge and port patterns. The read bus, job and write stream come from the east, the maxima go
# west to control, and the clock enters at the centre of the south edge.
set PIN_SIDES {
  left   {mx_req mx_valid mx_data*}
  right  {rb_valid rb_scale rb_data* rb_credit lj_valid lj_fmt ib_credit ws_valid ws_data* ws_credit}
  bottom {rst_n scan_en scan_in* scan_out*}
}
set CLOCK_PINS {clk}
# The read data and the maxima cross the row at these heights.
set BUS_PINS {
  right rb_data*
  left  mx_data*
}

# SCAN
# Clock and the chain numbers (bits of scan_in and scan_out) that its flops are stitched into.
set SCAN_CHAINS {clk {0 1}}

# CLOCK TREE
# The requantizer's stage gates hang at different depths of the tree: with gate_2's branch 50 ps
# after gate_3's, the lane's worst setup path at sign-off lost that much (30.5 ps, sample_2 into
# scaled_3). Gates more than 10 ps late take an earlier feed, as in control.
set GATE_LATE_LIMIT 10

# SPARES
# Tied-off gates for the functional ECOs, placed about the cells that the ECO will change.
set SPARE_NEAR {u_requant.*}
set SPARE_TIE_CELL TIELOx1_ASAP7_75t_R
set SPARE_TIE_PIN L
set SPARE_CELLS {
  NAND2x1_ASAP7_75t_R 4
  NOR2x1_ASAP7_75t_R 4
  INVx1_ASAP7_75t_R 4
  AO22x1_ASAP7_75t_R 4
  OAI21x1_ASAP7_75t_R 4
  BUFx2_ASAP7_75t_R 2
}

# 16-CHANNEL DERIVATIVE
# The derivative's layouts (FLOW_VARIANT=kvq16) take these settings with its own on top.
if {[info exists ::env(FLOW_VARIANT)] && $::env(FLOW_VARIANT) ne ""} {
  source [file join [file dirname [info script]] $::env(FLOW_VARIANT) [file tail [info script]]]
}
