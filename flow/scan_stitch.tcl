set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FLOPS BY CLOCK
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  if {[llength $clocks] != 1} {
    error "scan flop [$inst getName] has [llength $clocks] clocks"
  }
  set location [$inst getLocation]
  dict lappend flops [get_name [lindex $clocks 0]] [list $inst [lindex $location 0] [lindex $location 1]]
}
foreach clock [dict keys $flops] {
  if {![dict exists $SCAN_CHAINS $clock]} {
    error "[llength [dict get $flops $clock]] scan flops on $clock, which has no chain"
  }
}

# ORDER BY LOCATION
# A serpentine through rows of the given height, cut into chains of equal length, keeps every
# chain in one compact region of the partition.
set stripe [expr {round(10.8 * $dbu)}]
proc serpentine {members stripe} {
  set keyed {}
  foreach member $members {
    lassign $member inst x y
    set row [expr {$y / $stripe}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# A scan output that synthesis tied low loses its tie cell and buffers.
proc free_output_port {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver "NULL"
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "NULL"} {
      break
    }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# STITCH
set report [open $RESULTS_DIR/reports/scan_chains.rpt w]
dict for {clock chains} $SCAN_CHAINS {
  if {![dict exists $flops $clock]} {
    continue
  }
  set order [serpentine [dict get $flops $clock] $stripe]
  set count [llength $chains]
  set start 0
  foreach chain $chains index [lsearch -all $chains *] {
    set end [expr {int(round([llength $order] * ($index + 1.0) / $count))}]
    set members [lrange $order $start [expr {$end - 1}]]
    set start $end

    # A synchronizer's first stage must never drive the scan output.
    for {set last [expr {[llength $members] - 1}]} {$last > 0} {incr last -1} {
      if {![string match $SYNC_FIRST_STAGE [[lindex $members $last] getName]]} {
        break
      }
    }
    set members [concat [lrange $members 0 [expr {$last - 1}]] [lrange $members [expr {$last + 1}] end] \
      [list [lindex $members $last]]]

    set net [port_net $block "scan_in\[$chain\]"]
    foreach inst $members {
      [$inst findITerm SI] connect $net
      set net [output_net $block $inst]
    }
    free_output_port $block "scan_out\[$chain\]"
    [$block findBTerm "scan_out\[$chain\]"] connect $net
    puts $report "chain $chain clock $clock flops [llength $members] first [[lindex $members 0] getName] last [[lindex $members end] getName]"
  }
}
close $report
