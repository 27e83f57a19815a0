# One hand-off session of the top: its SPEF (HANDOFF_STEP spef) or its timing view, clock arrivals
# and, at SS, its LEF (HANDOFF_STEP views, one CORNER a session), on the revision's partition views.
set DESIGN_NAME $::env(DESIGN_NAME)
set RESULTS_DIR $::env(RESULTS_DIR)
set VIEWS_DIR $::env(VIEWS_DIR)
set STEP $::env(HANDOFF_STEP)
if {$STEP eq "views"} {
  set CORNER $::env(CORNER)
}
source [file join [file dirname [info script]] settings $DESIGN_NAME.tcl]

proc fail {message} {
  puts "Hand-off failed: $message"
  exit 1
}
if {$STEP ni {spef views}} {
  fail "HANDOFF_STEP is spef or views, not $STEP"
}

# LIBRARIES
# One corner a session, with the partitions' views of that corner: with several corners loaded the
# fast view takes the slow clock-to-output delays.
source [file join [file dirname [info script]] platform.tcl]
# The model serves the chip's functional timing, where scan_en is held at 0 as in sign-off, not
# left free as in the layout sessions.
unset -nocomplain ::env(KVQ_LAYOUT)

# LAYOUT
read_db $RESULTS_DIR/final.odb
set ::clock_tree_built 1
set block [ord::get_db_block]

# PARTITION VIEWS
# read_db replaces every library read before it with those that the layout holds, so the partitions'
# masters are the views that the top was routed on, the base's, whichever LEF this revision links
# in. Each partition's LEF of the revision is read again as a library of its own, and every instance
# of the partition takes its master from there. The Liberty read before read_db stays. The log names
# each view with its file and content, for make handoff-views-check.
proc real_path {path} {
  set path [file normalize $path]
  for {set step 0} {$step < 20 && [file type $path] eq "link"} {incr step} {
    set path [file normalize [file join [file dirname $path] [file readlink $path]]]
  }
  return $path
}
proc content {path} {
  lindex [exec sha256sum [real_path $path]] 0
}

set scratch [file join $VIEWS_DIR logs partition_views [expr {$STEP eq "views" ? "views_[string tolower $CORNER]" : $STEP}]]
file delete -force $scratch
file mkdir $scratch
set masters {}
foreach lef $ADDITIONAL_LEFS {
  set part [file rootname [file tail $lef]]
  if {![file isfile $lef]} {
    fail "no LEF of $part at $lef"
  }
  set copy [file join $scratch ${part}_revision.lef]
  file copy -force [real_path $lef] $copy
  read_lef -library $copy
  set library [[ord::get_db] findLib ${part}_revision]
  if {$library eq "NULL" || [set master [$library findMaster $part]] eq "NULL"} {
    fail "$lef holds no macro $part"
  }
  dict set masters $part [list $master [real_path $lef]]
  puts "partition view: lef $part [real_path $lef] sha256 [content $lef]"
}
foreach lib $ADDITIONAL_LIBS {
  set lib [string map [list %CORNER% [string tolower $CORNER]] $lib]
  regexp {^(.*)_[a-z]+$} [file rootname [file tail $lib]] -> part
  puts "partition view: liberty_[string tolower $CORNER] $part [real_path $lib] sha256 [content $lib]"
}

set instances 0
foreach inst [$block getInsts] {
  set part [[$inst getMaster] getName]
  if {![dict exists $masters $part]} {
    continue
  }
  lassign [dict get $masters $part] master lef
  if {[$inst getMaster] ne $master && ![$inst swapMaster $master]} {
    fail "[$inst getName] cannot take the master of $lef"
  }
  set cell [[sta::find_instance [$inst getName]] liberty_cell]
  if {$cell eq "NULL"} {
    fail "[$inst getName] has no timing view"
  }
  puts "partition master: [$inst getName] $part lef $lef liberty [real_path [[$cell liberty_library] filename]]"
  incr instances
}
if {$instances == 0} {
  fail "no instance of [join [dict keys $masters] {, }] in $RESULTS_DIR/final.odb"
}

# PARASITICS
# As flow/spef.tcl extracts a routed level: a layout that the router left with shorts or opens is
# extracted despite them, and its SPEF says so under the header line.
if {$STEP eq "spef"} {
  set SPEF_FILE $::env(SPEF_FILE)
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
  if {[file size $SPEF_FILE.part] == 0} {
    fail "nothing written for $DESIGN_NAME"
  }
  file rename -force $SPEF_FILE.part $SPEF_FILE
  puts "SPEF of $DESIGN_NAME: $SPEF_FILE"
  exit 0
}

# CONSTRAINTS AND PARASITICS
# The model is written without input drivers. A driving cell on the clock port would be counted
# into every arc of the model, which makes hold at the chip look better than it is.
set in [open $::env(SDC_FILE)]
set constraints [read $in]
close $in
regsub -all -line {^\s*set_driving_cell\s.*$} $constraints "" constraints
set view_sdc [file join $VIEWS_DIR logs $DESIGN_NAME.[string tolower $CORNER].sdc]
set out [open $view_sdc w]
puts -nonewline $out $constraints
close $out
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# TIMING VIEW
set corner [string tolower $CORNER]
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${DESIGN_NAME}_$corner $VIEWS_DIR/${DESIGN_NAME}_$corner.lib

# CLOCK LATENCY
# Mean register arrival of each clock behind its pin, in ps, for balancing the macro's clock pins
# at the chip.
set out [open $VIEWS_DIR/${DESIGN_NAME}_$corner.latency w]
foreach clock [all_clocks] {
  puts $out [format "%s %.1f" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
}
close $out

# LAYOUT VIEW
# Every layer up to M7 is closed over the die, so the chip routes over the macro on M8 and M9 only.
if {$CORNER eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $VIEWS_DIR/$DESIGN_NAME.lef
}
