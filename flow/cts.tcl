set DESIGN_NAME $::env(DESIGN_NAME)
set RESULTS_DIR $::env(RESULTS_DIR)
set PLATFORM_DIR $::env(PLATFORM_DIR)
set REPORTS_DIR $RESULTS_DIR/reports
source [file join [file dirname [info script]] settings $DESIGN_NAME.tcl]

source [file join [file dirname [info script]] corners.tcl]

read_db $RESULTS_DIR/place.odb
read_sdc $::env(SDC_FILE)
source $PLATFORM_DIR/setRC.tcl
set_wire_rc -clock -layer $CLOCK_WIRE_LAYER
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $CLOCK_MIN_LAYER-$MAX_ROUTING_LAYER
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
if {"cts" ni $SLVT_STAGES} {
  set_dont_use *_ASAP7_75t_SL
}
set block [ord::get_db_block]

# PORT BUFFERS
# Every partition port meets one buffer next to its pin, as the port budgets assume.
buffer_ports -inputs -outputs -buffer_cell $PORT_BUFFER

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well before the
# registers. They are taken off the clock now and hung on the register tree once it stands.
# A partition's clock pin stays on the tree, which balances it by the clock tree path of the
# partition's view.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] in $PARTITION_MASTERS} {
    continue
  }
  set iterm [$inst findITerm $SRAM_CLOCK_PIN]
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    lappend sram_clocks [list $iterm [$net getName]]
    $iterm disconnect
  }
}

# CLOCK TREE
clock_tree_synthesis -root_buf $CTS_ROOT_BUFFER -buf_list $CTS_BUFFERS -max_skew $CTS_MAX_SKEW
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1

# Midway between the early and late arrival of a rising clock edge at a pin.
proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# Nets of the tree from the clock's source through buffers alone, never behind a clock gate.
proc buffered_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend nets {*}[buffered_nets [$output getNet]]
      }
    }
  }
  return $nets
}

# Each SRAM gets a buffer at its clock pin, fed from the tree net whose arrival best gives the
# head start. Distance from the net's driver counts 0.05 ps per um against a long feed. The choice is
# taken again twice with the head start measured, since the feed and the buffer add their own delay.
proc feed_cost {candidate target x y dbu} {
  lassign $candidate net arrival net_x net_y
  expr {abs($arrival - $target) + 0.05 * (abs($net_x - $x) + abs($net_y - $y)) / double($dbu)}
}

# Tree nets from the clock's source, each with its driver's arrival and place.
proc tree_candidates {root scene} {
  set candidates {}
  foreach net [buffered_nets $root] {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      lassign [lrange [[lindex [$net getBTerms] 0] getFirstPinLocation] 1 2] net_x net_y
      set arrival 0.0
    } else {
      lassign [$driver getLocation] net_x net_y
      set arrival [clock_arrival [get_pins [$driver getName]/Y] $scene]
    }
    lappend candidates [list $net $arrival $net_x $net_y]
  }
  return $candidates
}

set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# GATED BRANCHES
# The tree builder hangs each clock gate on a leaf net and builds the gate's own tree below it, so a
# large gated branch reaches its registers well after the rest. Those registers then need hold
# buffers on every input that is timed from the mean arrival. A gate whose registers arrive more
# than GATE_LATE_LIMIT after the mean takes its clock from the tree net that makes up the difference.
proc gated_registers {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend pins {*}[gated_registers [[$inst findITerm Y] getNet]]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(S?DFF|SDF)} $master]} {
      lappend pins "[$inst getName]/CLK"
    }
  }
  return $pins
}

proc branch_arrival {pins scene} {
  set step [expr {max(1, [llength $pins] / 48)}]
  set total 0.0
  set count 0
  for {set i 0} {$i < [llength $pins]} {incr i $step} {
    set total [expr {$total + [clock_arrival [get_pins [lindex $pins $i]] $scene]}]
    incr count
  }
  expr {$total / $count}
}

if {[info exists GATE_LATE_LIMIT]} {
  set gate_report [open $REPORTS_DIR/cts_gates.rpt w]
  foreach clock [all_clocks] {
    set clock_net [get_full_name [lindex [get_property $clock sources] 0]]
    set root [$block findNet $clock_net]
    set gates {}
    foreach net [buffered_nets $root] {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
          lappend gates [$iterm getInst]
        }
      }
    }
    if {[llength $gates] == 0} {
      continue
    }
    set candidates [tree_candidates $root $hold_scene]
    for {set round 0} {$round < 2} {incr round} {
      set mean [mean_clock_arrival [get_name $clock] $hold_scene]
      foreach gate $gates {
        set pins [gated_registers [[$gate findITerm GCLK] getNet]]
        if {[llength $pins] == 0} {
          continue
        }
        set late [expr {[branch_arrival $pins $hold_scene] - $mean}]
        set input [$gate findITerm CLK]
        puts $gate_report [format "round %d %s: %d registers %.1f ps after the mean of %s, clock from %s" \
          $round [$gate getName] [llength $pins] $late $clock_net [[$input getNet] getName]]
        if {$late <= $GATE_LATE_LIMIT} {
          continue
        }
        set target [expr {[clock_arrival [get_pins [$gate getName]/CLK] $hold_scene] - $late}]
        lassign [$gate getLocation] x y
        set best [lindex [lsort -real -index 0 [lmap candidate $candidates {
          list [feed_cost $candidate $target $x $y $dbu] [lindex $candidate 0]
        }]] 0 1]
        if {[$input getNet] ne $best} {
          $input disconnect
          $input connect $best
        }
      }
      estimate_parasitics -placement
    }
  }
  close $gate_report
}

# EARLY LEAVES
# Registers that capture a bus straight from input pins are timed against the mean arrival with a
# minimum input delay of 0, and on ordinary leaves each bit of the top's read bus register took a
# chain of hold cells. The flops of EARLY_REGISTERS on each leaf net move to a buffer of their own,
# fed one or two levels further up the tree: of those feeds, each group keeps the one that brings it
# furthest ahead of the mean at the hold corner, up to EARLY_LEAD, while its advance at the setup
# corner stays within EARLY_LEAD_LIMIT, under the port skew limit of 5% of the period (44.4 ps).
# The limit leaves room for the advance to grow from this estimate to the routed layout (up to 11 ps
# at the top).
proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return "NULL"
}

proc feed_of {net} {
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    return "NULL"
  }
  [$driver findITerm A] getNet
}

if {[info exists EARLY_REGISTERS]} {
  set early_report [open $REPORTS_DIR/cts_early.rpt w]
  set leaves [dict create]
  foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    foreach pattern $EARLY_REGISTERS {
      if {[string match $pattern [$inst getName]]} {
        dict lappend leaves [[$clock_pin getNet] getName] $inst
        break
      }
    }
  }
  set master [$db findMaster $EARLY_BUFFER]
  set groups {}
  dict for {leaf members} $leaves {
    set leaf_net [$block findNet $leaf]
    set feeds {}
    set feed [feed_of $leaf_net]
    while {$feed ne "NULL" && [llength $feeds] < 2} {
      lappend feeds $feed
      set feed [feed_of $feed]
    }
    if {[llength $feeds] == 0} {
      continue
    }
    set index [llength $groups]
    set net [odb::dbNet_create $block clk_early_$index]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $master clkbuf_early_$index]
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      [$inst findITerm CLK] disconnect
      [$inst findITerm CLK] connect $net
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    lappend groups [list $buffer $members [concat [list $leaf_net] $feeds]]
  }

  # Trial 0 keeps each group on its own leaf's net, trials 1 and 2 go one and two levels up. Each
  # trial runs with every master of EARLY_BUFFERS in turn, strongest first, so that a group whose
  # feed brings it too far ahead at the setup corner can stay on that feed behind a weaker buffer.
  if {![info exists EARLY_BUFFERS]} {
    set EARLY_BUFFERS [list $EARLY_BUFFER]
  }
  set best [dict create]
  foreach early_master $EARLY_BUFFERS {
    set trial_master [$db findMaster $early_master]
    foreach group $groups {
      [lindex $group 0] swapMaster $trial_master
    }
    for {set trial 0} {$trial < 3} {incr trial} {
      foreach group $groups {
        lassign $group buffer members feeds
        set feed [lindex $feeds [expr {min($trial, [llength $feeds] - 1)}]]
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $feed
      }
      estimate_parasitics -placement
      set mean [mean_clock_arrival $EARLY_CLOCK $hold_scene]
      set setup_mean [mean_clock_arrival $EARLY_CLOCK $setup_scene]
      foreach group $groups {
        lassign $group buffer members
        set pins [lmap inst $members {get_pins [$inst getName]/CLK}]
        set lead [expr {$mean - [branch_arrival $pins $hold_scene]}]
        set setup_lead [expr {$setup_mean - [branch_arrival $pins $setup_scene]}]
        set feed [[$buffer findITerm A] getNet]
        puts $early_report [format "trial %d %s %s from %s: %d registers, lead %.1f ps at %s and %.1f ps at %s" \
          $trial [$buffer getName] $early_master [$feed getName] [llength $members] $lead $hold_scene \
          $setup_lead $setup_scene]
        set name [$buffer getName]
        if {$lead <= $EARLY_LEAD && abs($setup_lead) <= $EARLY_LEAD_LIMIT
            && (![dict exists $best $name] || $lead > [lindex [dict get $best $name] 0])} {
          dict set best $name [list $lead $feed $setup_lead $early_master]
        }
      }
    }
  }
  foreach group $groups {
    lassign $group buffer members feeds
    set name [$buffer getName]
    if {[dict exists $best $name]} {
      lassign [dict get $best $name] lead feed setup_lead early_master
    } else {
      set feed [lindex $feeds 0]
      set lead ""
      set setup_lead ""
      set early_master [lindex $EARLY_BUFFERS 0]
    }
    $buffer swapMaster [$db findMaster $early_master]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $feed
    puts $early_report "$name $early_master from [$feed getName]: lead $lead ps at $hold_scene and $setup_lead ps at $setup_scene"
  }
  # Leaf buffers left without loads go.
  foreach group $groups {
    set leaf_net [lindex $group 2 0]
    if {[llength [$leaf_net getITerms]] == 1 && [llength [$leaf_net getBTerms]] == 0} {
      set driver [net_driver $leaf_net]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $leaf_net
    }
  }
  estimate_parasitics -placement
  close $early_report
}

# SRAM CLOCK FEEDS
# Each SRAM gets a buffer at its clock pin, fed from the tree net whose arrival best gives the
# head start.
set buffer_master [$db findMaster $SRAM_CLOCK_BUFFER]
set hung {}
foreach entry $sram_clocks {
  lassign $entry iterm net_name
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set index [llength $hung]
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
  set feed [odb::dbNet_create $block sram_clock_$index]
  $feed setSigType CLOCK
  [$buffer findITerm Y] connect $feed
  $iterm connect $feed
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend hung [list $iterm $net_name $buffer $x $y [tree_candidates [$block findNet $net_name] $hold_scene]]
}

# Each round aims the feed's own arrival at the leaf mean less the head start and less the delay
# from the feed to the pin that the round before measured. Every SRAM then keeps the feed whose
# measured head start came closest to SRAM_CLOCK_LEAD, so the result does not hang on the round it stops in.
set lead_report [open $REPORTS_DIR/cts_sram_clocks.rpt w]
set feed_delay [dict create]
set best [dict create]
for {set round 0} {$round < 3} {incr round} {
  set leaves [dict create]
  foreach net_name [lsort -unique [lmap entry $hung {lindex $entry 1}]] {
    dict set leaves $net_name [mean_clock_arrival $net_name $hold_scene]
  }
  foreach entry $hung {
    lassign $entry iterm net_name buffer x y candidates
    set name [[$iterm getInst] getName]
    set target [expr {[dict get $leaves $net_name] - $SRAM_CLOCK_LEAD}]
    if {[dict exists $feed_delay $name]} {
      set target [expr {$target - [dict get $feed_delay $name]}]
    }
    set choice [lindex [lsort -real -index 0 [lmap candidate $candidates {
      list [feed_cost $candidate $target $x $y $dbu] [lindex $candidate 0] [lindex $candidate 1]
    }]] 0]
    set input [$buffer findITerm A]
    if {[$input getNet] ne [lindex $choice 1]} {
      $input disconnect
      $input connect [lindex $choice 1]
    }
    dict set feed_arrival $name [lindex $choice 2]
  }
  estimate_parasitics -placement
  foreach entry $hung {
    lassign $entry iterm net_name buffer
    set name [[$iterm getInst] getName]
    set arrival [clock_arrival [get_pins $name/$SRAM_CLOCK_PIN] $hold_scene]
    set lead [expr {[dict get $leaves $net_name] - $arrival}]
    dict set feed_delay $name [expr {$arrival - [dict get $feed_arrival $name]}]
    set feed [[$buffer findITerm A] getNet]
    set error [expr {abs($lead - $SRAM_CLOCK_LEAD)}]
    if {![dict exists $best $name] || $error < [lindex [dict get $best $name] 0]} {
      dict set best $name [list $error $feed]
    }
    puts $lead_report [format "round %d %s from %s: lead %.1f ps at %s" $round $name [$feed getName] $lead $hold_scene]
  }
}
foreach entry $hung {
  lassign $entry iterm net_name buffer
  set input [$buffer findITerm A]
  set feed [lindex [dict get $best [[$iterm getInst] getName]] 1]
  if {[$input getNet] ne $feed} {
    $input disconnect
    $input connect $feed
  }
}
estimate_parasitics -placement
foreach entry $hung {
  lassign $entry iterm net_name buffer
  set name [[$iterm getInst] getName]
  set lead [expr {[mean_clock_arrival $net_name $hold_scene] - [clock_arrival [get_pins $name/$SRAM_CLOCK_PIN] $hold_scene]}]
  puts $lead_report [format "%s from %s: lead %.1f ps at %s" $name [[[$buffer findITerm A] getNet] getName] $lead $hold_scene]
}
foreach entry $hung {
  lassign $entry iterm net_name
  set name [[$iterm getInst] getName]
  set pin [get_pins $name/$SRAM_CLOCK_PIN]
  set lead [expr {[mean_clock_arrival $net_name $setup_scene] - [clock_arrival $pin $setup_scene]}]
  puts $lead_report [format "%s lead %.1f ps at %s" $name $lead $setup_scene]
}
close $lead_report

# PARTITION BALANCE
# A partition's registers are clocked at its pin's arrival plus its own mean latency, which its
# routed views recorded for each corner.
if {[llength $PARTITION_MASTERS] > 0} {
  set balance_report [open $REPORTS_DIR/cts_partitions.rpt w]
  foreach scene [list $hold_scene $setup_scene] {
    set mean [mean_clock_arrival clk $scene]
    puts $balance_report [format "%s: top registers' mean arrival %.1f ps" $scene $mean]
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {$master ni $PARTITION_MASTERS} {
        continue
      }
      set in [open $PARTITION_BUILD/$master/abstract_routed/${master}_$scene.latency]
      set latency [lindex [regexp -inline -line {^clk (\S+)} [read $in]] 1]
      close $in
      set arrival [clock_arrival [get_pins [$inst getName]/clk] $scene]
      puts $balance_report [format "%s: %s pin %.1f ps, own latency %.1f ps, registers %+.1f ps from the top's mean" \
        $scene [$inst getName] $arrival $latency [expr {$arrival + $latency - $mean}]]
    }
  }
  close $balance_report
}

# SCAN ORDER
if {$SCAN_REORDER} {
  source [file join [file dirname [info script]] scan_reorder.tcl]
}

# CONSTRAINTS AGAIN
# Port budgets now count from the tree's mean arrival at the registers.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $SETUP_MARGIN
repair_hold $HOLD_MARGIN

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
global_connect

# CHECKPOINT
write_db $RESULTS_DIR/cts.odb

# REPORTS
estimate_parasitics -placement
report_cts -out_file $REPORTS_DIR/cts_tree.rpt
report_clock_skew > $REPORTS_DIR/cts_skew.rpt
report_clock_latency >> $REPORTS_DIR/cts_skew.rpt
report_checks -path_delay max -scenes $setup_scene -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} > $REPORTS_DIR/cts_setup.rpt
report_checks -path_delay min -scenes $hold_scene -group_path_count 5 -format full_clock_expanded \
  > $REPORTS_DIR/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $REPORTS_DIR/cts_electrical.rpt
report_check_types -scenes $setup_scene -max_delay > $REPORTS_DIR/cts_summary.rpt
report_check_types -scenes $hold_scene -min_delay >> $REPORTS_DIR/cts_summary.rpt
report_tns -max >> $REPORTS_DIR/cts_summary.rpt
report_tns -min >> $REPORTS_DIR/cts_summary.rpt
report_design_area >> $REPORTS_DIR/cts_summary.rpt
report_wns -max
report_tns -max
report_wns -min
report_tns -min
report_design_area
