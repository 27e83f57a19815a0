set DESIGN_NAME $::env(DESIGN_NAME)
set RESULTS_DIR $::env(RESULTS_DIR)
set SPEF_FILE $::env(SPEF_FILE)
source [file join [file dirname [info script]] settings $DESIGN_NAME.tcl]
source [file join [file dirname [info script]] platform.tcl]

# PARASITICS
# ASAP7 has a single rule set, so the routed extraction serves every corner. A placed level
# only gets the placement estimate, which is for trying out flat timing before it is routed.
if {[info exists ::env(SPEF_STAGE)] && $::env(SPEF_STAGE) eq "place"} {
  read_db $RESULTS_DIR/place.odb
  source $PLATFORM_DIR/setRC.tcl
  set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock M4-$MAX_ROUTING_LAYER
  file mkdir [file dirname $SPEF_FILE]
  estimate_parasitics -placement -spef_file $SPEF_FILE.estimate
  # The estimate is marked under the header line, so that flat timing can tell it from an extraction.
  set in [open $SPEF_FILE.estimate]
  set out [open $SPEF_FILE.part w]
  puts $out [gets $in]
  puts $out "// placement estimate"
  fcopy $in $out
  close $in
  close $out
  file delete $SPEF_FILE.estimate
} else {
  read_db $RESULTS_DIR/final.odb
  # A layout that the router left with shorts or opens is extracted despite them, and its SPEF says
  # so under the header line.
  set faults ""
  if {[catch {extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules} message]} {
    puts "Extraction refused ($message); extracting despite the connection faults"
    extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules -allow_connection_faults
    set faults $message
  }
  write_spef $SPEF_FILE.written
  set in [open $SPEF_FILE.written]
  set out [open $SPEF_FILE.part w]
  puts $out [gets $in]
  if {$faults ne ""} {
    puts $out "// extracted despite connection faults: $faults"
  }
  fcopy $in $out
  close $in
  close $out
  file delete $SPEF_FILE.written
}

# Renamed only once written in full, so that an interrupted run leaves no SPEF behind.
if {![file exists $SPEF_FILE.part] || [file size $SPEF_FILE.part] == 0} {
  puts "SPEF check failed: nothing written for $DESIGN_NAME"
  exit 1
}
file rename -force $SPEF_FILE.part $SPEF_FILE
puts "SPEF of $DESIGN_NAME: $SPEF_FILE"
