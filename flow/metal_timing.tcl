# METAL-ONLY CHANGE: TIMING OF WHAT IT TOUCHED
# One corner a session (CORNER), on a level's final database and extraction: the clk leaf that takes the
# new sink (driver slew, load, sinks' clock arrival and their spread), and the slack at the pins of the
# new flop and of the flop whose scan input was spliced. Run on the ECO revision for the figures before
# the change and on the third revision for those after it.
set DESIGN_NAME $::env(DESIGN_NAME)
set PLATFORM_DIR $::env(PLATFORM_DIR)
set CORNER $::env(CORNER)
source [file join [file dirname [info script]] settings $DESIGN_NAME.tcl]
source [file join [file dirname [info script]] platform.tcl]
read_db $::env(LEVEL_DIR)/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(LEVEL_DIR)/final.spef

set out [open $::env(TIMING_REPORT) a]
set label "$::env(REVISION_LABEL) $CORNER"
set leaf [get_nets $::env(LEAF_NET)]
set driver_pin ""
set arrivals {}
set sink_slews {}
foreach pin [get_pins -of_objects $leaf] {
  if {[get_property $pin direction] eq "output"} {
    set driver_pin $pin
    continue
  }
  lappend arrivals [get_property $pin [expr {$CORNER eq "FF" ? "arrival_min_rise" : "arrival_max_rise"}]]
  lappend sink_slews [get_property $pin slew_max]
}
with_output_to_variable net_text {report_net -digits 3 $::env(LEAF_NET)}
regexp {Total capacitance: ([0-9.]+)-([0-9.]+)} $net_text -> cap_min cap_max
set first [tcl::mathfunc::min {*}$arrivals]
set last [tcl::mathfunc::max {*}$arrivals]
puts $out [format "%s leaf %s sinks %d load_fF %s driver_slew_ps %.1f sink_slew_max_ps %.1f arrival_ps %.1f..%.1f spread_ps %.1f" \
  $label $::env(LEAF_NET) [llength $arrivals] $cap_max [get_property $driver_pin slew_max] \
  [tcl::mathfunc::max {*}$sink_slews] $first $last [expr {$last - $first}]]
foreach pin_name $::env(WATCH_PINS) {
  set pins [get_pins -quiet $pin_name]
  if {[llength $pins] == 0} {
    puts $out "$label pin $pin_name absent"
    continue
  }
  puts $out [format "%s pin %s setup_slack_ps %s hold_slack_ps %s" $label $pin_name \
    [get_property $pins slack_max] [get_property $pins slack_min]]
}
with_output_to_variable setup {report_worst_slack -max -digits 2}
with_output_to_variable hold {report_worst_slack -min -digits 2}
puts $out "$label worst [string trim $setup]; [string trim $hold]"
close $out
