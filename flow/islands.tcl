# SPARE ISLANDS
# One island of spare cells at each point of the level's grid, every input on the island's own tie-low
# net, outputs open. Sourced after the scan stitch, so that no spare flop joins a chain, and placed
# like the other cells: detailed placement legalizes each island where it stands. The ECO stage takes
# only spares on spare_tie_lo (flow/eco.tcl), so it passes over the islands.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign [lmap value [dict get $ISLAND_GRID $DESIGN_NAME] {expr {round($value * $dbu)}}] \
  pitch_x pitch_y origin_x origin_y
set merge_distance [expr {$ISLAND_MERGE_DISTANCE * $dbu}]
if {$merge_distance >= min($pitch_x, $pitch_y)} {
  error "islands: merge distance $ISLAND_MERGE_DISTANCE um is not below the grid pitch"
}

# ROWS
# Spans of the rows at each height; rows are cut around the macros and partitions and their halos.
set spans [dict create]
set orients [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict lappend spans $y [list $x [expr {$x + [$row getSiteCount] * [$row getSpacing]}]]
  dict set orients $y [$row getOrient]
}
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set row_ys [lsort -integer [dict keys $spans]]

# ISLAND LAYOUT
# The cells of one island, widest first, each on the row that is shortest so far.
set members [list [list tie $ISLAND_TIE_CELL 0]]
set kind_counts [dict create]
foreach {kind master_name count} $ISLAND_CELLS {
  if {[$db findMaster $master_name] eq "NULL"} {
    error "islands: no master $master_name"
  }
  for {set k 0} {$k < $count} {incr k} {
    set index [expr {[dict exists $kind_counts $kind] ? [dict get $kind_counts $kind] : 0}]
    dict set kind_counts $kind [expr {$index + 1}]
    lappend members [list $kind $master_name $index]
  }
}
set members [lsort -integer -decreasing -index 3 \
  [lmap member $members {list {*}$member [[$db findMaster [lindex $member 1]] getWidth]}]]
set row_widths [lrepeat $ISLAND_ROWS 0]
set layout {}
foreach member $members {
  set row [lsearch -exact $row_widths [tcl::mathfunc::min {*}$row_widths]]
  lappend layout [list {*}[lrange $member 0 2] $row [lindex $row_widths $row]]
  lset row_widths $row [expr {[lindex $row_widths $row] + [lindex $member 3]}]
}
set island_width [tcl::mathfunc::max {*}$row_widths]
set island_width [expr {(($island_width + $site_width - 1) / $site_width) * $site_width}]
set island_height [expr {$ISLAND_ROWS * $row_height}]

# Runs of ISLAND_ROWS rows whose spans overlap by at least the island's width, as
# {bottom lowest_left highest_left} of the island's lower left corner.
proc overlap {spans_a spans_b} {
  set result {}
  foreach a $spans_a {
    foreach b $spans_b {
      set low [expr {max([lindex $a 0], [lindex $b 0])}]
      set high [expr {min([lindex $a 1], [lindex $b 1])}]
      if {$high > $low} {
        lappend result [list $low $high]
      }
    }
  }
  return $result
}
set places {}
for {set i 0} {$i + $ISLAND_ROWS <= [llength $row_ys]} {incr i} {
  set bottom [lindex $row_ys $i]
  if {[lindex $row_ys [expr {$i + $ISLAND_ROWS - 1}]] != $bottom + ($ISLAND_ROWS - 1) * $row_height} {
    continue
  }
  set common [dict get $spans $bottom]
  for {set k 1} {$k < $ISLAND_ROWS} {incr k} {
    set common [overlap $common [dict get $spans [lindex $row_ys [expr {$i + $k}]]]]
  }
  foreach span $common {
    lassign $span low high
    if {$high - $low >= $island_width} {
      lappend places [list $bottom $low [expr {$high - $island_width}]]
    }
  }
}
if {[llength $places] == 0} {
  error "islands: no rows hold an island of [expr {$island_width / double($dbu)}] um"
}

# The island nearest to a grid point, as {distance left bottom}
proc nearest_place {places x y} {
  global island_width island_height site_width
  set best {}
  foreach place $places {
    lassign $place bottom lowest highest
    set left [expr {min(max($x - $island_width / 2, $lowest), $highest)}]
    set left [expr {$lowest + (($left - $lowest) / $site_width) * $site_width}]
    set distance [expr {hypot($left + $island_width / 2 - $x, $bottom + $island_height / 2 - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $left $bottom]
    }
  }
  return $best
}

# GRID POINTS
# Columns and rows are numbered from the west and south ends of the core.
set first_x [expr {$origin_x - (($origin_x - [$core xMin]) / $pitch_x) * $pitch_x}]
set first_y [expr {$origin_y - (($origin_y - [$core yMin]) / $pitch_y) * $pitch_y}]
set points {}
for {set row 0} {$first_y + $row * $pitch_y <= [$core yMax]} {incr row} {
  for {set column 0} {$first_x + $column * $pitch_x <= [$core xMax]} {incr column} {
    set x [expr {$first_x + $column * $pitch_x}]
    set y [expr {$first_y + $row * $pitch_y}]
    lappend points [list {*}[nearest_place $places $x $y] $column $row]
  }
}
set islands {}
set dropped 0
set moved 0
foreach point [lsort -real -index 0 $points] {
  lassign $point distance left bottom column row
  set centre_x [expr {$left + $island_width / 2}]
  set centre_y [expr {$bottom + $island_height / 2}]
  set near 0
  foreach island $islands {
    if {hypot([lindex $island 2] - $centre_x, [lindex $island 3] - $centre_y) < $merge_distance} {
      set near 1
      break
    }
  }
  if {$near} {
    incr dropped
    continue
  }
  if {$distance > $row_height} {
    incr moved
  }
  lappend islands [list $column $row $centre_x $centre_y $left $bottom]
}

# CELLS
# Every input, clock pins too, goes to the island's tie net. The tie net is dont_touch so that the
# repairs do not split it onto a tie cell per flop pin, and every cell but the flop is dont_touch as
# the ECO spares are. A dont_touch flop stops the clock tree builder, so flops stay free.
set cells 0
foreach island [lsort -integer -index 1 [lsort -integer -index 0 $islands]] {
  lassign $island column row centre_x centre_y left bottom
  set prefix spare_island_${column}_${row}
  set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
  foreach cell $layout {
    lassign $cell kind master_name index cell_row offset
    set name [expr {$kind eq "tie" ? "${prefix}_tie" : "${prefix}_${kind}_$index"}]
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    set y [expr {$bottom + $cell_row * $row_height}]
    $inst setOrient [dict get $orients $y]
    $inst setLocation [expr {$left + $offset}] $y
    $inst setPlacementStatus PLACED
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {$kind eq "tie" && [$mterm getName] eq $ISLAND_TIE_PIN} {
        [$inst findITerm $ISLAND_TIE_PIN] connect $tie_net
      } elseif {[$mterm getIoType] eq "INPUT"} {
        [$inst findITerm [$mterm getName]] connect $tie_net
      }
    }
    if {$kind ne "flop"} {
      $inst setDoNotTouch 1
    }
    incr cells
  }
  $tie_net setDoNotTouch 1
}
global_connect
puts [format "islands: %d islands of %d cells (%d cells), %d moved off macros, %d dropped beside another, island %.2f x %.2f um" \
  [llength $islands] [llength $layout] $cells $moved $dropped \
  [expr {$island_width / double($dbu)}] [expr {$island_height / double($dbu)}]]
