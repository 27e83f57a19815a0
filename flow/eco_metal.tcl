# METAL-ONLY CHANGE: EDITS
# Control's third revision on the routed ECO revision: IRQ_ENABLE[1] built from spare cells alone. No cell
# is added, removed, moved or resized. Every object is found by query from the registers of the core
# register block, and each step checks the structure that it relies on, so that a different base stops
# here instead of being patched wrongly. The nets whose pins change lose their wires; flow/metal_route.tcl
# routes them again on M1 to M4 with every other wire held.
#
# The change, in the terms of doc/interface.rst ("Third revision: IRQ_ENABLE[1]"):
#   irq_enable[1] <= rst_n & (write ? cross_write_data[1] : irq_enable[1])
#   core_irq      <= rst_n & (err_status[0] & irq_enable[0] | err_status[1] & irq_enable[1])
#   read data[1]  <= ... | (cross_index == IRQ_ENABLE) & irq_enable[1]
set DESIGN_NAME $::env(DESIGN_NAME)
set RESULTS_DIR $::env(RESULTS_DIR)
set REPORTS_DIR $RESULTS_DIR/reports
file mkdir $REPORTS_DIR

read_db $::env(BASE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# QUERIES
proc fail {message} {
  puts "metal: $message"
  exit 1
}

proc plain {name} {
  string map {\\ ""} $name
}

# The one instance whose name matches the pattern, the escapes of the database's names aside
proc register {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [plain [$inst getName]]]} { lappend found $inst }
  }
  if {[llength $found] != 1} {
    fail "[llength $found] instances match $pattern, one expected"
  }
  set inst [lindex $found 0]
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    fail "[$inst getName] is a [[$inst getMaster] getName], not a scan flop"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "[$inst getName]/$pin has no net"
  }
  $iterm getNet
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  fail "net [$net getName] has no driving cell"
}

proc master_of {inst} {
  [$inst getMaster] getName
}

proc expect_master {inst pattern} {
  if {![string match $pattern [master_of $inst]]} {
    fail "[$inst getName] is a [master_of $inst], where the change expects $pattern"
  }
}

# The output net of an inverter on the net, if one exists
proc inverted {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match INVx* [master_of $inst]]} {
      return [pin_net $inst Y]
    }
  }
  return NULL
}

proc location {inst} {
  set box [$inst getBBox]
  list [$box xCenter] [$box yCenter]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Registers that a net's cone reaches within a few gates
proc cone_registers {net depth} {
  set inst [driver $net]
  if {[string match SDFH* [master_of $inst]] || $depth == 0} {
    return [list [plain [$inst getName]]]
  }
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend found {*}[cone_registers [$iterm getNet] [expr {$depth - 1}]]
    }
  }
  lsort -unique $found
}

# REGISTERS OF THE CHANGE
set enable0     [register {u_core_regs.irq_enable$*}]
set interrupt   [register {u_core_regs.core_irq$*}]
set read_bit1   [register {u_core_regs.cross_read_data\[1\]$*}]
set failed1     [register {u_core_regs.err_status\[1\]$*}]
set write_data0 [register {u_ahb_slave.cross_write_data\[0\]$*}]
set write_data1 [register {u_ahb_slave.cross_write_data\[1\]$*}]

# IRQ_ENABLE[0]'S NEXT STATE
# rst_n & hold & enable0 | rst_n & write & data0, one AO33 in the ECO revision
set enable0_next [driver [pin_net $enable0 D]]
expect_master $enable0_next AO33*
set enable0_true [inverted [pin_net $enable0 QN]]
set data0_true   [inverted [pin_net $write_data0 QN]]
set data1_true   [inverted [pin_net $write_data1 QN]]
foreach {name net} [list "IRQ_ENABLE\[0\]" $enable0_true "write data bit 0" $data0_true "write data bit 1" $data1_true] {
  if {$net eq "NULL"} { fail "no inverter gives $name in true polarity" }
}
set groups {}
foreach group {{A1 A2 A3} {B1 B2 B3}} {
  lappend groups [lmap pin $group {pin_net $enable0_next $pin}]
}
set hold_group ""
set write_group ""
foreach group $groups {
  if {[lsearch -exact $group $enable0_true] >= 0} { set hold_group $group }
  if {[lsearch -exact $group $data0_true] >= 0} { set write_group $group }
}
if {$hold_group eq "" || $write_group eq "" || $hold_group eq $write_group} {
  fail "[$enable0_next getName] does not split into a hold term and a write term"
}
set common {}
foreach net $hold_group {
  if {[lsearch -exact $write_group $net] >= 0} { lappend common $net }
}
if {[llength $common] != 1} {
  fail "[$enable0_next getName]: [llength $common] nets common to both terms, the reset alone expected"
}
set reset_low [lindex $common 0]
proc other_net {group known} {
  set rest {}
  foreach net $group {
    if {[lsearch -exact $known $net] < 0} { lappend rest $net }
  }
  if {[llength $rest] != 1} { fail "a term of IRQ_ENABLE\[0\]'s next state has [llength $rest] unknown inputs" }
  lindex $rest 0
}
set hold  [other_net $hold_group [list $reset_low $enable0_true]]
set write [other_net $write_group [list $reset_low $data0_true]]
set reset_inverter [driver $reset_low]
expect_master $reset_inverter INVx*
set reset_high [pin_net $reset_inverter A]

# Index decode: the hold term is OR(not (access and write), index bits, index bits)
set hold_gate [driver $hold]
expect_master $hold_gate OR3*
set decode {}
foreach pin {A B C} {
  set net [pin_net $hold_gate $pin]
  set registers [cone_registers $net 3]
  if {[llength [lsearch -all -inline -not -glob $registers {u_ahb_slave.cross_index*}]] == 0} {
    lappend decode $net
  }
}
if {[llength $decode] != 2} {
  fail "[$hold_gate getName]: [llength $decode] inputs decode the index alone, two expected"
}

# CORE_IRQ'S NEXT STATE AND READ DATA BIT 1
set interrupt_next [pin_net $interrupt D]
set failed1_low    [pin_net $failed1 QN]
# Synthesis gives the read data select either as an AO32 whose A2 and A3 carry the value (the ECO
# revision of release 1.2), or as an inverter after an OA332 whose A2 and A3 carry the value inverted
# (the ECO revision since the fabric reset's mend).
set read_next_gate [driver [pin_net $read_bit1 D]]
if {[string match INV* [master_of $read_next_gate]]} {
  set read_form or_and
  set read_next_gate [driver [pin_net $read_next_gate A]]
  expect_master $read_next_gate OA332*
} else {
  set read_form and_or
  expect_master $read_next_gate AO32*
}
set read_value [pin_net $read_next_gate A2]
if {[pin_net $read_next_gate A3] ne $read_value} {
  fail "[$read_next_gate getName]: A2 and A3 differ, the value of read data bit 1 expected on both"
}

# SPARE CELLS
# A spare is free while every input is on a tie net and no output has a net.
proc is_tie {net} {
  expr {$net ne "NULL" && [string match spare*tie_lo [$net getName]]}
}
proc spare_is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![is_tie [$iterm getNet]]} { return 0 }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return 0 }
  }
  return 1
}

set used {}
set touched [dict create]
proc touch {net} {
  dict set ::touched [$net getName] $net
}

# The nearest free spare of a master to a point. Its inputs leave their tie net.
proc take_spare {pattern point purpose} {
  global block used
  set best ""
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || ![string match $pattern [master_of $inst]]} { continue }
    if {[lsearch -exact $used $inst] >= 0 || ![spare_is_free $inst]} { continue }
    set d [distance [location $inst] $point]
    if {$best eq "" || $d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  if {$best eq ""} { fail "no free spare $pattern for $purpose" }
  lappend used $best
  dict set ::purposes [$best getName] $purpose
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    if {[$iterm isInputSignal]} {
      set tie [$iterm getNet]
      $tie setDoNotTouch 0
      touch $tie
      $iterm disconnect
    }
  }
  return $best
}

proc new_net {name} {
  set net [odb::dbNet_create $::block metal_$name]
  if {$net eq "NULL"} { fail "net metal_$name exists already" }
  touch $net
  return $net
}

proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# A spare gate on the nets given, driving a new net
proc spare_gate {pattern point connections output name} {
  set inst [take_spare $pattern $point $name]
  foreach {pin net} $connections {
    join_pin $inst $pin $net
  }
  set net [new_net $name]
  join_pin $inst $output $net
  return $net
}

set near_enable [location $enable0]
set near_read   [location $read_next_gate]

# IRQ_ENABLE[1]
set flop [take_spare SDFHx1* $near_enable "IRQ_ENABLE\[1\] register"]
set enable1_low [new_net irq_enable1_qn]
join_pin $flop QN $enable1_low
set enable1 [spare_gate INVx1* $near_enable [list A $enable1_low] Y irq_enable1]
set enable1_next_low [spare_gate AOI22x1* $near_enable \
  [list A1 $hold A2 $enable1 B1 $write B2 $data1_true] Y irq_enable1_next_n]
set enable1_next [spare_gate AOI21x1* $near_enable \
  [list A1 $enable1_next_low A2 $enable1_next_low B $reset_high] Y irq_enable1_next]
join_pin $flop D $enable1_next

# CORE_IRQ
# ERR_STATUS[1] out of reset, from the reset's own polarity before the inverter that drives the
# AO33, since that inverter's net may be wired above M4, where the layers are held
set failed1_running [spare_gate NOR2x1* $near_enable [list A $failed1_low B $reset_high] Y failed1_running]
set interrupt_new [spare_gate AO22x1* $near_enable \
  [list A1 $failed1_running A2 $enable1 B1 $interrupt_next B2 $interrupt_next] Y core_irq_next]
join_pin $interrupt D $interrupt_new

# READ DATA BIT 1
set index_irq [spare_gate NOR2x1* $near_read [list A [lindex $decode 0] B [lindex $decode 1]] Y index_irq_enable]
if {$read_form eq "and_or"} {
  set read_value_new [spare_gate AO22x1* $near_read \
    [list A1 $index_irq A2 $enable1 B1 $read_value B2 $read_value] Y read_data1_value]
} else {
  set read_value_true [spare_gate INVx1* $near_read [list A $read_value] Y read_data1_value_old]
  set read_value_new [spare_gate AOI21x1* $near_read \
    [list A1 $index_irq A2 $enable1 B $read_value_true] Y read_data1_value_n]
}
join_pin $read_next_gate A2 $read_value_new
join_pin $read_next_gate A3 $read_value_new

# CLOCK
# The nearest leaf of clk: a net of the tree that drives only clock pins of registers and clock gates,
# wired on M1 to M4 alone.
proc is_clk_leaf {net} {
  if {[$net getSigType] ne "CLOCK" || ![string match clknet_leaf_*_clk [$net getName]]} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    if {[[$iterm getMTerm] getName] ni {CLK CLK_I}} { return 0 }
  }
  return 1
}
# A leaf with a wire or via above M4 cannot take a new sink, since those layers are held.
proc below_m5 {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 1 }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getName] ni {M1 M2 M3 M4}} { return 0 }
  }
  return 1
}
set flop_point [location $flop]
set leaf ""
foreach net [$block getNets] {
  if {![is_clk_leaf $net] || ![below_m5 $net]} { continue }
  set d [distance [location [driver $net]] $flop_point]
  if {$leaf eq "" || $d < $leaf_distance} {
    set leaf $net
    set leaf_distance $d
  }
}
if {$leaf eq ""} { fail "no leaf net of clk" }
set leaf_sinks_before [expr {[llength [$leaf getITerms]] - 1}]
join_pin $flop CLK $leaf

# SCAN
# The link between two flops of the clk chain that the spare lengthens least: the near flop's QN goes to
# the spare's SI and the spare's QN to the far flop's SI. The spare's SE joins the far flop's scan enable.
# The link and the far flop's scan enable must be wired on M1 to M4 alone.
proc on_clk {inst} {
  set net [[$inst findITerm CLK] getNet]
  expr {$net ne "NULL" && [string match clknet_*_clk [$net getName]]}
}
set link ""
foreach net [$block getNets] {
  set near ""
  set far {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match SDFH* [master_of $inst]] || [lsearch -exact $used $inst] >= 0} { continue }
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "QN"} { set near $inst }
    if {$pin eq "SI"} { lappend far $inst }
  }
  if {$near eq "" || [llength $far] != 1 || ![on_clk $near] || ![on_clk [lindex $far 0]]} { continue }
  set far [lindex $far 0]
  if {![below_m5 $net] || ![below_m5 [pin_net $far SE]]} { continue }
  set cost [expr {[distance [location $near] $flop_point] + [distance $flop_point [location $far]]
    - [distance [location $near] [location $far]]}]
  if {$link eq "" || $cost < $link_cost} {
    set link [list $net $near $far]
    set link_cost $cost
  }
}
if {$link eq ""} { fail "no link of the clk chain between two flops" }
lassign $link link_net link_near link_far
set scan_enable [pin_net $link_far SE]
join_pin $link_far SI $enable1_low
join_pin $flop SI $link_net
join_pin $flop SE $scan_enable

# The scan enable must come from the scan_en port through buffers and pairs of inverters alone
set net $scan_enable
set inversions 0
for {set depth 0} {$depth < 30 && [llength [$net getBTerms]] == 0} {incr depth} {
  set buffer [driver $net]
  if {[string match INVx* [master_of $buffer]]} {
    incr inversions
  } else {
    expect_master $buffer BUFx*
  }
  set net [pin_net $buffer A]
}
if {[llength [$net getBTerms]] == 0 || [[lindex [$net getBTerms] 0] getName] ne "scan_en" || $inversions % 2} {
  fail "[$scan_enable getName] does not come from scan_en in true polarity through buffers"
}

# NO CELL CHANGED
foreach inst $used {
  if {[$inst getPlacementStatus] ni {PLACED FIXED LOCKED}} { fail "[$inst getName] is not placed" }
}

# WIRES OF THE CHANGED NETS
# The tie nets keep their driver and lose the inputs taken. Every changed net is routed again whole.
set out [open $RESULTS_DIR/metal_nets.txt w]
dict for {name net} $touched {
  puts $out $name
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
close $out

write_def $RESULTS_DIR/metal_edited.def
write_verilog $RESULTS_DIR/final.v

# REPORTS
set out [open $REPORTS_DIR/metal_summary.rpt w]
puts $out "# Spare cells taken by the metal-only change (flow/eco_metal.tcl), nearest free spare of each kind"
foreach inst $used {
  lassign [location $inst] x y
  puts $out [format "spare %s %s %.3f %.3f %s" [$inst getName] [master_of $inst] [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}] [dict get $::purposes [$inst getName]]]
}
puts $out "spares_used [llength $used]"
puts $out "clock_leaf [$leaf getName] driver [[driver $leaf] getName] sinks_before $leaf_sinks_before sinks_after [expr {$leaf_sinks_before + 1}]"
puts $out "scan_link [$link_net getName] near [plain [$link_near getName]] far [plain [$link_far getName]] scan_enable [$scan_enable getName]"
puts $out "nets_changed [dict size $touched]"
close $out

# The registers that hold IRQ_ENABLE, under the names that synthesis gives the patched RTL's two bits, for
# the proof: the existing flop is bit 0 and the spare flop bit 1.
set out [open $REPORTS_DIR/metal_registers.txt w]
set enable0_name [plain [$enable0 getName]]
if {![regexp {^(u_core_regs\.irq_enable)(\$.*)$} $enable0_name -> stem suffix]} {
  fail "$enable0_name is not named as a one-bit register"
}
puts $out "$enable0_name $stem\[0\]$suffix"
puts $out "[$flop getName] $stem\[1\]$suffix"
close $out

# Control's chain report with the clk chain one flop longer; the first and last flops stay.
set in [open $::env(BASE_CHAINS)]
set lines [split [string trimright [read $in] \n] \n]
close $in
set out [open $REPORTS_DIR/scan_chains.rpt w]
set lengthened 0
foreach line $lines {
  if {[regexp {^chain (\d+) clock clk flops (\d+) (.*)$} $line -> chain flops rest]} {
    set line "chain $chain clock clk flops [expr {$flops + 1}] $rest"
    set clk_chain $chain
    incr lengthened
  }
  puts $out $line
}
# Where the spare flop stands in the chain: after the near flop, ahead of the far one
if {$lengthened == 1} {
  puts $out "spliced chain $clk_chain clock clk flop [$flop getName] after [$link_near getName] before [$link_far getName] inversions 1"
}
close $out
if {$lengthened != 1} { fail "$lengthened chains of clk in $::env(BASE_CHAINS), one expected" }
puts "metal: [llength $used] spares taken, [dict size $touched] nets changed, leaf [$leaf getName], link [$link_net getName]"
