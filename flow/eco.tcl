set DESIGN_NAME $::env(DESIGN_NAME)
set RESULTS_DIR $::env(RESULTS_DIR)
set PLATFORM_DIR $::env(PLATFORM_DIR)
set REPORTS_DIR $RESULTS_DIR/reports
file mkdir $REPORTS_DIR
source [file join [file dirname [info script]] settings $DESIGN_NAME.tcl]

source [file join [file dirname [info script]] corners.tcl]

read_db $::env(BASE_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $PLATFORM_DIR/setRC.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $CLOCK_MIN_LAYER-$MAX_ROUTING_LAYER
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
set db [ord::get_db]
set block [ord::get_db_block]

# NETS OF THE RTL SIGNALS
# Written from the base netlist by scripts/eco_nets.py: signal, first net, polarity.
source $::env(ECO_NETS)
set signals [dict create]
foreach {signal net polarity} $eco_nets {
  set found [$block findNet $net]
  if {$found eq "NULL"} {
    set found [$block findNet [string map {[ \\[ ] \\]} $net]]
  }
  if {$found eq "NULL"} {
    error "eco: no net $net for $signal in the base database"
  }
  dict lappend signals $signal [list $found [expr {$polarity eq "true"}]]
}

proc signal_exists {signal} {
  dict exists $::signals $signal
}

# {net true?} of an RTL signal, the first of its nets
proc signal {signal} {
  lindex [signal_nets $signal] 0
}

# {net true?} of every net that synthesis built for the signal on its own
proc signal_nets {signal} {
  if {![dict exists $::signals $signal]} {
    error "eco: no net carries $signal"
  }
  dict get $::signals $signal
}

# EDIT PROCEDURES
# Every net whose pins change is kept in touched, and every cell that the edits create or take
# from the spares in edited.
set touched [dict create]
set edited [dict create]
set eco_index 0
set spares_used 0
set cells_added 0

proc touch {net} {
  dict set ::touched [$net getName] $net
}

proc spare_is_free {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL" || [$net getName] ne "spare_tie_lo"} { return 0 }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      return 0
    }
  }
  return 1
}

# A free spare of one of the masters nearest to (x, y), else a new cell of the first master. A spare
# further than SPARE_REACH is passed over, because its wires would cost more than a new cell.
set SPARE_REACH [expr {round(15 * [$block getDbUnitsPerMicron])}]
proc place_cell {masters x y} {
  global block db SPARE_REACH
  set best ""
  set best_distance $SPARE_REACH
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [$inst getMaster] eq "NULL"} { continue }
    if {[lsearch -exact $masters [[$inst getMaster] getName]] < 0 || ![spare_is_free $inst]} { continue }
    lassign [$inst getLocation] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best ne ""} {
    $best setDoNotTouch 0
    foreach iterm [$best getITerms] {
      if {[$iterm isInputSignal]} {
        touch [$iterm getNet]
        $iterm disconnect
      }
    }
    incr ::spares_used
    dict set ::edited [$best getName] $best
    return $best
  }
  set inst [odb::dbInst_create $block [$db findMaster [lindex $masters 0]] eco_cell_$::eco_index]
  incr ::eco_index
  incr ::cells_added
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict set ::edited [$inst getName] $inst
  return $inst
}

proc new_net {} {
  set net [odb::dbNet_create $::block eco_net_$::eco_index]
  incr ::eco_index
  touch $net
  return $net
}

# A gate whose pins are joined to the nets given, placed at the mean of their drivers, or at the
# location given where it has no inputs. The output pin gets a new net.
proc gate {masters location connections output} {
  set points {}
  foreach {pin net} $connections {
    lappend points [driver_location $net]
  }
  if {[llength $points] > 0} {
    set location [list [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}] \
      [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]]
  }
  gate_at $masters $location $connections $output
}

# A gate at the location given, whatever its inputs
proc gate_at {masters location connections output} {
  set inst [place_cell $masters {*}$location]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
    touch $net
  }
  set out [new_net]
  [$inst findITerm $output] connect $out
  return $out
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  set box [$net getTermBBox]
  return [list [$box xCenter] [$box yCenter]]
}

# The net of a signal in the wanted polarity, with one inverter where it has the other.
set inverted [dict create]
proc polar {signal_net want_true} {
  lassign $signal_net net is_true
  if {$is_true == $want_true} {
    return $net
  }
  if {![dict exists $::inverted [$net getName]]} {
    dict set ::inverted [$net getName] [gate {INVx2_ASAP7_75t_R INVx1_ASAP7_75t_R} [driver_location $net] [list A $net] Y]
  }
  dict get $::inverted [$net getName]
}

# Moves every sink of a net to another net, except the pins of the cells that the edits placed.
# A scan input stays on the register that it follows, so that the chains shift as before.
proc move_sinks {from to} {
  foreach iterm [$from getITerms] {
    if {[$iterm isOutputSignal] || [dict exists $::edited [[$iterm getInst] getName]]} { continue }
    if {[[$iterm getMTerm] getName] eq "SI"} { continue }
    $iterm disconnect
    $iterm connect $to
  }
  foreach bterm [$from getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      error "eco: [$from getName] drives port [$bterm getName], which move_sinks does not move"
    }
  }
  touch $from
  touch $to
}

# CELLS BEFORE THE EDITS
set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [[$inst getMaster] getName]
}

# EDITS
remove_fillers
global_route -start_incremental
source $::env(ECO_EDITS)
puts "ECO: $cells_added cells added, $spares_used spares used, [dict size $touched] nets touched"

# LEGALIZATION
# Only new and resized cells may move, so every other placed cell is locked around the placer.
proc legalize {} {
  global block base_cells
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $base_cells $name] && [dict get $base_cells $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalize

# ROUTING OF THE TOUCHED NETS
proc route_touched {} {
  global touched REPORTS_DIR
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  # The router can stop on pins of untouched nets that it finds no access to (DRT-1231). The wires
  # of the nets on the cells beside the edits are then destroyed as well, and the routing is repeated.
  if {[catch {detailed_route -output_drc $REPORTS_DIR/eco_drc.rpt -verbose 1} message]} {
    puts "ECO: detailed route stopped ($message); routing the neighbours of the edits again"
    global_route -start_incremental
    dict for {name inst} $::edited {
      set box [$inst getBBox]
      set margin 2000
      foreach other [$::block getInsts] {
        set other_box [$other getBBox]
        if {[$other_box xMax] < [$box xMin] - $margin || [$other_box xMin] > [$box xMax] + $margin ||
            [$other_box yMax] < [$box yMin] - $margin || [$other_box yMin] > [$box yMax] + $margin} { continue }
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
            touch $net
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
          }
        }
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $REPORTS_DIR/eco_drc.rpt -verbose 1
  }
}
route_touched

proc drc_count {path} {
  set in [open $path]
  set count [regexp -all -line {^violation type:} [read $in]]
  close $in
  return $count
}
set violations [drc_count $REPORTS_DIR/eco_drc.rpt]
puts "ECO route: $violations violations"

# FILL AND SUPPLIES
filler_placement $FILL_CELLS
global_connect

# TIMING
proc extract {} {
  global PLATFORM_DIR
  if {[catch {extract_parasitics -for_timing -ext_model_file $PLATFORM_DIR/rcx_patterns.rules}]} {
    extract_parasitics -for_timing -ext_model_file $PLATFORM_DIR/rcx_patterns.rules -allow_connection_faults
  }
}
# Worst slack over every path group of a scene
proc worst {kind scene} {
  set delay [expr {$kind eq "-max" ? "max" : "min"}]
  with_output_to_variable text {report_checks -path_delay $delay -scenes $scene -group_path_count 1 -format end -digits 2}
  set slacks [regexp -all -inline {\-?[0-9]+\.[0-9]+(?=\s+\((?:MET|VIOLATED)\))} $text]
  if {[llength $slacks] == 0} {
    error "eco: no $delay path at $scene"
  }
  return [tcl::mathfunc::min {*}$slacks]
}
extract
set setup [worst -max $setup_scene]
set hold [worst -min $hold_scene]
puts "ECO timing: setup $setup ps at $setup_scene, hold $hold ps at $hold_scene"
report_checks -path_delay max -scenes $setup_scene -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} > $REPORTS_DIR/eco_setup_edit.rpt

# REPAIR
# Only where the patched logic misses: up to two rounds of repair on the extracted wires, each
# routed as the edits were.
for {set round 0} {$round < 2 && ($setup < 0 || $hold < 0)} {incr round} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set touched [dict create]
  remove_fillers
  global_route -start_incremental
  if {$setup < 0} { repair_timing -setup -setup_margin $SETUP_MARGIN }
  if {$hold < 0} { repair_hold $HOLD_MARGIN }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      dict set edited $name $inst
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { touch $net }
      }
    }
  }
  legalize
  route_touched
  set violations [drc_count $REPORTS_DIR/eco_drc.rpt]
  filler_placement $FILL_CELLS
  global_connect
  extract
  set setup [worst -max $setup_scene]
  set hold [worst -min $hold_scene]
  puts "ECO repair: [dict size $touched] nets routed again, $violations violations, setup $setup ps, hold $hold ps"
}

# CHECKPOINT
write_db $RESULTS_DIR/final.odb
write_def $RESULTS_DIR/final.def
write_verilog $RESULTS_DIR/final.v

# REPORTS
report_checks -path_delay max -scenes $setup_scene -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} > $REPORTS_DIR/eco_setup.rpt
report_checks -path_delay min -scenes $hold_scene -group_path_count 5 -format full_clock_expanded \
  > $REPORTS_DIR/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $REPORTS_DIR/eco_electrical.rpt
set out [open $REPORTS_DIR/eco_summary.rpt w]
puts $out "cells_added $cells_added"
puts $out "spares_used $spares_used"
puts $out "nets_touched [dict size $touched]"
puts $out "route_violations $violations"
puts $out "setup_ps $setup"
puts $out "hold_ps $hold"
close $out
if {$violations > 0} {
  puts "ECO check failed: $violations router violations"
  exit 1
}
