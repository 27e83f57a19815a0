set DESIGN_NAME $::env(DESIGN_NAME)
set RESULTS_DIR $::env(RESULTS_DIR)
set PLATFORM_DIR $::env(PLATFORM_DIR)
set REPORTS_DIR $RESULTS_DIR/reports
source [file join [file dirname [info script]] settings $DESIGN_NAME.tcl]

source [file join [file dirname [info script]] corners.tcl]

read_db $RESULTS_DIR/route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $PLATFORM_DIR/setRC.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $CLOCK_MIN_LAYER-$MAX_ROUTING_LAYER
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
set block [ord::get_db_block]

# EXTRACTION
proc extract {} {
  global PLATFORM_DIR
  # A layout that the router left with shorts is extracted despite them.
  if {[catch {extract_parasitics -for_timing -ext_model_file $PLATFORM_DIR/rcx_patterns.rules}]} {
    extract_parasitics -for_timing -ext_model_file $PLATFORM_DIR/rcx_patterns.rules -allow_connection_faults
  }
}
proc violators {path} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set out [open $path w]
  puts $out $text
  close $out
  regexp -all {VIOLATED} $text
}

# REPAIR ON THE ROUTED LAYOUT
# Detailed routing lengthens some nets beyond what the repair at global route saw. The limits are
# repaired on the extracted wires, and only the nets whose pins changed are routed again. A round's
# own routing can push another net over, so a second round follows where needed.
# Hold on the extracted wires can fall below what the repair on global routes left: control's
# routed layout read -6.0 ps here and -1.4 ps at sign-off on scan inputs. A round then repairs hold to
# ROUTED_HOLD_MARGIN as well, and routes the changed nets again.
proc worst_hold {} {
  with_output_to_variable text {report_worst_slack -min -digits 3}
  if {![regexp {worst slack min (-?[0-9.]+)} $text -> slack]} {
    error "no worst hold slack in: $text"
  }
  return $slack
}

# Input hold is kept ROUTED_PORT_HOLD_MARGIN ps further, against min input delays lowered by that
# much until the rounds are done, where sign-off's own pick of the budgets' reference register reads
# input hold lower than the flow.
proc lower_input_hold_delays {margin path} {
  write_sdc $path
  set in [open $path]
  foreach line [split [read $in] \n] {
    if {[regexp {^set_input_delay (\S+) (.* -min .*)$} $line -> value rest]} {
      eval set_input_delay [expr {$value - $margin}] $rest
    }
  }
  close $in
  file delete $path
}

# Masters of every instance, before a round of repair changes them
proc instance_masters {} {
  global block
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# After a round's repair: legalizes, routes again every net on a cell that is new or has another master
# than in masters, and returns the count of those nets.
proc route_changed {masters drc_report} {
  global block
  detailed_placement
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set changed [$net getName] $net
        }
      }
    }
  }
  dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  if {[dict size $changed] > 0} {
    detailed_route -output_drc $drc_report -verbose 1
  }
  return [dict size $changed]
}

if {![info exists ROUTED_PORT_HOLD_MARGIN]} {
  set ROUTED_PORT_HOLD_MARGIN 0
}
extract
if {$ROUTED_PORT_HOLD_MARGIN > 0} {
  lower_input_hold_delays $ROUTED_PORT_HOLD_MARGIN $REPORTS_DIR/repair_port_delays.sdc
}
set count [violators $REPORTS_DIR/repair_before.rpt]
set hold [worst_hold]
puts "Repair: $count limit violations and worst hold $hold ps before repair"
for {set round 1} {(($ELECTRICAL_REPAIR && $count > 0) || $hold < $ROUTED_HOLD_MARGIN) && $round <= 2} {incr round} {
  set masters [instance_masters]
  remove_fillers
  global_route -start_incremental
  if {$ELECTRICAL_REPAIR && $count > 0} {
    repair_design
  }
  if {$hold < $ROUTED_HOLD_MARGIN} {
    repair_hold $ROUTED_HOLD_MARGIN
  }
  set changed [route_changed $masters $REPORTS_DIR/repair_drc.rpt]
  filler_placement $FILL_CELLS
  global_connect
  extract
  set count [violators $REPORTS_DIR/repair_round$round.rpt]
  set hold [worst_hold]
  puts "Repair round $round: $changed nets routed again, $count limit violations and worst hold $hold ps left"
}

# THRESHOLD RECOVERY
# Setup repair swaps cells to SLVT freely, which took control past the SLVT share of the
# specification. SLVT cells whose outputs keep SLVT_RECOVERY_SLACK at the setup corner go back to
# LVT, most slack first, a tenth of them at a time. LVT has the same footprint, so no wire changes.
# A batch that takes the worst setup slack of every corner below the lower of its value before and SETUP_MARGIN is
# taken back, and the recovery stops there.
if {$ROUTED_PORT_HOLD_MARGIN > 0} {
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

proc worst_setup {} {
  with_output_to_variable text {report_worst_slack -max -digits 3}
  if {![regexp {worst slack max (-?[0-9.]+)} $text -> slack]} {
    error "no worst slack in: $text"
  }
  return $slack
}
proc slvt_share {block} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} {
      incr slvt
    }
  }
  list $slvt $cells
}

# SETUP ON THE ROUTED LAYOUT
# A level that sets ROUTED_SETUP_REPAIR gets one round of setup repair on the extracted wires, to
# ROUTED_SETUP_MARGIN, with the constraints of ROUTED_SDC (if set) read on top of its own for that
# round alone; hold is held to ROUTED_HOLD_MARGIN in the same round, and the changed nets are routed
# again. The threshold recovery below then keeps the slack that the round left.
if {![info exists ROUTED_SETUP_REPAIR]} {
  set ROUTED_SETUP_REPAIR 0
}
if {$ROUTED_SETUP_REPAIR} {
  if {[info exists ROUTED_SDC]} {
    read_sdc $ROUTED_SDC
    set_propagated_clock [all_clocks]
  }
  set setup [worst_setup]
  puts "Routed setup repair: worst setup $setup ps before, margin $ROUTED_SETUP_MARGIN ps"
  if {$setup < $ROUTED_SETUP_MARGIN} {
    set masters [instance_masters]
    remove_fillers
    global_route -start_incremental
    repair_timing -setup -setup_margin $ROUTED_SETUP_MARGIN
    if {[worst_hold] < $ROUTED_HOLD_MARGIN} {
      repair_hold $ROUTED_HOLD_MARGIN
    }
    set changed [route_changed $masters $REPORTS_DIR/repair_setup_drc.rpt]
    filler_placement $FILL_CELLS
    global_connect
    extract
    puts "Routed setup repair: $changed nets routed again, worst setup [worst_setup] ps, worst hold [worst_hold] ps"
  }
  if {[info exists ROUTED_SDC]} {
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
  }
}

set db [ord::get_db]
set vt_report [open $REPORTS_DIR/repair_vt.rpt w]
lassign [slvt_share $block] slvt cells
puts $vt_report [format "before: %d SLVT of %d cells (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
set candidates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} lvt_name]} {
    continue
  }
  set lvt [$db findMaster $lvt_name]
  if {$lvt eq "NULL"} {
    continue
  }
  set slack 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set pin_slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
      if {$pin_slack ne "" && $pin_slack < $slack} {
        set slack $pin_slack
      }
    }
  }
  if {$slack > $SLVT_RECOVERY_SLACK && $slack < 1e9} {
    lappend candidates [list $inst $slack [$inst getMaster] $lvt]
  }
}
set candidates [lsort -real -decreasing -index 1 $candidates]
set before [worst_setup]
set floor [expr {min($before, $SETUP_MARGIN)}]
set batch [expr {max(1, [llength $candidates] / 10)}]
set swapped 0
for {set start 0} {$start < [llength $candidates]} {incr start $batch} {
  set group [lrange $candidates $start [expr {$start + $batch - 1}]]
  foreach candidate $group {
    lassign $candidate inst slack slvt_master lvt
    $inst swapMaster $lvt
  }
  set after [worst_setup]
  if {$after < $floor} {
    foreach candidate $group {
      lassign $candidate inst slack slvt_master lvt
      $inst swapMaster $slvt_master
    }
    puts $vt_report [format "batch from %d taken back: worst setup %.1f ps below %.1f ps" $start $after $floor]
    break
  }
  incr swapped [llength $group]
  puts $vt_report [format "batch from %d: %d cells to LVT, worst setup %.1f ps" $start [llength $group] $after]
}
lassign [slvt_share $block] slvt cells
puts $vt_report [format "after: %d SLVT of %d cells (%.1f%%), %d swapped of %d candidates, worst setup %.1f ps before and %.1f ps after" \
  $slvt $cells [expr {100.0 * $slvt / $cells}] $swapped [llength $candidates] $before [worst_setup]]
close $vt_report

# SUPPLIES
source [file join [file dirname [info script]] supplies.tcl]
set supply_faults [supply_faults $REPORTS_DIR repair]

# CHECKPOINT
write_db $RESULTS_DIR/final.odb
write_def $RESULTS_DIR/final.def
write_verilog $RESULTS_DIR/final.v

# REPORTS
report_checks -path_delay max -scenes $setup_scene -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} > $REPORTS_DIR/repair_setup.rpt
report_checks -path_delay min -scenes $hold_scene -group_path_count 5 -format full_clock_expanded \
  > $REPORTS_DIR/repair_hold.rpt
report_wns -max
report_wns -min

foreach fault $supply_faults {
  puts "Repair check failed: $fault"
}
if {[llength $supply_faults] > 0} {
  exit 1
}
