# SCAN REORDER ON THE CLOCK TREE
# The chains were stitched by location before the tree existed, so neighbours in a chain often hang on
# branches that part near the root. Each shift path then carries the derates of both branches and
# took a hold buffer or more (about 5,000 at the top in release 1.0). Every chain keeps its flops, its
# scan input and its scan output, and is stitched again branch by branch: the flops under one net that
# feeds leaf drivers follow each other, and the branches follow a serpentine through their centres, so
# the chain's wire stays short and only the steps between branches can need hold repair. Its first and
# last flops may change.
set block [ord::get_db_block]

proc clock_cell {master} {
  regexp {^(BUF|INV|HB|ICG)} $master
}

proc output_term {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# The net that feeds a leaf's driver: flops under one such branch share all but the last stage of
# the tree, whose derates cost a few ps, and a branch spans a compact patch of the level.
proc branch_net {net} {
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} {
      continue
    }
    set driver [$term getInst]
    if {![clock_cell [[$driver getMaster] getName]]} {
      break
    }
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"} {
        return [[$input getNet] getName]
      }
    }
  }
  return [$net getName]
}

# The branch of every flop that a clock reaches through buffers, inverters and gates
proc tree_walk {net order_var visited_var} {
  upvar 1 $order_var order
  upvar 1 $visited_var visited
  if {[dict exists $visited [$net getName]]} {
    return
  }
  dict set visited [$net getName] 1
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list $y $x $iterm]
  }
  foreach load $loads {
    set iterm [lindex $load 2]
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* $master]} {
      dict set order [$inst getName] [branch_net $net]
    } elseif {[clock_cell $master]} {
      set output [output_term $inst]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        tree_walk [$output getNet] order visited
      }
    }
  }
}

set tree_order [dict create]
set visited [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [$block findNet [get_full_name $source]]
    if {$net ne "NULL"} {
      tree_walk $net tree_order visited
    }
  }
}

# The scan data driver of an SI pin, through any buffers or inverter pairs that placement put on the
# chain: a flop, a port or a port buffer.
proc chain_driver {iterm} {
  set net [$iterm getNet]
  set buffers {}
  set inverted 0
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [list port $net $buffers]
    }
    set driver "NULL"
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq "NULL"} {
      error "scan reorder: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      if {$inverted} {
        error "scan reorder: [[$iterm getInst] getName] SI takes [$inst getName] through an odd count of inverters"
      }
      return [list flop $inst $buffers]
    }
    if {[string match $::PORT_BUFFER $master] && [string match input* [$inst getName]]} {
      return [list port $net $buffers]
    }
    if {[regexp {^(CK)?INV} $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^(CK)?BUF} $master]} {
      error "scan reorder: [[$iterm getInst] getName] SI reached [$inst getName] ($master)"
    }
    lappend buffers $inst
    set net [[$inst findITerm A] getNet]
  }
  error "scan reorder: [[$iterm getInst] getName] SI is unconnected"
}

# Points {x y ...} in a serpentine through strips whose height suits their spread: a strip about
# sqrt(2 A / N) high holds a few points in each stretch of its own height.
proc serpentine {points {side 1}} {
  if {[llength $points] < 2} {
    return $points
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set area [expr {max(1.0, double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]))
    * max(1.0, double([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]))}]
  set strip [expr {max($::min_strip, sqrt(2.0 * $area / [llength $points]))}]
  set bottom [tcl::mathfunc::min {*}$ys]
  set keyed {}
  foreach point $points {
    lassign $point x y
    set row [expr {int(($y - $bottom) / $strip)}]
    lappend keyed [list $row [expr {($row % 2 ? -$side : $side) * $x}] $point]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}

# The load that drives a scan output port, searched from a net through buffers and inverters: the
# port itself (a bterm) or the input of the cell whose output net holds the port, with the parity of
# the inverters passed on the way. Empty if no scan output is reached.
proc scan_output_path {net {inverted 0}} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list $bterm $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(CK)?(BUF|INV)} $master]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set parity [expr {[regexp {^(CK)?INV} $master] ? !$inverted : $inverted}]
    foreach bterm [$output getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list $iterm $parity]
      }
    }
    set found [scan_output_path $output $parity]
    if {[llength $found] > 0} {
      return $found
    }
  }
  return {}
}

# CHAINS
set previous [dict create]
set heads [dict create]
set chain_buffers {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  lassign [chain_driver [$inst findITerm SI]] kind driver buffers
  lappend chain_buffers {*}$buffers
  if {$kind eq "port"} {
    dict set heads [$inst getName] [[$inst findITerm SI] getNet]
  } else {
    dict set previous [$inst getName] [$driver getName]
  }
}
set next [dict create]
dict for {inst prior} $previous {
  if {[dict exists $next $prior]} {
    error "scan reorder: $prior drives the scan inputs of [dict get $next $prior] and $inst"
  }
  dict set next $prior $inst
}

set dbu [$block getDbUnitsPerMicron]
set min_strip [expr {0.54 * $dbu}]
set report [open $REPORTS_DIR/scan_reorder.rpt w]
set chain_of [dict create]
set unordered 0
set chained 0
dict for {head head_net} $heads {
  set members [list $head]
  while {[dict exists $next [lindex $members end]]} {
    lappend members [dict get $next [lindex $members end]]
  }
  set tail [$block findInst [lindex $members end]]
  set tail_net [[$tail findITerm QN] getNet]

  # The chain's output: the input of the cell that drives the scan output port, reached from the last
  # flop through buffers and inverter pairs. Only that input moves to the new last flop: the
  # buffers on the way may serve the flop's own loads too.
  set tail_path [scan_output_path $tail_net]
  if {[llength $tail_path] == 0} {
    error "scan reorder: the chain ending at [$tail getName] reaches no scan output"
  }
  lassign $tail_path tail_load inverted
  if {$inverted} {
    error "scan reorder: the chain ending at [$tail getName] reaches its scan output through an odd count of inverters"
  }
  incr chained [llength $members]

  # Flops by branch, branches by a serpentine through their centres, the flops of each branch by one
  # of their own that runs the way the path goes
  set leaves [dict create]
  foreach name $members {
    set leaf [expr {[dict exists $tree_order $name] ? [dict get $tree_order $name] : ""}]
    if {$leaf eq ""} {
      incr unordered
    }
    lassign [[$block findInst $name] getLocation] x y
    dict lappend leaves $leaf [list $x $y $name]
  }
  set keyed {}
  set centres {}
  dict for {leaf flops} $leaves {
    set sum_x 0
    set sum_y 0
    foreach flop $flops {
      incr sum_x [lindex $flop 0]
      incr sum_y [lindex $flop 1]
    }
    lappend centres [list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}] $flops]
  }
  set order {}
  set path [serpentine $centres]
  foreach centre $path index [lsearch -all $path *] {
    set before [lindex $path [expr {max(0, $index - 1)}] 0]
    set after [lindex $path [expr {min([llength $path] - 1, $index + 1)}] 0]
    set side [expr {$after >= $before ? 1 : -1}]
    foreach flop [serpentine [lindex $centre 2] $side] {
      lappend order [lindex $flop 2]
    }
  }

  # A synchronizer's first stage must never drive the scan output.
  for {set last [expr {[llength $order] - 1}]} {$last > 0} {incr last -1} {
    if {![string match $SYNC_FIRST_STAGE [lindex $order $last]]} {
      break
    }
  }
  set order [concat [lrange $order 0 [expr {$last - 1}]] [lrange $order [expr {$last + 1}] end] \
    [list [lindex $order $last]]]

  # STITCH AGAIN
  set net $head_net
  foreach name $order {
    set si [[$block findInst $name] findITerm SI]
    if {[$si getNet] ne $net} {
      $si disconnect
      $si connect $net
    }
    set net [[[$block findInst $name] findITerm QN] getNet]
  }
  # Cells on the old way to the scan output that drive nothing now go with the chain's own buffers.
  if {[$tail_load getNet] ne $net} {
    set old_net [$tail_load getNet]
    $tail_load disconnect
    $tail_load connect $net
    foreach term [$old_net getITerms] {
      if {[$term isOutputSignal] && [regexp {^(CK)?(BUF|INV)} [[[$term getInst] getMaster] getName]]} {
        lappend chain_buffers [$term getInst]
      }
    }
  }
  puts $report "chain from [$head_net getName]: [llength $order] flops, first [lindex $order 0], last [lindex $order end]"
  foreach name $members {
    dict set chain_of $name [list [lindex $order 0] [lindex $order end]]
  }
}

# The stitch's chain report names each chain's first and last flop, which the scan checks compare with
# the netlist: the reordered chains take their new ends there.
set chains_path $REPORTS_DIR/scan_chains.rpt
set in [open $chains_path]
set lines [split [string trimright [read $in] \n] \n]
close $in
set out [open $chains_path w]
set rewritten 0
foreach line $lines {
  if {[regexp {^(chain \S+ clock \S+ flops \S+) first (\S+) last (\S+)$} $line -> prefix first last]
      && [dict exists $chain_of $first]} {
    lassign [dict get $chain_of $first] first last
    set line "$prefix first $first last $last"
    incr rewritten
  }
  puts $out $line
}
close $out
if {$rewritten != [dict size $heads]} {
  error "scan reorder: $rewritten of [dict size $heads] reordered chains found in $chains_path"
}

# Spare flops stay off the chains.
set flop_count [llength [lsearch -all [lmap inst [$block getInsts] {
  expr {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]}
}] 1]]
if {$chained != $flop_count} {
  error "scan reorder: $chained of $flop_count scan flops lie on a chain from a scan input"
}

# Buffers and inverters that placement put on the old links and that now drive nothing
set pending [lsort -unique [lmap inst $chain_buffers {$inst getName}]]
set removed 0
set changed 1
while {$changed} {
  set changed 0
  set kept {}
  foreach name $pending {
    set inst [$block findInst $name]
    set net [[$inst findITerm Y] getNet]
    set loads 0
    if {$net ne "NULL"} {
      set loads [expr {[llength [$net getBTerms]] + [llength [$net getITerms]] - 1}]
    }
    if {$loads > 0} {
      lappend kept $name
      continue
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    set changed 1
  }
  set pending $kept
}
puts $report "flops off the tree walk: $unordered; chain buffers removed: $removed"
close $report
puts "scan reorder: [dict size $heads] chains, $unordered flops off the tree walk, $removed chain buffers removed"
