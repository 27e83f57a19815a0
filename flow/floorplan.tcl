set DESIGN_NAME $::env(DESIGN_NAME)
set RESULTS_DIR $::env(RESULTS_DIR)
source [file join [file dirname [info script]] settings $DESIGN_NAME.tcl]
source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] geometry.tcl]

# NETLIST
read_verilog $::env(SYNTH_NETLIST)
link_design $DESIGN_NAME

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# AREA
# Cells are counted as they will stand after the scan swap, so that the starting utilization
# holds for the scan netlist.
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  set name [$master getName]
  if {[regexp {^DFFHQNx([0-9])_(.*)$} $name -> drive flavour]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_$flavour]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Each column of macros stands against one edge, stacked with their halos touching.
set halo $MACRO_PLACE_HALO
set columns {}
set partitions {}
set blocked_area 0.0
foreach column $MACRO_COLUMNS {
  lassign $column master_name edge orientation gap alignment
  if {$gap eq ""} {
    set gap [expr {2 * $halo}]
  }
  set members [instances_of $master_name $macros]
  if {[llength $members] == 0} {
    error "no instance of $master_name"
  }
  set master [[lindex $members 0] getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set stack [expr {[llength $members] * $height + ([llength $members] - 1) * $gap}]
  lappend columns [list $edge $orientation $members $width $height $gap $stack $alignment]
  set blocked_area [expr {$blocked_area + [llength $members] * ($width + $halo) * ($height + 2 * $halo)}]
}

# OUTLINE
if {[info exists PARTITION_ORDER]} {
  # Partitions stand in a row from west to east on the grid where the rows and the tracks of every
  # layer repeat, so that their tracks continue the top's.
  set row {}
  foreach master_name $PARTITION_ORDER {
    lappend row {*}[instances_of $master_name $macros]
  }
  set x $PORT_STRIP_WIDTH
  set row_height 0.0
  foreach inst $row {
    set master [$inst getMaster]
    set x [snap_up $x $PARTITION_GRID]
    lappend partitions [list $inst $x]
    set x [expr {$x + [$master getWidth] / double($dbu) + $CHANNEL_WIDTH}]
    set row_height [expr {max($row_height, [$master getHeight] / double($dbu))}]
  }
  set die_height [expr {$BUS_CHANNEL_HEIGHT + $row_height + $NORTH_MARGIN}]

  # The AXI strip holds at least the axi unit's guide, and widens to the outline's aspect ratio.
  source [file join [file dirname [info script]] units.tcl]
  set labels [label_units $block $PLACE_UNITS $GUIDE_FANOUT_LIMIT $GUIDE_ROUNDS]
  set axi_area [dict get [unit_areas $labels $dbu] axi]
  set guide_width [axi_guide_width $axi_area [expr {$die_height - 2 * $CORE_MARGIN}]]
  set row_width [expr {$x - $CHANNEL_WIDTH}]
  set die_width [snap_up [expr {max($row_width + $MACRO_PLACE_HALO + $guide_width + $CORE_MARGIN, \
    $ASPECT_RATIO * $die_height)}] $PARTITION_GRID]
  puts [format "AXI strip: %.1f um2 of cells, guide %.2f um, strip %.2f um" $axi_area $guide_width \
    [expr {$die_width - $row_width}]]
} elseif {[llength $DIE_AREA] == 2} {
  lassign $DIE_AREA die_width die_height
} else {
  set core_height [expr {$DIE_HEIGHT - 2 * $CORE_MARGIN}]
  set core_width [expr {($cell_area * 100.0 / $CORE_UTILIZATION + $blocked_area) / $core_height}]
  # West and east columns must leave a channel of logic between them.
  set columns_width 10.0
  foreach column $columns {
    set columns_width [expr {$columns_width + [lindex $column 3] + $halo}]
  }
  if {$core_width < $columns_width} {
    puts [format "Core widened from %.1f to %.1f um to fit the macros" $core_width $columns_width]
    set core_width $columns_width
  }
  set die_width [snap_up [expr {$core_width + 2 * $CORE_MARGIN}] $PARTITION_GRID]
  set die_height $DIE_HEIGHT
}
set core [list $CORE_MARGIN $CORE_MARGIN [expr {$die_width - $CORE_MARGIN}] [expr {$die_height - $CORE_MARGIN}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core -site $PLACE_SITE
source $PLATFORM_DIR/openRoad/make_tracks.tcl
lassign $core core_llx core_lly core_urx core_ury
set core_height [expr {$core_ury - $core_lly}]

# MACROS
# Columns are centred on the core's height unless they are held to its north or south end.
# Origins sit on the site grid in x and on the 2.16 um grid in y, which keeps the SRAMs' M4 pins
# on the M4 tracks.
set macro_spans {}
foreach column $columns {
  lassign $column edge orientation members width height gap stack alignment
  switch -- $alignment {
    north {
      set y [snap_down [expr {$core_ury - $stack}] $MACRO_GRID_Y]
    }
    south {
      set y [snap_up $core_lly $MACRO_GRID_Y]
    }
    default {
      set y [snap_down [expr {$core_lly + ($core_height - $stack) / 2}] $MACRO_GRID_Y]
    }
  }
  if {$edge eq "west"} {
    set x $core_llx
  } else {
    set x [snap_down [expr {$core_urx - $width}] $MACRO_GRID_X]
  }
  set spans {}
  foreach inst $members {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus LOCKED
    lappend spans [list [expr {$y - $halo}] [expr {$y + $height + $halo}]]
    set y [expr {$y + $height + $gap}]
  }
  dict lappend macro_spans $edge {*}$spans
}
foreach placement $partitions {
  lassign $placement inst x
  place_macro -macro_name [$inst getName] -location [list $x $BUS_CHANNEL_HEIGHT] -orientation R0 -exact
  $inst setPlacementStatus LOCKED
}

# ROWS AND TAPS
tapcell -distance $TAP_DISTANCE -tapcell_master $TAP_CELL_NAME -endcap_master $TAP_CELL_NAME \
  -halo_width_x $halo -halo_width_y $halo

# RESERVED M6 BANDS
# Bands are centred between strap pairs that stand half a band period apart, so the pairs fall
# in the partition's own share of M6.
set bands [m6_bands $PARTITION_HEIGHT $M6_BAND_SHARE $M6_BAND_MAX_WIDTH]
set band_period [expr {$PARTITION_HEIGHT / [llength $bands]}]
if {[info exists RESERVE_M6_BANDS]} {
  set m6 [$tech findLayer M6]
  foreach band $bands {
    lassign $band bottom top
    odb::dbObstruction_create $block $m6 0 [expr {round($bottom * $dbu)}] \
      [expr {round($die_width * $dbu)}] [expr {round($top * $dbu)}]
  }
}

# POWER GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
source [file join [file dirname [info script]] $PDN_TCL]
pdngen

# PINS
foreach clock $CLOCK_PINS {
  place_pin -pin_name $clock -layer $IO_PLACER_V -location [list [expr {$die_width / 2}] 0] \
    -force_to_die_boundary
}
set ports [lmap bterm [$block getBTerms] {$bterm getName}]

# Bus pins, bit by bit at the band heights on the M4 tracks
set m4_tracks [[$block findTrackGrid [$tech findLayer $IO_PLACER_H]] getGridY]
set track_offset [expr {[lindex $m4_tracks 0] / double($dbu)}]
set track_pitch [expr {([lindex $m4_tracks 1] - [lindex $m4_tracks 0]) / double($dbu)}]
set pin_length [expr {[[$tech findLayer $IO_PLACER_H] getWidth] * 3.5 / $dbu}]
set pin_width [expr {[[$tech findLayer $IO_PLACER_H] getWidth] / double($dbu)}]
foreach {side pattern} $BUS_PINS {
  set names [lsort -dictionary [lsearch -all -inline -glob $ports $pattern]]
  set x [expr {$side eq "left" ? 0 : $die_width}]
  foreach name $names y [band_slots $bands [llength $names] $BAND_ORIGIN $track_offset $track_pitch $BUS_PIN_STEP] {
    place_pin -pin_name $name -layer $IO_PLACER_H -location [list $x $y] \
      -pin_size [list $pin_length $pin_width] -force_to_die_boundary
  }
  set ports [lsearch -all -inline -not -glob $ports $pattern]
}
set sides {left west right east bottom south top north}
foreach {side patterns} $PIN_SIDES {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsearch -all -inline -glob $ports $pattern]
  }
  set spans [edge_spans [dict get $sides $side] $macro_spans $core]
  foreach span $spans share [share_names $names $spans] {
    if {[llength $share] > 0} {
      set_io_pin_constraint -pin_names $share -region "$side:[lindex $span 0]-[lindex $span 1]"
    }
  }
}
place_pins -hor_layers $IO_PLACER_H -ver_layers $IO_PLACER_V -corner_avoidance $CORE_MARGIN \
  -min_distance 2 -min_distance_in_tracks

# CHECKPOINT
write_db $RESULTS_DIR/floorplan.odb
write_def $RESULTS_DIR/floorplan.def
report_floorplan $RESULTS_DIR/reports/floorplan.rpt $halo
