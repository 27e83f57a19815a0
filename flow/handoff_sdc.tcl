# One OpenSTA session of a hand-off level in one mode and corner. It reads the hand-off's netlist and
# SPEF with the Liberty of that corner and then one SDC: the project's constraints (SDC_KIND
# constraints), which it reads as sign-off does, or a stand-alone file (SDC_KIND standalone), which
# it reads as it is. It writes the timing figures (FIGURES_FILE), and from the constraints it can
# also write the stand-alone SDC (SDC_OUT).
set LEVEL $::env(DESIGN_NAME)
set MODE $::env(MODE)
set CORNER $::env(CORNER)
set SDC_FILE $::env(SDC_FILE)
set SDC_KIND $::env(SDC_KIND)
set NETLIST $::env(NETLIST)
set SPEF_FILE $::env(SPEF_FILE)
set LIBERTY_FILES $::env(LIBERTY_FILES)

proc fail {message} {
  puts "Hand-off timing failed: $message"
  exit 1
}

# A command's messages are kept, and its error still stops the session.
proc capture {text_var script} {
  upvar 1 $text_var text
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} result]
  set text [sta::redirect_string_end]
  if {$status} {
    return -code error $result
  }
  return $result
}

if {$SDC_KIND ni {constraints standalone}} {
  fail "SDC_KIND is constraints or standalone, not $SDC_KIND"
}
if {[info exists ::env(SDC_OUT)] && $SDC_KIND ne "constraints"} {
  fail "a stand-alone SDC is written from the constraints only"
}

# INPUTS
set missing {}
foreach file [concat $LIBERTY_FILES [list $NETLIST $SPEF_FILE $SDC_FILE]] {
  if {![file isfile $file] || [file size $file] == 0} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  fail "missing or empty input [join $missing {, }]"
}
set in [open $SPEF_FILE]
set head [read $in 2000]
close $in
if {![regexp {\*DESIGN\s+"([^"]*)"} $head -> design] || $design ne $LEVEL} {
  fail "$SPEF_FILE describes [expr {[info exists design] ? $design : "no design"}], not $LEVEL"
}

# LIBRARIES AND NETLIST
# Fill and tap cells have no timing view and stay black boxes. Any other missing cell fails, since
# its paths would go untimed without a word.
foreach lib $LIBERTY_FILES {
  read_liberty $lib
}
read_verilog $NETLIST
if {[catch {capture linked {link_design $LEVEL}} message]} {
  fail "link: $message"
}
foreach line [split $linked \n] {
  if {[regexp {module (\S+) not found} $line -> module] && ![regexp {^(FILLER|TAPCELL)} $module]} {
    fail "link: $module has no timing view"
  }
  if {[regexp {^Error} $line]} {
    fail "link: $line"
  }
}

# PARTITION VIEWS
# At the top, the log names the timing view that each partition instance is bound to, with its file
# and content, for make handoff-views-check.
if {[info exists ::env(PARTITIONS)]} {
  set bound {}
  foreach instance [sta::network_leaf_instances] {
    set cell [$instance liberty_cell]
    if {$cell eq "NULL" || [$cell name] ni $::env(PARTITIONS)} continue
    set file [file normalize [get_property [$cell liberty_library] filename]]
    while {[file type $file] eq "link"} {
      set file [file normalize [file join [file dirname $file] [file readlink $file]]]
    }
    dict set bound [$cell name] $file
    puts "partition master: [get_full_name $instance] [$cell name] liberty $file"
  }
  foreach part $::env(PARTITIONS) {
    if {![dict exists $bound $part]} {
      fail "no instance of $part has a timing view"
    }
    puts "partition view: liberty_[string tolower $CORNER] $part [dict get $bound $part] sha256 [lindex [exec sha256sum [dict get $bound $part]] 0]"
  }
}

# UNITS
# Constraints are read and written in the units of the first library, the kit's ps and fF.
set units {}
foreach {quantity scale suffix} {time 1e-12 ps time 1e-9 ns capacitance 1e-15 fF capacitance 1e-12 pF} {
  if {abs([sta::unit_scale $quantity] / $scale - 1) < 1e-6} {
    dict set units $quantity $suffix
  }
}
if {[dict size $units] != 2} {
  fail "units: time scale [sta::unit_scale time] and capacitance scale [sta::unit_scale capacitance]"
}

# CONSTRAINTS
# Sign-off reads the constraints with the clock tree built, outside the layout flow and the views,
# with the SPEF read before them (the port budgets measure the clock arrival) and again after them
# (a load set after a measurement is timed only once the SPEF is read again), and then propagates
# every clock. A stand-alone file carries its own clock settings and gets nothing but the SPEF.
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $SPEF_FILE
if {$SDC_KIND eq "constraints"} {
  unset -nocomplain ::env(KVQ_LAYOUT) ::env(KVQ_VIEWS)
  set ::clock_tree_built 1
}
if {[catch {capture messages {read_sdc $SDC_FILE}} message]} {
  fail "$SDC_FILE: $message"
}
foreach line [split $messages \n] {
  if {[regexp {^(Warning|Error)} $line]} {
    fail "$SDC_FILE: $line"
  }
}
if {$SDC_KIND eq "constraints"} {
  set_propagated_clock [all_clocks]
}
read_spef $SPEF_FILE

# STAND-ALONE SDC
# write_sdc gives every port its own delays, with the reference pin that the sign-off tool's SDC
# procedures picked for this corner. The units line makes a session that loaded other units warn.
# The derates are early and late ones for on-chip variation, OpenSTA's analysis unless another is
# set and the one that sign-off sets, so the file sets it too for tools whose default differs.
if {[info exists ::env(SDC_OUT)]} {
  set out_file $::env(SDC_OUT)
  write_sdc -no_timestamp -digits 6 $out_file.written
  set in [open $out_file.written]
  set written [read $in]
  close $in
  file delete $out_file.written
  foreach line [split $written \n] {
    if {[string match #* $line]} continue
    if {[regexp {(^|[\s\[;])(source|include)\s} $line] || [regexp {\menv\M} $line] || [regexp {[\s"\x7b]/[A-Za-z_]} $line]} {
      fail "stand-alone SDC: a line that reads another file or the environment: $line"
    }
  }
  set out [open $out_file.part w]
  puts $out "# $LEVEL, $MODE mode, [string toupper $CORNER] corner: stand-alone constraints, written by flow/handoff_sdc.tcl\
    (OpenSTA write_sdc) from constraints/$LEVEL.$MODE.sdc on this hand-off's [file tail $NETLIST] and [file tail $SPEF_FILE]"
  puts $out "# Times in [dict get $units time], capacitances in [dict get $units capacitance]. Port budgets count from the clock\
    arrival at their -reference_pin, the register nearest the mean arrival at this corner."
  puts $out "set_units -time [dict get $units time] -capacitance [dict get $units capacitance]"
  puts $out "set_operating_conditions -analysis_type on_chip_variation"
  puts -nonewline $out $written
  close $out
  file rename -force $out_file.part $out_file
  puts "stand-alone SDC: $out_file"
}

# FIGURES
# Worst setup and hold slack, failing and unconstrained endpoints, and the worst slack at every
# port, in the constraints' time unit. An unconstrained port reads INF.
proc worst_slack {side} {
  capture text {report_worst_slack -$side -digits 3}
  if {![regexp "^worst slack $side (-?\[0-9\]+\\.\[0-9\]+|INF|-INF)\\s*\$" [string trim $text] -> value]} {
    fail "report: no worst $side slack in '[string trim $text]'"
  }
  return $value
}
proc port_slack {port property} {
  set value [get_property $port $property]
  if {[string is double -strict $value]} {
    return [format %.3f $value]
  }
  if {$value in {INF -INF}} {
    return $value
  }
  fail "report: $property of [get_full_name $port] is '$value'"
}

set figures [list setup_slack [worst_slack max] hold_slack [worst_slack min] \
  setup_failing [sta::endpoint_violation_count max] hold_failing [sta::endpoint_violation_count min] \
  endpoints [sta::endpoint_count]]
capture constraint_checks {check_setup -unconstrained_endpoints}
set unconstrained 0
if {[string trim $constraint_checks] ne ""} {
  if {![regexp {There (?:are|is) (\d+) unconstrained endpoints?\.} $constraint_checks -> unconstrained]} {
    fail "report: check_setup gave '[lindex [split [string trim $constraint_checks] \n] 0]'"
  }
}
lappend figures unconstrained $unconstrained

# CLOCKS AND VARIATION
# The clocks, their uncertainties and the derates that the session holds, read back from the timer
# through write_sdc: "clock NAME PERIOD", "uncertainty SIDE CLOCK VALUE" and "derate TYPE EDGE OBJECT
# VALUE". A derate without -cell_delay, -net_delay or -cell_check covers cell and net delays, one
# without -early or -late both edges, and an uncertainty without -setup or -hold both sides. The
# cells that have only a typical view (TYPICAL_ONLY, the SRAMs) are counted, "typical_only CELL
# INSTANCES", since the specification derates them twice.
proc variation_figures {file} {
  write_sdc -no_timestamp -digits 6 $file
  set in [open $file]
  set lines [split [read $in] \n]
  close $in
  file delete $file
  set found {}
  foreach line $lines {
    if {![regexp {^set_(timing_derate|clock_uncertainty)\s+(.*)$} $line -> command rest]} continue
    set flags {}
    set values {}
    set objects {}
    set words [regexp -all -inline {\[[^\]]*\]|\S+} $rest]
    for {set at 0} {$at < [llength $words]} {incr at} {
      set word [lindex $words $at]
      if {[regexp {^\[get_(\w+)\s+\{?([^\}\]]*)\}?\]$} $word -> kind names]} {
        lappend objects [join [lmap name $names { string cat $kind : $name }] ,]
      } elseif {$word in {-from -to -rise_from -fall_from -rise_to -fall_to}} {
        incr at
        lappend objects "[string range $word 1 end]:[string trim [lindex $words $at] {{}}]"
      } elseif {[string match -* $word]} {
        lappend flags [string range $word 1 end]
      } elseif {[string is double -strict $word]} {
        lappend values $word
      } else {
        lappend objects [string trim $word {{}}]
      }
    }
    if {[llength $values] != 1} {
      fail "report: unparsed constraint '$line'"
    }
    set object [expr {[llength $objects] ? [join $objects " "] : "design"}]
    regsub -all {\s} $object "" object
    set qualifiers [lmap flag $flags { if {$flag in {rise fall clock data}} { set flag } else continue }]
    if {$command eq "timing_derate"} {
      set types [lmap flag $flags { if {$flag in {cell_delay net_delay cell_check}} { set flag } else continue }]
      set edges [lmap flag $flags { if {$flag in {early late}} { set flag } else continue }]
      foreach type [expr {[llength $types] ? $types : {cell_delay net_delay}}] {
        foreach edge [expr {[llength $edges] ? $edges : {early late}}] {
          lappend found [list derate [join [concat $type $qualifiers] /] $edge $object] $values
        }
      }
    } else {
      set sides [lmap flag $flags { if {$flag in {setup hold}} { set flag } else continue }]
      foreach side [expr {[llength $sides] ? $sides : {setup hold}}] {
        lappend found [list uncertainty [join [concat $side $qualifiers] /] $object] [format %.3f $values]
      }
    }
  }
  foreach clock [all_clocks] {
    lappend found [list clock [get_name $clock]] [format %.3f [get_property $clock period]]
  }
  if {[info exists ::env(TYPICAL_ONLY)]} {
    set counts {}
    foreach instance [sta::network_leaf_instances] {
      set cell [$instance liberty_cell]
      if {$cell ne "NULL" && [string match $::env(TYPICAL_ONLY) [$cell name]]} {
        dict incr counts [$cell name]
      }
    }
    dict for {cell count} $counts {
      lappend found [list typical_only $cell] $count
    }
  }
  return $found
}

if {[info exists ::env(FIGURES_FILE)]} {
  set variation [variation_figures $::env(FIGURES_FILE).sdc]
  set out [open $::env(FIGURES_FILE).part w]
  puts $out "# $LEVEL $MODE [string toupper $CORNER] $SDC_KIND [file tail $SDC_FILE], times in [dict get $units time]"
  foreach {name value} $figures {
    puts $out "$name $value"
  }
  foreach {key value} $variation {
    puts $out "[join $key { }] $value"
  }
  set ports {}
  foreach port [get_ports *] {
    lappend ports [list [get_full_name $port] [port_slack $port slack_max] [port_slack $port slack_min]]
  }
  foreach entry [lsort -index 0 $ports] {
    lassign $entry name setup hold
    puts $out "port_setup $name $setup"
    puts $out "port_hold $name $hold"
  }
  close $out
  file rename -force $::env(FIGURES_FILE).part $::env(FIGURES_FILE)
}
puts "$LEVEL $MODE $CORNER $SDC_KIND: [join $figures { }]"
