source [file join [file dirname [info script]] common.tcl]

set PARTITION_BUILD [file dirname $::env(RESULTS_DIR)]

# FLOORPLAN
# From west to east: the port buffer strip, control, the four lanes and the AXI strip, with the
# bus channel under the row. Partition origins sit on the 1.728 um by 8.64 um grid where the rows
# and every layer's tracks repeat.
set PARTITION_ORDER {kvq_ctrl kvq_lane}
set PARTITION_GRID 1.728
set PORT_STRIP_WIDTH 8.64
set CHANNEL_WIDTH 10.368
set BUS_CHANNEL_HEIGHT 8.64
set NORTH_MARGIN 8.64
set MACRO_PLACE_HALO 1.08
set MACRO_COLUMNS {}
set DIE_AREA {}
set ADDITIONAL_LEFS {}
set ADDITIONAL_LIBS {}
foreach partition {kvq_lane kvq_ctrl} {
  lappend ADDITIONAL_LEFS $PARTITION_BUILD/$partition/abstract_routed/$partition.lef
  lappend ADDITIONAL_LIBS $PARTITION_BUILD/$partition/abstract_routed/${partition}_%CORNER%.lib
}

# UNITS
# Name patterns of the top's own units. The logic between their registers joins them by
# connectivity (units.tcl).
set PLACE_UNITS {
  axi     {u_axi_write.* u_axi_read.* u_dispatch.*}
  halfway {u_links.rb_* u_links.lj_*}
  maxima  {u_links.mx_*}
  reset   {u_reset.u_core_sync.* u_reset.trunk_n*}
}
set GUIDE_FANOUT_LIMIT 40
set GUIDE_ROUNDS 6

# AXI STRIP
# The axi unit needs its cell area, grown by the scan swap and repair, at its own utilization.
# The strip takes what the outline of about 2:1 leaves, if that is more, and the part west of
# the unit's guide stays free for the repeaters and wires of the buses that turn west there.
set AXI_STRIP_UTILIZATION 40
set AXI_STRIP_GROWTH 1.5
set ASPECT_RATIO 2.0

# PLACEMENT GUIDES
# The AXI managers, gather buffers and dispatcher stay in the AXI strip, and the core reset's
# synchronizer and trunk in the bus channel at the centre of the row. The maxima merge stands in
# the channel between control and lane 0, whose maxima pins face each other across it.
# The read bus's halfway stage stands in a channel's width east of lane 3, so that every bit
# crosses the lanes once, westwards. Between lanes 1 and 2 each bit crossed lanes 2 and 3 twice,
# to the stage and back to their pins, which filled the bands over them to 183% of what detailed
# routing can take (runs/route-4.rst).
set PLACE_GUIDES_TCL guides_top.tcl
set CHANNEL_GUIDES {
  halfway {u_lane3 {}}
  maxima  {u_ctrl u_lane0}
}
set RESET_GUIDE_WIDTH 40.0

# BUS STAGES
# The read bus register and the halfway stage are placed bit by bit at the height of the bit's
# axr_rdata pin, which is that of the partitions' rb_data pins, in the AXI strip against the east
# edge and in the halfway channel. The write stream register stands at the height of the partition
# pin that drives it, west of the read bus register. Left to the placer, each of them gathered at
# the ends of its column, and every bit climbed the channels to its band or pin.
set BUS_STAGES {
  u_axi_read.bus_data {axr_rdata east}
  u_axi_write.in_data {D east}
  u_links.rb_data_n   {axr_rdata halfway}
}

# REPAIR
# Sign-off read the worst setup path 10.6 ps below the flow's extraction on the routed top (runs/route-4.rst),
# so the repairs and the SLVT recovery keep 20 ps in hand.
set SETUP_MARGIN 20
# The repairs also buffer nets into and over the partitions against crosstalk, which no limit asks
# for. On the top that took 11,704 buffers in 9,491 nets at global route, so it is off here.
set CROSSTALK_REPAIR 0

# ROUTING
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M7
set IO_PLACER_H M4
set IO_PLACER_V M5

# POWER GRID
set PDN_TCL pdn_top.tcl
set PDN_RAIL_PITCH 0.54
set PDN_M5_WIDTH 0.12
set PDN_M5_SPACING 0.072
set PDN_M5_PITCH 5.4
set PDN_M5_OFFSET 0.3
set PDN_M6_WIDTH 0.288
set PDN_M6_SPACING 0.096
set PDN_M7_WIDTH 0.544
set PDN_M7_SPACING 0.128
# An eighth of the lane pitch of 88.128 um
set PDN_M7_PITCH 11.016
# pdngen's V6 arrays stand 34 nm apart, where the rule deck asks for 45.
set PDN_V6_CUT_PITCH {0.08 0.08}

# PINS
set PIN_SIDES {
  left   {ahb_* hclk hrst_n pt_* lk*}
  right  {axr_* axw_*}
  bottom {rst_n scan_en scan_in* scan_out*}
}
set CLOCK_PINS {clk}
# The read data pins stand at the heights of the partitions' read bus pins, which the bus stage
# in the AXI strip and the halfway stage repeat, so that each bit runs on one M6 track.
source [file join [file dirname [info script]] bands.tcl]
set BUS_PINS {
  right axr_rdata*
}
set BAND_ORIGIN $BUS_CHANNEL_HEIGHT
set BUS_PIN_STEP 2

# SCAN
set SCAN_CHAINS {clk {10}}
# The write gather's word registers lie bit by bit beside those of the other words and gathers,
# each word behind its own gate, so the chain of placement stepped between far branches at almost
# every flop: about 5,000 hold buffers in release 1.0, against 940 with the chain in tree order.
set SCAN_REORDER 1
# The read bus register behind the axr_rdata pins takes an early leaf: on ordinary leaves its bits
# held 1,943 of the top's 2,790 hold cells.
set EARLY_REGISTERS {u_axi_read.bus_data*}
# With the limit at 38 ps the furthest group's lead grew to 45.7 ps on the routed layout, over the
# port skew limit of 44.4 (whole run at c3b96a2), and at 30 it grew to 45.7 ps again on the top of the
# fabric reset's mend (whole run at 5c0de12): the estimate here keeps 20, as the derivative's top does
# (40.9 ps routed), and a group whose feed brings it further takes a weaker buffer on that feed.
set EARLY_LEAD_LIMIT 20
set EARLY_BUFFERS {BUFx12_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L}

# SPARE ISLANDS
# The top's cells lie along about 1.1 mm of channels and strips 6 to 10 um wide, so islands within
# 20 um of every cell took 1,656 spares, 7% of the level (runs/spares-1.rst). Rows of islands every
# 51.6 um give about a third of that with every cell within 30 um.
set ISLAND_REACH 30.0

# CLOCK TREE
# The partitions' clock pins are sinks of the top's tree, which the builder balances by the clock
# tree path in each partition's view.
set PARTITION_MASTERS {kvq_lane kvq_ctrl}

# ROUTING
# The top's first pass is routed for its sign-off report although its global route misses by up to
# 60 ps (AXI write ready inputs into the credit counters, and the read bus from the halfway stage
# into control); those paths are listed as open.
set ROUTE_SETUP_LIMIT 70

# SETUP ON THE ROUTED LAYOUT
# One round of setup repair on the extracted wires: the layouts of the fabric reset's mend left the
# AXI handshake inputs' paths 3 to 5 ps short in flat timing after the routed layout's repair.
set ROUTED_SETUP_REPAIR 1
set ROUTED_SETUP_MARGIN 10

# 16-CHANNEL DERIVATIVE
# The derivative's layouts (FLOW_VARIANT=kvq16) take these settings with its own on top.
if {[info exists ::env(FLOW_VARIANT)] && $::env(FLOW_VARIANT) ne ""} {
  source [file join [file dirname [info script]] $::env(FLOW_VARIANT) [file tail [info script]]]
}
