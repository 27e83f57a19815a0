# Supply pins left off their nets, and grid shapes or instances that no path joins to the rest of
# their supply net. Returns one line for each kind of fault found.
proc supply_faults {report_dir stage} {
  set faults {}
  global_connect
  set floating 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "Unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
        incr floating
      }
    }
  }
  if {$floating > 0} {
    lappend faults "$floating unconnected supply pins"
  }
  foreach net {VDD VSS} {
    set error_file $report_dir/${stage}_grid_$net.rpt
    file delete $error_file
    if {[catch {tee -variable grid_log [list check_power_grid -net $net -error_file $error_file]} result] \
      || $result != 1 || [regexp {nconnected} $grid_log] || [file exists $error_file]} {
      lappend faults "$net grid or instances not connected (see $error_file)"
    }
  }
  return $faults
}
