# METAL-ONLY CHANGE: ROUTING
# Routes the changed nets of the metal-only change in a session of their own. scripts/metal_def.py has
# made every other net special, so the router treats their wires as fixed and moves none of them (the
# sign-off command's notes, closing, section ECOs). The changed nets may use M2 to M4 and reach their pins
# on M1, so no wire or via from V4 up is drawn.
set DESIGN_NAME $::env(DESIGN_NAME)
set RESULTS_DIR $::env(RESULTS_DIR)
set PLATFORM_DIR $::env(PLATFORM_DIR)
set REPORTS_DIR $RESULTS_DIR/reports
file mkdir $REPORTS_DIR
source [file join [file dirname [info script]] settings $DESIGN_NAME.tcl]

read_lef $PLATFORM_DIR/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $PLATFORM_DIR/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $ADDITIONAL_LEFS {
  read_lef $lef
}
read_def $::env(ROUTE_IN_DEF)
set_thread_count $::env(NUM_CORES)

set top_layer $::env(METAL_TOP_LAYER)
set_routing_layers -signal $MIN_ROUTING_LAYER-$top_layer -clock $MIN_ROUTING_LAYER-$top_layer
global_route -congestion_report_file $REPORTS_DIR/metal_congestion.rpt
detailed_route -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $top_layer \
  -output_drc $REPORTS_DIR/metal_drc.rpt -verbose 1

set in [open $REPORTS_DIR/metal_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $in]]
close $in
puts "metal route: $violations violations"
write_def $::env(ROUTE_OUT_DEF)
if {$violations > 0} {
  puts "metal route check failed: $violations router violations"
  exit 1
}
