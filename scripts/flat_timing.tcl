set MODE $::env(FLAT_MODE)
set CORNER $::env(CORNER)
set TOP kvq_top
set FLOW_DIR [file join [file dirname [file dirname [file normalize [info script]]]] flow]
set run ${MODE}_$CORNER
set REPORTS_DIR [file join $::env(FLAT_OUT) $run]
set summary_file [file join $::env(FLAT_OUT) $run.summary]
file delete -force $summary_file $REPORTS_DIR
file mkdir $REPORTS_DIR

proc fail {message} {
  puts "Flat timing failed: $message"
  exit 1
}

# A step's messages are kept so that a warning which leaves the timing incomplete stops the run.
proc run_step {step command patterns} {
  if {[catch {uplevel #0 [list tee -variable ::step_output $command]} message]} {
    fail "$step: $message"
  }
  foreach pattern $patterns {
    foreach line [split $::step_output \n] {
      if {[regexp -- $pattern $line]} {
        fail "$step: [string trim $line]"
      }
    }
  }
}

switch $CORNER {
  SS { set side max; set check setup }
  FF { set side min; set check hold }
  default { fail "no check is timed at corner $CORNER" }
}

# INPUTS
set netlists $::env(FLAT_NETLISTS)
set sdc_files $::env(FLAT_SDC_FILES)
set spefs {}
foreach entry $::env(FLAT_SPEFS) {
  if {![regexp {^([^=]+)=(.+)$} $entry -> path file]} {
    fail "SPEF entry $entry is not PATH=FILE"
  }
  dict set spefs $path $file
}
if {![dict exists $spefs $TOP]} {
  fail "no SPEF is given for $TOP"
}

set missing {}
foreach file [concat $netlists [dict values $spefs] $sdc_files] {
  if {![file isfile $file] || [file size $file] == 0} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  fail "missing or empty input [join $missing {, }]"
}

# LIBRARIES
# Only the partitions' SRAMs are read: the top's settings name the partitions' own timing views,
# which would stand in for their netlists.
set sram_lefs {}
set sram_libs {}
foreach partition {kvq_lane kvq_ctrl} {
  source [file join $FLOW_DIR settings $partition.tcl]
  lappend sram_lefs {*}$ADDITIONAL_LEFS
  lappend sram_libs {*}$ADDITIONAL_LIBS
}
set ADDITIONAL_LEFS [lsort -unique $sram_lefs]
set ADDITIONAL_LIBS [lsort -unique $sram_libs]
run_step libraries [list source [file join $FLOW_DIR platform.tcl]] {{^\[ERROR}}
# The layout's library setup marks a layout session, in which the constraints leave scan_en free.
# Flat timing reads them as sign-off does.
unset ::env(KVQ_LAYOUT)

# NETLISTS
foreach netlist $netlists {
  run_step $netlist [list read_verilog $netlist] {{^\[ERROR}}
}
run_step link [list link_design -hier $TOP] {{^\[ERROR} {^\[WARNING ORD-2011\] LEF master (?!TAPCELL_|FILLER)}}

# Every instance that keeps its hierarchy is a partition and needs its own SPEF. Linking gives
# each further instance of a module its own copy, named after the instance (kvq_lane_u_lane1).
set partitions {}
foreach instance [get_cells -quiet -filter {is_hierarchical == 1} *] {
  set path [get_full_name $instance]
  set module [get_property $instance ref_name]
  regsub "_[string map {/ _} $path]\$" $module {} module
  dict set partitions $path $module
}
foreach path [dict keys $spefs] {
  if {$path ne $TOP && ![dict exists $partitions $path]} {
    fail "a SPEF is given for $path, which is no partition instance of $TOP"
  }
}
dict for {path module} $partitions {
  if {![dict exists $spefs $path]} {
    fail "no SPEF is given for $path ($module)"
  }
}

# PARASITICS
# A SPEF must be written for the module of its instance, and every net that it names must
# exist, or it comes from another run of the layout. Placement estimates stand in for unrouted
# levels during development only, and the summary names them.
set allow_estimate [expr {[info exists ::env(FLAT_ALLOW_ESTIMATE)] && $::env(FLAT_ALLOW_ESTIMATE) eq "1"}]
set estimated {}
dict for {path file} $spefs {
  set module [expr {$path eq $TOP ? $TOP : [dict get $partitions $path]}]
  set in [open $file]
  set head [read $in 2000]
  close $in
  if {![regexp {\*DESIGN\s+"([^"]*)"} $head -> design] || $design ne $module} {
    fail "$file describes [expr {[info exists design] ? $design : "no design"}], not $module at $path"
  }
  if {[regexp -line {^// placement estimate$} $head]} {
    if {!$allow_estimate} {
      fail "$file is a placement estimate, which needs FLAT_ALLOW_ESTIMATE=1"
    }
    if {$module ni $estimated} {
      lappend estimated $module
    }
  }
  set command [expr {$path eq $TOP ? [list read_spef $file] : [list read_spef -path $path $file]}]
  run_step "SPEF of $path" $command {{^\[ERROR} {^\[WARNING STA-16}}
}

# Drivers without load or with a constant value need no parasitics: the placement estimate
# leaves out tie nets.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) partially unannotated} $annotation -> partial] || $partial > 0} {
  fail "parasitics: [expr {[info exists partial] ? $partial : "an unknown number of"}] drivers have part of their net unannotated"
}
set unannotated {}
set constant 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [llength [sta::net_load_pins $net]] == 0} continue
  if {[sta::pin_sim_logic_value $pin] ne "X"} {
    incr constant
    continue
  }
  lappend unannotated $name
}
if {[llength $unannotated]} {
  fail "parasitics: [llength $unannotated] driven nets have none, such as [lindex $unannotated 0]"
}

# CONSTRAINTS AND CLOCKS
# The port budgets of the top's constraints refer to the mean arrival of the propagated clocks.
# A level read from its placement has no clock tree, and its unbuffered clock nets would swamp
# every path, so with any such level the clocks stay ideal, as at placement.
set propagated [expr {[llength $estimated] == 0}]
set ::clock_tree_built $propagated
foreach sdc $sdc_files {
  run_step $sdc [list read_sdc $sdc] {{^\[ERROR} {^\[WARNING STA-0101\]}}
}
if {$propagated} {
  set_propagated_clock [all_clocks]
}

# REPORTS
with_output_to_variable groups {report_check_types -${side}_delay -digits 2}
set group_slacks {}
foreach line [split $groups \n] {
  if {[regexp {^(\S.*\S)\s+(-?[0-9]+\.[0-9]+)$} $line -> group slack]} {
    dict set group_slacks $group $slack
  }
}
if {![dict size $group_slacks]} {
  fail "report: no path group has a $check check"
}
set out [open $REPORTS_DIR/groups.rpt w]
puts $out "Worst $check slack per path group, $MODE mode at $CORNER"
puts $out $groups
close $out

with_output_to_variable paths {
  report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 2
}
set starts [regexp -all -inline -indices {(?n)^Startpoint: } $paths]
if {![llength $starts]} {
  fail "report: no $check path"
}
if {[llength $starts] > 20} {
  set paths [string range $paths 0 [expr {[lindex $starts 20 0] - 1}]]
}
set out [open $REPORTS_DIR/paths.rpt w]
puts $out "The [expr {min(20, [llength $starts])}] worst $check paths, $MODE mode at $CORNER"
puts $out $paths
close $out

with_output_to_variable constraint_checks {check_setup -verbose}
set unconstrained 0
regexp {There (?:are|is) (\d+) unconstrained endpoint} $constraint_checks -> unconstrained
set out [open $REPORTS_DIR/check_setup.rpt w]
puts $out "Unconstrained endpoints: $unconstrained"
puts $out $constraint_checks
close $out

# SUMMARY
foreach {key command} [list worst "report_worst_slack -$side -digits 2" tns "report_tns -$side -digits 2"] {
  with_output_to_variable text {eval $command}
  if {![regexp {(-?[0-9]+\.[0-9]+)\s*$} [string trim $text] -> value]} {
    fail "report: no $key in '[string trim $text]'"
  }
  set $key $value
}
set wns [expr {min($worst, 0.0)}]
set endpoints [sta::endpoint_count]
set failing [sta::endpoint_violation_count $side]
set parasitics [expr {[llength $estimated] ? "estimate([join $estimated ,])" : "routed"}]
set clocks [expr {$propagated ? "propagated" : "ideal"}]
set summary [format "mode=%s corner=%s check=%s worst=%s wns=%.2f tns=%s endpoints=%d failing=%d unconstrained=%d constant_unannotated=%d parasitics=%s clocks=%s" \
  $MODE $CORNER $check $worst $wns $tns $endpoints $failing $unconstrained $constant $parasitics $clocks]
set out [open $summary_file w]
puts $out $summary
close $out
puts "Flat timing of $MODE at $CORNER:"
dict for {group slack} $group_slacks {
  puts [format "  %-16s %10s ps" $group $slack]
}
puts $summary
