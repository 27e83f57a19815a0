proc snap_up {value grid} {
  expr {round(ceil($value / $grid - 1e-6) * $grid * 1000) / 1000.0}
}

proc snap_down {value grid} {
  expr {round(floor($value / $grid + 1e-6) * $grid * 1000) / 1000.0}
}

# Instances of one master, in the order of their names.
proc instances_of {master_name instances} {
  set members {}
  foreach inst $instances {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend members [list [$inst getName] $inst]
    }
  }
  lmap pair [lsort -dictionary -index 0 $members] {lindex $pair 1}
}

# Reserved M6 bands of a partition, as {bottom top} in um from its lower edge.
proc m6_bands {height share max_width} {
  set count [expr {int(ceil($height * $share / $max_width - 1e-9))}]
  set period [expr {$height / $count}]
  set width [expr {$height * $share / $count}]
  set bands {}
  for {set k 0} {$k < $count} {incr k} {
    set centre [expr {($k + 0.5) * $period}]
    lappend bands [list [expr {$centre - $width / 2}] [expr {$centre + $width / 2}]]
  }
  return $bands
}

# Heights on a track grid for the bits of a bus in order: each band takes the next equal share,
# centred on the band, one pin every step tracks.
proc band_slots {bands count origin track_offset track_pitch step} {
  set per_band [expr {int(ceil(double($count) / [llength $bands]))}]
  set slots {}
  foreach band $bands {
    lassign $band bottom top
    set first [expr {$origin + ($bottom + $top) / 2 - ($per_band - 1) * $step * $track_pitch / 2}]
    set track [expr {int(round(($first - $track_offset) / $track_pitch))}]
    for {set i 0} {$i < $per_band && [llength $slots] < $count} {incr i} {
      lappend slots [expr {$track_offset + ($track + $i * $step) * $track_pitch}]
    }
  }
  return $slots
}

# Stretches of one core edge that no macro standing against it covers.
proc edge_spans {edge macro_spans core} {
  lassign $core llx lly urx ury
  if {$edge in {west east}} {
    set low $lly
    set high $ury
  } else {
    set low $llx
    set high $urx
  }
  set covered {}
  if {[dict exists $macro_spans $edge]} {
    set covered [lsort -real -index 0 [dict get $macro_spans $edge]]
  }
  set spans {}
  set start $low
  foreach span $covered {
    lassign $span from to
    if {$from - $start >= 1.0} {
      lappend spans [list [format %.3f $start] [format %.3f $from]]
    }
    set start [expr {max($start, $to)}]
  }
  if {$high - $start >= 1.0} {
    lappend spans [list [format %.3f $start] [format %.3f $high]]
  }
  return $spans
}

# Splits an ordered list of port names over the spans in proportion to their lengths.
proc share_names {names spans} {
  set names [lsort -dictionary $names]
  set total 0.0
  foreach span $spans {
    set total [expr {$total + [lindex $span 1] - [lindex $span 0]}]
  }
  set shares {}
  set start 0
  set length 0.0
  foreach span $spans {
    set length [expr {$length + [lindex $span 1] - [lindex $span 0]}]
    set end [expr {int(round([llength $names] * $length / $total))}]
    lappend shares [lrange $names $start [expr {$end - 1}]]
    set start $end
  }
  return $shares
}

# Area of the union of rectangles {llx lly urx ury}, by cutting the plane at every edge.
proc union_area {rects} {
  set xs [lsort -real -unique [concat {*}[lmap r $rects {list [lindex $r 0] [lindex $r 2]}]]]
  set ys [lsort -real -unique [concat {*}[lmap r $rects {list [lindex $r 1] [lindex $r 3]}]]]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x0 [lindex $xs $i]
    set x1 [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set y0 [lindex $ys $j]
      set y1 [lindex $ys [expr {$j + 1}]]
      foreach r $rects {
        lassign $r llx lly urx ury
        if {$llx <= $x0 && $x1 <= $urx && $lly <= $y0 && $y1 <= $ury} {
          set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
          break
        }
      }
    }
  }
  return $area
}

# Standard cells, taps included, over the core less the macros and their halos.
proc report_floorplan {path halo} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set core_llx [expr {[$core xMin] / $dbu}]
  set core_lly [expr {[$core yMin] / $dbu}]
  set core_urx [expr {[$core xMax] / $dbu}]
  set core_ury [expr {[$core yMax] / $dbu}]
  set cell_area 0.0
  set cells 0
  set blocked {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
      lappend blocked [list \
        [expr {max($core_llx, [$box xMin] / $dbu - $halo)}] \
        [expr {max($core_lly, [$box yMin] / $dbu - $halo)}] \
        [expr {min($core_urx, [$box xMax] / $dbu + $halo)}] \
        [expr {min($core_ury, [$box yMax] / $dbu + $halo)}]]
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  }
  set core_area [expr {($core_urx - $core_llx) * ($core_ury - $core_lly)}]
  set free_area [expr {$core_area - [union_area $blocked]}]
  set out [open $path w]
  puts $out [format "die_um %.3f %.3f" [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}]]
  puts $out [format "core_um %.3f %.3f" [expr {$core_urx - $core_llx}] [expr {$core_ury - $core_lly}]]
  puts $out "cells $cells"
  puts $out [format "cell_area_um2 %.1f" $cell_area]
  puts $out [format "free_core_area_um2 %.1f" $free_area]
  puts $out [format "utilization_pct %.2f" [expr {100.0 * $cell_area / $free_area}]]
  close $out
  puts [format "Utilization %.2f%% (%.1f um2 of cells over %.1f um2 of free core)" \
    [expr {100.0 * $cell_area / $free_area}] $cell_area $free_area]
}
