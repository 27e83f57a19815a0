# SPARE GATES
# Placed around the centre of the cells that the partition's ECO is expected to touch, with every
# input on one tie-low net, so that a later functional change can use them without moving others.
set block [ord::get_db_block]
set db [ord::get_db]

set sum_x 0
set sum_y 0
set near_count 0
foreach inst [$block getInsts] {
  if {[string match $SPARE_NEAR [$inst getName]]} {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr near_count
  }
}
if {$near_count == 0} {
  error "spares: no instance matches $SPARE_NEAR"
}
set centre_x [expr {$sum_x / $near_count}]
set centre_y [expr {$sum_y / $near_count}]

set tie_net [odb::dbNet_create $block spare_tie_lo]
set tie [odb::dbInst_create $block [$db findMaster $SPARE_TIE_CELL] spare_tie]
[$tie findITerm $SPARE_TIE_PIN] connect $tie_net
$tie setLocation $centre_x $centre_y
$tie setPlacementStatus PLACED

# A ring of spares about the centre; detailed placement legalizes them with the rest.
set spare_index 0
set step [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
foreach {master_name count} $SPARE_CELLS {
  set master [$db findMaster $master_name]
  for {set k 0} {$k < $count} {incr k} {
    set inst [odb::dbInst_create $block $master spare_$spare_index]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        [$inst findITerm [$mterm getName]] connect $tie_net
      }
    }
    set angle [expr {$spare_index * 0.7}]
    set radius [expr {$step * (1 + $spare_index / 8)}]
    $inst setLocation [expr {$centre_x + round($radius * cos($angle))}] [expr {$centre_y + round($radius * sin($angle))}]
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    incr spare_index
  }
}
$tie setDoNotTouch 1
global_connect
puts "spares: $spare_index cells and one tie about ([expr {$centre_x / 1000.0}], [expr {$centre_y / 1000.0}]) um, near $near_count cells of $SPARE_NEAR"
