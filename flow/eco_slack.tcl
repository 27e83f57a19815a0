set DESIGN_NAME $::env(DESIGN_NAME)
set RESULTS_DIR $::env(RESULTS_DIR)
set PLATFORM_DIR $::env(PLATFORM_DIR)
source [file join [file dirname [info script]] settings $DESIGN_NAME.tcl]

source [file join [file dirname [info script]] corners.tcl]

read_db $RESULTS_DIR/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# PARASITICS
# The one extraction serves both corners.
foreach scene [string tolower $TIMING_CORNERS] {
  read_spef -corner $scene $::env(SPEF_FILE)
}

# WORST SLACK
# Worst of every path group at each corner, then over both corners
set out [open $::env(SLACK_REPORT) w]
foreach scene [string tolower $TIMING_CORNERS] {
  foreach delay {max min} {
    with_output_to_variable text {report_checks -path_delay $delay -scenes $scene -group_path_count 1 -format end -digits 2}
    set slacks [regexp -all -inline {\-?[0-9]+\.[0-9]+(?=\s+\((?:MET|VIOLATED)\))} $text]
    puts $out "$scene $delay [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "none"}]"
  }
}
with_output_to_variable setup {report_worst_slack -max -digits 2}
with_output_to_variable hold {report_worst_slack -min -digits 2}
puts $out "worst setup [string trim $setup]"
puts $out "worst hold [string trim $hold]"
close $out
