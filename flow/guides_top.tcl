source [file join [file dirname [info script]] units.tcl]

# CROSSTALK REPAIR
# The setting is kept in the database, so the later stages follow it.
if {[info exists CROSSTALK_REPAIR]} {
  source $::env(PNR_HOOKS)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($MACRO_PLACE_HALO * $dbu)}]

# CONSTANT OUTPUTS
# An output that a tie cell drives through a buffer gets a tie cell of its own in place of the
# buffer, and the placer puts it at its pin. The buffers stood by their shared tie, and their long
# wires to the pins broke the slew limit at sign-off.
set tie_outputs {TIEHIx1_ASAP7_75t_L H TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_R H TIELOx1_ASAP7_75t_R L}
set tied_ports 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "OUTPUT" || [$port getNet] eq "NULL"} {
    continue
  }
  set net [$port getNet]
  set buffer ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
    continue
  }
  set tie ""
  foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [dict exists $tie_outputs [[[$iterm getInst] getMaster] getName]]} {
      set tie [[$iterm getInst] getMaster]
    }
  }
  if {$tie eq ""} {
    continue
  }
  set name "[$buffer getName]_tie"
  odb::dbInst_destroy $buffer
  set cell [odb::dbInst_create $block $tie $name]
  [$cell findITerm [dict get $tie_outputs [$tie getName]]] connect $net
  incr tied_ports
}
puts "Constant outputs on their own tie cells: $tied_ports"

# PARTITION EDGES
set partition_boxes [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $PARTITION_ORDER} {
    dict set partition_boxes [$inst getName] [$inst getBBox]
  }
}
set row_east 0
set row_south [$core yMax]
dict for {name box} $partition_boxes {
  set row_east [expr {max($row_east, [$box xMax])}]
  set row_south [expr {min($row_south, [$box yMin])}]
}

# GUIDE BOXES
# The axi unit takes the east side of the AXI strip, against its pins, each channel guide the
# channel between its two partitions, or a channel's width east of the last one, and the reset unit the bus channel around the centre of
# the row. The scan swap has already grown the cells that size the axi guide.
set labels [label_units $block $PLACE_UNITS $GUIDE_FANOUT_LIMIT $GUIDE_ROUNDS]
set core_height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]
set guide_width [axi_guide_width [dict get [unit_areas $labels $dbu] axi] $core_height]
set axi_west [expr {max($row_east + $halo, [$core xMax] - round($guide_width * $dbu))}]
set boxes [dict create]
dict set boxes axi [list $axi_west [$core yMin] [$core xMax] [$core yMax]]
dict for {unit pair} $CHANNEL_GUIDES {
  lassign $pair west_name east_name
  set west_box [dict get $partition_boxes $west_name]
  if {$east_name eq ""} {
    set east_x [expr {[$west_box xMax] + round($CHANNEL_WIDTH * $dbu)}]
  } else {
    set east_x [[dict get $partition_boxes $east_name] xMin]
  }
  dict set boxes $unit [list [expr {[$west_box xMax] + $halo}] [$core yMin] [expr {$east_x - $halo}] [$core yMax]]
}
set centre [expr {([$core xMin] + $row_east) / 2}]
set reach [expr {round($RESET_GUIDE_WIDTH * $dbu / 2)}]
dict set boxes reset [list [expr {$centre - $reach}] [$core yMin] [expr {$centre + $reach}] [expr {$row_south - $halo}]]

# GROUPS
set members [dict create]
dict for {inst unit} $labels {
  dict lappend members $unit $inst
}
dict for {unit box} $boxes {
  if {![dict exists $members $unit]} {
    error "no cell of the unit $unit"
  }
  set region [odb::dbRegion_create $block $unit]
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $unit]
  foreach inst [dict get $members $unit] {
    $group addInst $inst
  }
  puts [format "Guide %s: %d cells in %.1f %.1f %.1f %.1f" $unit [llength [dict get $members $unit]] \
    {*}[lmap value $box {expr {$value / double($dbu)}}]]
}

# The legalizer keeps every cell outside a guide that is not its member, and the repairs add
# buffers that join no guide. The guides are therefore dropped once the cells are spread, and
# legalization only settles each cell near its place.
proc release_guides {block names} {
  foreach group [$block getGroups] {
    if {[$group getName] in $names} {
      odb::dbGroup_destroy $group
    }
  }
  foreach region [$block getRegions] {
    if {[$region getName] in $names} {
      odb::dbRegion_destroy $region
    }
  }
}

# BUS STAGES
# Each bit of a bus stage stands at the height of its pin and is held there through global
# placement, so that the bit runs straight along its track. The pin is a port of the top, or with
# D the partition pin that drives the flop. A column is the east edge of the core, where the stages
# line up westwards one halo clear of the port buffers, or the guide box of a channel unit, on
# which a row's flops are centred. A flop that no partition pin drives, such as one behind a mask
# bit, is left to the placer.
proc stage_flops {block prefix} {
  set flops [dict create]
  set pattern "^[string map {. \\.} $prefix]\\\[(\[0-9\]+)\\\]"
  foreach inst [$block getInsts] {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]] -> bit]} {
      dict lappend flops $bit $inst
    }
  }
  return $flops
}

proc source_pin_box {block inst pin_prefix bit} {
  if {$pin_prefix ne "D"} {
    set pin [$block findBTerm "$pin_prefix\[$bit\]"]
    if {$pin eq "NULL"} {
      error "no pin $pin_prefix\[$bit\] for [$inst getName]"
    }
    return [$pin getBBox]
  }
  foreach iterm [[[$inst findITerm D] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return [$iterm getBBox]
    }
  }
  return ""
}

set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set row_ys [lsort -integer [dict keys $row_orient]]
set east_used [dict create]
set held_flops {}
foreach {prefix setting} $BUS_STAGES {
  lassign $setting pin_prefix column
  set flops [stage_flops $block $prefix]
  if {[dict size $flops] == 0} {
    error "no flop of the bus stage $prefix"
  }
  set rows [dict create]
  dict for {bit insts} $flops {
    foreach inst $insts {
      set box [source_pin_box $block $inst $pin_prefix $bit]
      if {$box eq ""} {
        continue
      }
      set y [expr {([$box yMin] + [$box yMax]) / 2 - $row_height / 2}]
      set row_y [lindex [lsort -integer -index 0 [lmap candidate $row_ys {list [expr {abs($candidate - $y)}] $candidate}]] 0 1]
      dict lappend rows $row_y $inst
    }
  }
  dict for {row_y insts} $rows {
    set width 0
    foreach inst $insts {
      incr width [[$inst getMaster] getWidth]
    }
    if {$column eq "east"} {
      set used [expr {[dict exists $east_used $row_y] ? [dict get $east_used $row_y] : 0}]
      set x [expr {[$core xMax] - $halo - $used - $width}]
      dict set east_used $row_y [expr {$used + $width + $site_width}]
    } else {
      lassign [dict get $boxes $column] west _ east _
      set x [expr {($west + $east - $width) / 2}]
    }
    set x [expr {$x - ($x - [$core xMin]) % $site_width}]
    foreach inst $insts {
      $inst setOrient [dict get $row_orient $row_y]
      $inst setLocation $x $row_y
      $inst setPlacementStatus LOCKED
      lappend held_flops $inst
      incr x [[$inst getMaster] getWidth]
    }
  }
  puts [format "Bus stage %s: %d flops in %d rows" $prefix [llength [concat {*}[dict values $rows]]] \
    [dict size $rows]]
}

proc release_bus_stages {} {
  foreach inst $::held_flops {
    $inst setPlacementStatus PLACED
  }
}
