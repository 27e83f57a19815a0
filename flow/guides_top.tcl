source [file join [file dirname [info script]] units.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($MACRO_PLACE_HALO * $dbu)}]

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
# channel between its two partitions, and the reset unit the bus channel around the centre of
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
  set east_box [dict get $partition_boxes $east_name]
  dict set boxes $unit [list [expr {[$west_box xMax] + $halo}] [$core yMin] \
    [expr {[$east_box xMin] - $halo}] [$core yMax]]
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
