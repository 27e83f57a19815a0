set DESIGN_NAME $::env(DESIGN_NAME)
set RESULTS_DIR $::env(RESULTS_DIR)
source [file join [file dirname [info script]] settings $DESIGN_NAME.tcl]
source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] geometry.tcl]

read_db $RESULTS_DIR/scan.odb
set failures {}

# CONSTRAINTS
# Constraints that match no object only warn while they are read, so their warnings are
# collected and counted.
if {[file exists $::env(SDC_FILE)]} {
  tee -variable sdc_log [list read_sdc $::env(SDC_FILE)]
  set unmatched [regexp -all -line {not found} $sdc_log]
  if {$unmatched > 0} {
    lappend failures "$unmatched constraints match nothing"
  }
} else {
  puts "No $::env(SDC_FILE): clocks only"
  create_clock -name clk -period 888 [get_ports clk]
  if {[llength [get_ports -quiet hclk]] > 0} {
    create_clock -name hclk -period 2000 [get_ports hclk]
    set_clock_groups -asynchronous -group clk -group hclk
  }
  lappend failures "no constraints file"
}
source $PLATFORM_DIR/setRC.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock M4-$MAX_ROUTING_LAYER
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
if {"place" ni $SLVT_STAGES} {
  set_dont_use *_ASAP7_75t_SL
}

# PLACEMENT GUIDES
if {[info exists PLACE_GUIDES_TCL]} {
  source [file join [file dirname [info script]] $PLACE_GUIDES_TCL]
}

# GLOBAL PLACEMENT
global_placement -density $PLACE_DENSITY

# SCAN STITCH
source [file join [file dirname [info script]] scan_stitch.tcl]
global_placement -incremental -density $PLACE_DENSITY

if {[info exists SPARE_NEAR]} {
  source [file join [file dirname [info script]] spares.tcl]
}

# REPAIR
# The scan enable reaches every scan flop and gets its buffer tree here, from the slew and
# capacitance limits.
estimate_parasitics -placement
repair_design
set enable_net [[[ord::get_db_block] findBTerm scan_en] getNet]
set chains_report [open $RESULTS_DIR/reports/scan_chains.rpt a]
puts $chains_report "scan_en drives [llength [$enable_net getITerms]] pins directly"
close $chains_report

# Setup repair keeps a few ps in hand for the wires of routing.
repair_timing -setup -setup_margin 10

# SPARE ISLANDS
# After the repairs, which then see the same layout as without them; detailed placement legalizes them.
if {[info exists ISLAND_GRID] && [dict exists $ISLAND_GRID $DESIGN_NAME]} {
  source [file join [file dirname [info script]] islands.tcl]
}

# DETAILED PLACEMENT
if {[info exists PLACE_GUIDES_TCL]} {
  release_guides [ord::get_db_block] [dict keys $PLACE_UNITS]
  release_bus_stages
}
detailed_placement
set placement_log ""
set placement_error [catch {tee -variable placement_log {check_placement -verbose}}]
if {$placement_error || [regexp -nocase {violat|fail} $placement_log]} {
  lappend failures "illegal placement"
}

# SUPPLIES
source [file join [file dirname [info script]] supplies.tcl]
lappend failures {*}[supply_faults $RESULTS_DIR/reports place]

# MACROS
# Every macro lies in the die, on the manufacturing grid, in R0 or MY, and clear of the others.
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [expr {max(1, [[ord::get_db_tech] getManufacturingGrid])}]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro $name outside the die"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend failures "macro $name off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro $name in [$inst getOrient]"
  }
  foreach other $boxes {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      lappend failures "macros $name and $other_name overlap"
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# CHECKPOINT
write_db $RESULTS_DIR/place.odb
write_def $RESULTS_DIR/place.def
write_verilog $RESULTS_DIR/place.v
report_floorplan $RESULTS_DIR/reports/place.rpt $MACRO_PLACE_HALO

# REPORTS
estimate_parasitics -placement
set REPORTS_DIR $RESULTS_DIR/reports
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} > $REPORTS_DIR/place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $REPORTS_DIR/place_hold.rpt
report_wns > $REPORTS_DIR/place_summary.rpt
report_tns >> $REPORTS_DIR/place_summary.rpt
report_design_area >> $REPORTS_DIR/place_summary.rpt
report_wns
report_tns
report_design_area

tee -variable setup_log {check_setup -verbose}
set setup_file [open $REPORTS_DIR/check_setup.rpt w]
puts -nonewline $setup_file $setup_log
close $setup_file
# The spare flops' clock pins are tied, so the timer lists them as unclocked. Only other gaps fail.
set spare_clocks [regexp -all -line {^\s+spare_\S+/CLK$} $setup_log]
set gaps [regsub -all -line {^\s+spare_\S+/CLK$\n?} $setup_log ""]
if {[regexp {There (?:are|is) (\d+) unclocked register/latch pins?\.} $gaps -> unclocked] && $unclocked == $spare_clocks} {
  set gaps [regsub -line {^Warning: There (?:are|is) \d+ unclocked register/latch pins?\.$\n?} $gaps ""]
}
if {[string trim $gaps] ne ""} {
  lappend failures "check_setup found gaps in the constraints"
}

foreach failure $failures {
  puts "Place check failed: $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
