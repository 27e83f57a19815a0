source [file join [file dirname [info script]] partition.tcl]

# FLOORPLAN
set CORE_UTILIZATION 45
set UTILIZATION_TOLERANCE 2.0
# Outline frozen from the first synthesis of control's RTL. The derived width keeps a 10 um channel
# between the macro columns, which left the cells at 43.5% of the free core. The two columns stand
# at different heights, so the die is one grid step narrower than that, for about 45%.
set DIE_AREA {67.392 250.56}

# MACROS
# Master, edge, orientation, gap and where the column stands along the edge. The scale SRAMs
# face the read bus and the scale stream on the east edge. The queue stands at the north end of
# the west edge, beside the AHB-Lite pins that fill it, and leaves the middle of that edge to the
# lookup pins and the tracker.
set MACRO_COLUMNS {
  {fakeram7_64x256 east R0 {} centre}
  {fakeram_256x64  west MY {} north}
}
set ADDITIONAL_LEFS [list \
  $::env(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
  $::env(PLATFORM_DIR)/lef/fakeram_256x64.lef]
set ADDITIONAL_LIBS [list \
  $::env(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
  $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib]

# PINS
set PIN_SIDES {
  left   {ahb_* hclk hrst_n pt_* lk*}
  right  {rb_* job_* bd_* mx_* sc_*}
  bottom {rst_n scan_en scan_in* scan_out*}
}
set CLOCK_PINS {clk}
# The read data crosses the row at these heights, as in the lanes.
set BUS_PINS {
  right rb_data*
}

# SCAN
set SCAN_CHAINS {clk {0} hclk {1}}

# CLOCK TREE
# The read bus registers sit behind one clock gate whose branch came 34 ps after the mean arrival,
# which cost about 1,500 hold buffers on the read bus inputs.
set GATE_LATE_LIMIT 10

# SPARES
# Tied-off gates for the functional ECOs, placed about the cells that the ECO will change.
set SPARE_NEAR {u_tracker.*}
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

# THRESHOLD POLICY
# The tracker's lookup compares need SLVT from placement on: with SLVT kept out of placement and the
# tree, the miss at global route grew from 31 to 57 ps. The routed layout's recovery then brings the
# share back.
set SLVT_STAGES {place cts route repair}

# ROUTING
# The tracker's lookup compares into the reader counts miss by up to 31 ps at global route, where
# the estimate has run 20 to 45 ps below the routed and extracted slack on every earlier layout of
# this partition; the repair stage on the routed layout follows. The layouts of the fabric reset's mend
# left the scale engine's select_old paths 50 to 60 ps short at global route (maxima_count to
# select_old, one or two endpoints), which the routed repair closed on the derivative's control.
set ROUTE_SETUP_LIMIT 60
# Control's read bus inputs already take hold buffers at the tree, and a further 20 ps on every
# input took 2,900 more in release 1.0, which crowded the global route into a full reroute and
# missed setup. The repair on the extracted routed layout now keeps ROUTED_HOLD_MARGIN, so no port
# margin is added here: 4 ps of it, with that repair, gave 2,089 hold cells against 1,811 in 1.0.
set PORT_HOLD_MARGIN 0
# Sign-off still read the read bus inputs' hold at +3.7 ps with the routed layout repaired to 5 ps, so
# the repair there keeps inputs 6 ps further.
set ROUTED_PORT_HOLD_MARGIN 6
# Detailed routing took ten read bus nets past the 0.32 ns slew limit at SS (worst 0.459 ns), which
# the repair on global routes did not see.
set ELECTRICAL_REPAIR 1

# SETUP ON THE ROUTED LAYOUT
# One round of setup repair on the extracted wires, with the maxima requests held to the top's need
# (constraints/kvq_ctrl.routed.sdc).
set ROUTED_SETUP_REPAIR 1
set ROUTED_SETUP_MARGIN 0
set ROUTED_SDC constraints/kvq_ctrl.routed.sdc

# 16-CHANNEL DERIVATIVE
# The derivative's layouts (FLOW_VARIANT=kvq16) take these settings with its own on top.
if {[info exists ::env(FLOW_VARIANT)] && $::env(FLOW_VARIANT) ne ""} {
  source [file join [file dirname [info script]] $::env(FLOW_VARIANT) [file tail [info script]]]
}
