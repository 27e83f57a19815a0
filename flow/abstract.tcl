set DESIGN_NAME $::env(DESIGN_NAME)
set RESULTS_DIR $::env(RESULTS_DIR)
set CORNER $::env(CORNER)
source [file join [file dirname [info script]] settings $DESIGN_NAME.tcl]
source [file join [file dirname [info script]] platform.tcl]

# Views of the placed partition come from placement parasitics, views of the routed one from its
# extracted wires and propagated clocks.
if {[info exists ::env(VIEW_STAGE)] && $::env(VIEW_STAGE) eq "route"} {
  read_db $RESULTS_DIR/final.odb
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  extract_parasitics -for_timing -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
  set views_dir $RESULTS_DIR/abstract_routed
} else {
  read_db $RESULTS_DIR/place.odb
  read_sdc $::env(SDC_FILE)
  source $PLATFORM_DIR/setRC.tcl
  set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock M4-$MAX_ROUTING_LAYER
  estimate_parasitics -placement
  set views_dir $RESULTS_DIR/abstract
}
file mkdir $views_dir

# TIMING VIEW
set corner [string tolower $CORNER]
write_timing_model -library_name ${DESIGN_NAME}_$corner $views_dir/${DESIGN_NAME}_$corner.lib

# CLOCK LATENCY
# The routed partition's mean register arrival for each clock, in ps, from which the top hangs
# the partition's clock pins ahead of its own registers.
if {[info exists ::env(VIEW_STAGE)] && $::env(VIEW_STAGE) eq "route"} {
  set out [open $views_dir/${DESIGN_NAME}_$corner.latency w]
  foreach clock [all_clocks] {
    puts $out [format "%s %.1f" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
  }
  close $out
}

# LAYOUT VIEW
# Every occupied layer is closed over the whole block, except that M6 stays open in the reserved
# bands, where the top routes its buses.
if {$CORNER eq "SS"} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M6"} {
      lappend bands [list [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}]]
    }
  }
  set die [$block getDieArea]
  set width [expr {[$die xMax] / $dbu}]
  set m6_rects {}
  set start 0.0
  foreach band [lsort -real -index 0 $bands] {
    lappend m6_rects [format "     RECT  0 %.3f %.3f %.3f ;" $start $width [lindex $band 0]]
    set start [lindex $band 1]
  }
  lappend m6_rects [format "     RECT  0 %.3f %.3f %.3f ;" $start $width [expr {[$die yMax] / $dbu}]]

  set lef $views_dir/$DESIGN_NAME.lef
  write_abstract_lef -bloat_occupied_layers $lef.full
  set in [open $lef.full]
  set text [read $in]
  close $in
  set pattern {(?n)^(    LAYER M6 ;\n)     RECT [^\n]*\n}
  if {[regsub $pattern $text "\\1[join $m6_rects \n]\n" text] != 1} {
    error "no M6 obstruction in the abstract of $DESIGN_NAME"
  }
  set out [open $lef w]
  puts -nonewline $out $text
  close $out
  file delete $lef.full
}
