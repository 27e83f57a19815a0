set DESIGN_NAME $::env(DESIGN_NAME)
set RESULTS_DIR $::env(RESULTS_DIR)
set PLATFORM_DIR $::env(PLATFORM_DIR)
set REPORTS_DIR $RESULTS_DIR/reports
source [file join [file dirname [info script]] settings $DESIGN_NAME.tcl]

source [file join [file dirname [info script]] corners.tcl]

read_db $RESULTS_DIR/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $PLATFORM_DIR/setRC.tcl
set_wire_rc -clock -layer $CLOCK_WIRE_LAYER
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $CLOCK_MIN_LAYER-$MAX_ROUTING_LAYER
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
set failures {}

proc report_stage {stage} {
  global REPORTS_DIR setup_scene hold_scene
  report_checks -path_delay max -scenes $setup_scene -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} > $REPORTS_DIR/${stage}_setup.rpt
  report_checks -path_delay min -scenes $hold_scene -group_path_count 5 -format full_clock_expanded \
    > $REPORTS_DIR/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $REPORTS_DIR/${stage}_electrical.rpt
  report_check_types -scenes $setup_scene -max_delay > $REPORTS_DIR/${stage}_summary.rpt
  report_check_types -scenes $hold_scene -min_delay >> $REPORTS_DIR/${stage}_summary.rpt
  report_tns -max >> $REPORTS_DIR/${stage}_summary.rpt
  report_tns -min >> $REPORTS_DIR/${stage}_summary.rpt
  report_clock_skew >> $REPORTS_DIR/${stage}_summary.rpt
  report_design_area >> $REPORTS_DIR/${stage}_summary.rpt
  puts "$stage:"
  report_wns -max
  report_tns -max
  report_wns -min
  report_tns -min
}

# GLOBAL ROUTE
# Overflow stops the run here: the congestion report then shows where.
global_route -congestion_report_file $REPORTS_DIR/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route_before_repair

# REPAIR ON GLOBAL ROUTES
# Input hold is repaired against min delays lowered by PORT_HOLD_MARGIN, and the constraints
# are read again once the repair is done.
set port_constraints $REPORTS_DIR/route_port_delays.sdc
write_sdc $port_constraints
set in [open $port_constraints]
foreach line [split [read $in] \n] {
  if {[regexp {^set_input_delay (\S+) (.* -min .*)$} $line -> value rest]} {
    eval set_input_delay [expr {$value - $PORT_HOLD_MARGIN}] $rest
  }
}
close $in
file delete $port_constraints

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $SETUP_MARGIN
repair_hold $HOLD_MARGIN
detailed_placement
global_route -end_incremental -congestion_report_file $REPORTS_DIR/congestion_repair.rpt
# Where the incremental route clears its overflow only round the new cells, detailed routing on
# those guides began with three times the violations of a full global route (56,000 against 15,000
# at control) and did not converge, so the repaired layout is routed globally anew.
global_route -congestion_report_file $REPORTS_DIR/congestion_repair.rpt
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_stage global_route
write_db $RESULTS_DIR/global_route.odb

# Detailed routing is not started on a layout that misses setup by more than the wires'
# extraction usually wins back.
with_output_to_variable worst {report_worst_slack -max -digits 3}
regexp {(-?[0-9.]+)\s*$} [string trim $worst] -> worst_slack
if {$worst_slack < -$ROUTE_SETUP_LIMIT} {
  puts "Route check failed: setup misses by [expr {-$worst_slack}] ps at global route"
  exit 1
}

# DETAILED ROUTE
# A call ends at the router's time limit even while its count still falls. A further call goes on
# from the wires that the last one left, as long as each call lowers the count.
proc violation_count {path} {
  set in [open $path]
  set count [regexp -all -line {^violation type:} [read $in]]
  close $in
  return $count
}
set violations -1
for {set call 1} {$call <= $ROUTE_CALLS} {incr call} {
  detailed_route -output_drc $REPORTS_DIR/route_drc.rpt -verbose 1
  set count [violation_count $REPORTS_DIR/route_drc.rpt]
  puts "detailed route call $call: $count violations"
  if {$count == 0 || ($violations >= 0 && $count >= $violations)} {
    break
  }
  set violations $count
}

# FILL AND SUPPLIES
filler_placement $FILL_CELLS
global_connect
set placement_log ""
if {[catch {tee -variable placement_log {check_placement -verbose}}] || [regexp -nocase {violat|fail} $placement_log]} {
  lappend failures "illegal placement after fill"
}

# CHECKPOINT
write_db $RESULTS_DIR/route.odb

# REPORTS
extract_parasitics -for_timing -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
report_stage route

foreach failure $failures {
  puts "Route check failed: $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
