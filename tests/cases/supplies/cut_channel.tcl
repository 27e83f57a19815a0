# The supply check of the layout flow must find nothing on the placed top, and must fail once the
# M5 straps of the channel between lanes 1 and 2 are taken out, which leaves the channel's rows and
# cells joined to nothing.
source [file join [file dirname [info script]] .. .. .. flow supplies.tcl]
read_db $::env(SUPPLY_TEST_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $::env(SUPPLY_TEST_DIR)

set intact [supply_faults $report_dir intact]
puts "intact layout: [llength $intact] faults $intact"

set west [[[$block findInst u_lane1] getBBox] xMax]
set east [[[$block findInst u_lane2] getBBox] xMin]
set removed 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box xMin] >= $west && [$box xMax] <= $east} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
puts "removed $removed M5 strap shapes between [expr {$west / double($dbu)}] and [expr {$east / double($dbu)}] um"
set cut [supply_faults $report_dir cut]
puts "cut layout: [llength $cut] faults $cut"

if {[llength $intact] == 0 && $removed > 0 && [llength $cut] > 0} {
  puts "SUPPLY TEST PASS: the check fails on the channel left unconnected"
  exit 0
}
puts "SUPPLY TEST FAIL"
exit 1
