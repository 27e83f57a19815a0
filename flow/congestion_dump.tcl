read_db $::env(CONGESTION_DB)
set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "no global route in $::env(CONGESTION_DB)"
}
set xs [$grid getGridX]
set ys [$grid getGridY]
set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2} {
    lappend layers $layer
  }
}

# USAGE BY GCELL
# One line a gcell: its corner in database units, then usage and capacity of each routing layer from M2.
set out [open $::env(CONGESTION_FILE) w]
puts $out "layers [lmap layer $layers {$layer getName}] die [[$block getDieArea] xMax] [[$block getDieArea] yMax]"
for {set i 0} {$i < [llength $xs]} {incr i} {
  for {set j 0} {$j < [llength $ys]} {incr j} {
    set line "[lindex $xs $i] [lindex $ys $j]"
    foreach layer $layers {
      append line " [expr {int([$grid getUsage $layer $i $j])}] [expr {int([$grid getCapacity $layer $i $j])}]"
    }
    puts $out $line
  }
}
close $out

# GUIDES
# The gcells that each net's global route takes on each layer, which separate the nets' demand from
# the blockages that the usage above also counts.
set out [open $::env(CONGESTION_FILE).guides w]
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    puts $out "[[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $out
