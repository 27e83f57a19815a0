# UNITS BY CONNECTIVITY
# Registers and clock gates keep their unit's name, the logic between them does not. Each unnamed
# cell takes the unit that most of its neighbours hold, over a few rounds, so that a unit's logic
# goes where its registers go. Nets with more pins than the fanout limit are left out, because
# clocks, resets and the scan enable join every unit.
proc unit_of_name {name units} {
  foreach {unit patterns} $units {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $unit
      }
    }
  }
  return ""
}

proc label_units {block units fanout_limit rounds} {
  set labels [dict create]
  set free {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set unit [unit_of_name [$inst getName] $units]
    if {$unit ne ""} {
      dict set labels $inst $unit
    } elseif {[string match {_*} [$inst getName]]} {
      lappend free $inst
    }
  }
  for {set round 0} {$round < $rounds} {incr round} {
    set changed 0
    foreach inst $free {
      set votes [dict create]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        set pins [$net getITerms]
        if {[llength $pins] > $fanout_limit} {
          continue
        }
        foreach other $pins {
          set neighbour [$other getInst]
          if {$neighbour ne $inst && [dict exists $labels $neighbour]} {
            dict incr votes [dict get $labels $neighbour]
          }
        }
      }
      if {[dict size $votes] == 0} {
        continue
      }
      set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      if {![dict exists $labels $inst] || [dict get $labels $inst] ne $best} {
        dict set labels $inst $best
        incr changed
      }
    }
    if {$changed == 0} {
      break
    }
  }
  return $labels
}

# Cell area of each unit, in um2
proc unit_areas {labels dbu} {
  set areas [dict create]
  dict for {inst unit} $labels {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[dict exists $areas $unit]} {
      set area [expr {$area + [dict get $areas $unit]}]
    }
    dict set areas $unit $area
  }
  return $areas
}

# Width of the axi unit's guide: its cells, grown by the scan swap and repair, at the strip's
# utilization over the core's height.
proc axi_guide_width {area core_height} {
  global AXI_STRIP_GROWTH AXI_STRIP_UTILIZATION
  expr {$area * $AXI_STRIP_GROWTH * 100.0 / $AXI_STRIP_UTILIZATION / $core_height}
}
