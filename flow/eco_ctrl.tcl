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
# The hold reaches two places. Each entry's issue is held by its own lookup_present, at the net that
# joins issued_q with the issue; the OR over the entries gates the leaves of commit_go's buffer
# tree, which load the page-table register. lookup_present arrives late from the compare, so it is
# kept off the OR over commit_select and off the buffer tree.
set entries 32

# The net of a signal in the wanted polarity, through an inverter of the base where one already
# reads it. Only nets whose sinks stay in place are asked for, so such an inverter keeps its input.
proc polar_base {signal_net want_true} {
  lassign $signal_net net is_true
  if {$is_true == $want_true} {
    return $net
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    if {![string match INV* [[$inst getMaster] getName]] || [dict exists $::edited [$inst getName]]} { continue }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      return $output
    }
  }
  polar $signal_net $want_true
}

# lookup_present of an entry, rebuilt from its four lookup_match nets where synthesis merged it
proc present {entry} {
  set matches {}
  set inverted 0
  foreach port {0 1 2 3} {
    set match [signal lookup_match\[$entry\]\[$port\]]
    lappend matches $match
    if {![lindex $match 1]} { incr inverted }
  }
  if {[signal_exists lookup_present\[$entry\]]} {
    return [signal lookup_present\[$entry\]]
  }
  set want_true [expr {$inverted < 2}]
  set pins {}
  foreach pin {A B C D} match $matches {
    lappend pins $pin [polar_base $match $want_true]
  }
  set location [driver_location [lindex $pins 1]]
  set master [expr {$want_true ? "OR4x2_ASAP7_75t_R" : "NAND4xp75_ASAP7_75t_R"}]
  return [list [gate $master $location $pins Y] 1]
}

# commit_select of an entry, rebuilt from its ready term and its candidate register where synthesis
# merged it into the gate of the entry's count block
proc select {entry} {
  if {[signal_exists commit_select\[$entry\]]} {
    return [signal commit_select\[$entry\]]
  }
  set pins [list A [polar_base [signal commit_ready\[$entry\]] 1] B [polar_base [signal commit_candidate\[$entry\]] 1]]
  puts "ECO: commit_select\[$entry\] rebuilt from its ready term and candidate register"
  return [list [gate {AND2x2_ASAP7_75t_R} {} $pins Y] 1]
}

# Inverse of commit_select & lookup_present, a gate an entry
set held {}
for {set entry 0} {$entry < $entries} {incr entry} {
  set select [select $entry]
  set lookup [present $entry]
  if {[lindex $lookup 1]} {
    set term [gate {NAND2x2_ASAP7_75t_R} {} [list A [polar_base $select 1] B [lindex $lookup 0]] Y]
  } else {
    set term [gate {OR2x2_ASAP7_75t_R} {} [list A [polar_base $select 0] B [lindex $lookup 0]] Y]
  }
  lappend held $term
  set selects($entry) $select
  set lookups($entry) $lookup
}

# OR tree: eight NAND4 of the inverted terms, two NOR4, then the hold in both polarities
set quarters {}
foreach {a b c d} $held {
  lappend quarters [gate {NAND4xp75_ASAP7_75t_R} {} [list A $a B $b C $c D $d] Y]
}
set halves {}
foreach {a b c d} $quarters {
  lappend halves [gate {NOR4xp75_ASAP7_75t_R} {} [list A $a B $b C $c D $d] Y]
}

# REGISTERS THAT A CELL'S CONE REACHES
proc registers_reached {inst} {
  set reached [dict create]
  set seen [dict create]
  set queue [list $inst]
  set steps 0
  while {[llength $queue] > 0 && $steps < 5000} {
    set queue [lassign $queue current]
    incr steps
    set master [$current getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      dict set reached [string map {\\ ""} [$current getName]] 1
      continue
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
      foreach sink [[$iterm getNet] getITerms] {
        if {[$sink isOutputSignal]} { continue }
        set next [$sink getInst]
        if {[dict exists $seen [$next getName]]} { continue }
        dict set seen [$next getName] 1
        lappend queue $next
      }
    }
  }
  dict keys $reached
}

# GATED LOADS OF THE PAGE-TABLE REGISTER
# commit_go and commit_room are followed through their buffers and inverters. A sink whose cone
# reaches the page-table register alone is gated, with one gate for each net and sized by its load.
# Sinks towards the entries keep the plain nets, since each entry's issue is held on its own. Each
# gate takes the place of the buffer that drove its loads, which the base placed among them.
proc page_table_only {reached} {
  expr {[llength $reached] > 0 && [llength [lsearch -all -inline -not $reached u_tracker.pt_*]] == 0}
}

# {net true? loads} of every net of the signal's tree with loads towards the page-table register
proc page_table_loads {net net_true} {
  set found {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [dict exists $::edited [[$iterm getInst] getName]]} { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[page_table_loads $output [expr {[string match INV* $master] ? !$net_true : $net_true}]]
      }
      continue
    }
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [dict exists $::go_roots [[$output getNet] getName]]} {
      continue
    }
    set reached [lsearch -all -inline -not [registers_reached $inst] u_tracker.compare_blocked*]
    if {[page_table_only $reached]} {
      lappend loads $iterm
    } elseif {[llength [lsearch -all -inline $reached u_tracker.pt_*]] > 0} {
      error "eco: a sink of [$net getName] reaches the page-table register and others: $reached"
    }
  }
  if {[llength $loads] > 0} {
    lappend found [list $net $net_true $loads]
  }
  return $found
}

# commit_go is built from commit_room, and its root is gated through its loads alone.
set go_roots [dict create]
foreach item [signal_nets commit_go] {
  dict set go_roots [[lindex $item 0] getName] 1
}
set groups {}
foreach signal {commit_go commit_room} {
  foreach item [signal_nets $signal] {
    lappend groups {*}[page_table_loads {*}$item]
  }
}

# The release is made beside the OR tree by a strong gate, which carries it to a buffer and an
# inverter among the gates, since the gates lie far from the entries.
set release [gate {AND2x6_ASAP7_75t_R} {} [list A [lindex $halves 0] B [lindex $halves 1]] Y]
set xs 0
set ys 0
foreach group $groups {
  lassign [driver_location [lindex $group 0]] x y
  set xs [expr {$xs + $x}]
  set ys [expr {$ys + $y}]
}
set middle [list [expr {round($xs / double([llength $groups]))}] [expr {round($ys / double([llength $groups]))}]]
set hold [gate_at {INVx8_ASAP7_75t_R} $middle [list A $release] Y]
set release [gate_at {BUFx12f_ASAP7_75t_R} $middle [list A $release] Y]

foreach group $groups {
  lassign $group net net_true loads
  set size [expr {[llength $loads] > 8 ? 6 : 4}]
  set location [driver_location $net]
  if {$net_true} {
    set gated [gate_at [list AND2x${size}_ASAP7_75t_R] $location [list A $net B $release] Y]
  } else {
    set gated [gate_at [list OR2x${size}_ASAP7_75t_R] $location [list A $net B $hold] Y]
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $gated
  }
  touch $net
}

# COUNT BLOCK AND ISSUE OF EACH ENTRY
# Synthesis joins issued_q and the entry's issue into one net (the base's lookup_block). The counts
# now read issued_q alone, since lookup_block is zero, and the issued register reads the net gated
# by the entry's hold term. A sink is told apart by the registers that its cone reaches, leaving
# out compare_blocked, which nothing reads any more.
# Sinks of a net as {iterm true?} pairs in two lists, issue and count. A buffer or inverter whose
# cone reaches both is followed to its own sinks.
proc split_sinks {net net_true entry} {
  set issue {}
  set count {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [dict exists $::edited [[$iterm getInst] getName]]} { continue }
    set inst [$iterm getInst]
    set reached [lsearch -all -inline -not [registers_reached $inst] u_tracker.compare_blocked*]
    set own [lsearch -all -inline $reached "u_tracker.g_entry\\\[$entry\\\].u_entry.issued_q*"]
    set master [[$inst getMaster] getName]
    if {[llength $own] == 0} {
      lappend count [list $iterm $net_true]
    } elseif {[llength $own] == [llength $reached]} {
      lappend issue [list $iterm $net_true]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set output [[$inst findITerm Y] getNet]
      set output_true [expr {[string match INV* $master] ? !$net_true : $net_true}]
      lassign [split_sinks $output $output_true $entry] more_issue more_count
      lappend issue {*}$more_issue
      lappend count {*}$more_count
      touch $output
    } else {
      error "eco: a sink of count_block\[$entry\] reaches issued_q and other registers: $reached"
    }
  }
  list $issue $count
}

for {set entry 0} {$entry < $entries} {incr entry} {
  lassign [signal count_block\[$entry\]] net net_true
  set issued [signal issued\[$entry\]]
  lassign [split_sinks $net $net_true $entry] issue_sinks count_sinks
  if {[llength $issue_sinks] == 0} {
    error "eco: no sink of count_block\[$entry\] reaches its issued_q"
  }
  set gated [dict create]
  foreach item $issue_sinks {
    lassign $item iterm want_true
    if {![dict exists $gated $want_true]} {
      if {$want_true} {
        set pins [list A [polar [list $net $net_true] 1] B [lindex $held $entry]]
        dict set gated 1 [gate {AND2x2_ASAP7_75t_R} {} $pins Y]
      } else {
        set pins [list A1 [polar_base $selects($entry) 1] A2 [polar_base $lookups($entry) 1] B [polar [list $net $net_true] 0]]
        dict set gated 0 [gate {AO21x1_ASAP7_75t_R} {} $pins Y]
      }
    }
    $iterm disconnect
    $iterm connect [dict get $gated $want_true]
  }
  foreach item $count_sinks {
    lassign $item iterm want_true
    set plain [polar_base $issued $want_true]
    $iterm disconnect
    $iterm connect $plain
    touch $plain
  }
  touch $net
}

# LOOKUPS COUNTED WHATEVER THE COMMIT
# The patched entry counts a lookup unless its commit has issued, so no register of the counts or
# of the compare results reads commit_select any more. Synthesis also built the base's
# count_enable of some entries apart from the count_block net (at entries 21 and 29 of the route-3
# layout, an OA211 of the inverted select, the room, the entry's state and issued_q). Every sink of
# an entry's commit_select, followed through buffers and inverters, whose cone reaches only those
# registers reads a constant "not selected". A sink whose cone reaches those and other registers is
# left to the count block above, and named in the log.
proc count_side_only {reached} {
  if {[llength $reached] == 0} { return 0 }
  foreach name $reached {
    if {![string match {u_tracker.g_entry\[*\].u_entry.count_q*} $name] && ![string match u_tracker.compare_hit* $name]
        && ![string match u_tracker.compare_retry* $name] && ![string match u_tracker.compare_blocked* $name]} {
      return 0
    }
  }
  return 1
}

# {iterm level} of each sink to tie, where level is the constant that means "not selected"
proc select_count_sinks {net net_true entry} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [dict exists $::edited [[$iterm getInst] getName]]} { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set reached [registers_reached $inst]
    if {[count_side_only $reached]} {
      lappend found [list $iterm [expr {$net_true ? 0 : 1}]]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[select_count_sinks $output [expr {[string match INV* $master] ? !$net_true : $net_true}] $entry]
      }
    } elseif {[llength [lsearch -all -inline -glob $reached {u_tracker.g_entry\[*\].u_entry.count_q*}]] > 0} {
      puts "ECO: commit_select\[$entry\] reaches the counts and other registers through [$inst getName] ($master)"
    }
  }
  return $found
}

set select_ties 0
for {set entry 0} {$entry < $entries} {incr entry} {
  if {![signal_exists commit_select\[$entry\]]} { continue }
  foreach item [signal_nets commit_select\[$entry\]] {
    lassign $item net net_true
    foreach tie [select_count_sinks $net $net_true $entry] {
      lassign $tie iterm level
      if {![info exists constant($level)]} {
        set location [[$iterm getInst] getLocation]
        set constant(0) [$block findNet spare_tie_lo]
        if {$level == 1} {
          set constant(1) [gate {TIEHIx1_ASAP7_75t_R} $location {} H]
        }
      }
      puts "ECO: commit_select\[$entry\] tied to $level at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      touch [$iterm getNet]
      $iterm disconnect
      $iterm connect $constant($level)
      touch $constant($level)
      incr select_ties
    }
  }
}
puts "ECO: $select_ties sinks of commit_select read a constant"
