# BLOCKED LOOKUPS ANSWERED AS A MISS
# With BLOCKED_STATUS equal to RSP_MISS, compare_blocked no longer reaches resolve_status. Its
# register stays in the scan chain, and every other sink reads a constant "not blocked".
set ports 4
set blocked_sinks {}
for {set port 0} {$port < $ports} {incr port} {
  lassign [signal compare_blocked\[$port\]] net is_true
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SI"} { continue }
    lappend blocked_sinks $iterm [expr {!$is_true}]
  }
  touch $net
}
if {[llength $blocked_sinks] > 0} {
  set location [[[lindex $blocked_sinks 0] getInst] getLocation]
  set constant(0) [$block findNet spare_tie_lo]
  set constant(1) [gate {TIEHIx1_ASAP7_75t_R} $location {} H]
  foreach {iterm level} $blocked_sinks {
    $iterm disconnect
    $iterm connect $constant($level)
    touch $constant($level)
  }
}

# COMMIT HELD WHILE ITS PAGE IS IN COMPARE
# commit_hold is the OR over the entries of commit_select & lookup_present. Synthesis builds the
# issue of some entries from commit_select and commit_room (commit_go without its first term)
# alone, so commit_room is the net gated by the inverse of commit_hold, which gates commit_go with
# it.
set entries 32

# lookup_present of an entry, rebuilt from its four lookup_match nets where synthesis merged it
proc present {entry} {
  if {[signal_exists lookup_present\[$entry\]]} {
    return [signal lookup_present\[$entry\]]
  }
  set pins {}
  foreach pin {A B C D} port {0 1 2 3} {
    lappend pins $pin [polar [signal lookup_match\[$entry\]\[$port\]] 1]
  }
  set location [driver_location [lindex $pins 1]]
  return [list [gate {OR4x1_ASAP7_75t_R} $location $pins Y] 1]
}

# Inverse of commit_select & lookup_present, a gate an entry
set terms {}
for {set entry 0} {$entry < $entries} {incr entry} {
  set select [signal commit_select\[$entry\]]
  set lookup [present $entry]
  set location [driver_location [lindex $select 0]]
  if {[lindex $select 1] || [lindex $lookup 1]} {
    set pins [list A [polar $select 1] B [polar $lookup 1]]
    lappend terms [gate {NAND2x1_ASAP7_75t_R} $location $pins Y]
  } else {
    lappend terms [gate {OR2x2_ASAP7_75t_R} $location [list A [lindex $select 0] B [lindex $lookup 0]] Y]
  }
}

# OR tree: eight NAND4 of the inverted terms, two NOR4, one AND2 for the inverse of commit_hold
set quarters {}
foreach {a b c d} $terms {
  lappend quarters [gate {NAND4xp75_ASAP7_75t_R} [driver_location $a] [list A $a B $b C $c D $d] Y]
}
set halves {}
foreach {a b c d} $quarters {
  lappend halves [gate {NOR4xp75_ASAP7_75t_R} [driver_location $a] [list A $a B $b C $c D $d] Y]
}

# GATED COMMIT_ROOM
set release ""
set hold ""
set gated [signal_nets commit_room]
if {[signal_exists commit_go_apart]} {
  lappend gated {*}[signal_nets commit_go_apart]
}
foreach item $gated {
  lassign $item net is_true
  if {$is_true} {
    if {$release eq ""} {
      set release [gate {AND2x2_ASAP7_75t_R} {} [list A [lindex $halves 0] B [lindex $halves 1]] Y]
    }
    set new_net [gate {AND2x2_ASAP7_75t_R} {} [list A $net B $release] Y]
  } else {
    if {$hold eq ""} {
      set hold [gate {NAND2x1_ASAP7_75t_R} {} [list A [lindex $halves 0] B [lindex $halves 1]] Y]
    }
    set new_net [gate {OR2x2_ASAP7_75t_R} {} [list A $net B $hold] Y]
  }
  move_sinks $net $new_net
}
