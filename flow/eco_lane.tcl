# INT2 RESIDUAL SHIFT
# On INT2 pages the carried residual is shifted right by one bit, arithmetically, before the add.
# The adder reads each residual bit through its addend net (carried[c][b] gated by first_token),
# so every addend but the sign bit takes a multiplexer between its own bit and the bit above.
# Gating commutes with the multiplexer, which therefore needs no first_token of its own.
set channels 8
set width 7

# FORMAT SELECT
# One buffer and one inverter a channel, from the format register of stage 3.
set format [signal control\[3\].format]
set format_location [driver_location [lindex $format 0]]
for {set channel 0} {$channel < $channels} {incr channel} {
  set location [driver_location [lindex [signal addend\[$channel\]\[0\]] 0]]
  set same [gate {BUFx2_ASAP7_75t_R} $location [list A [lindex $format 0]] Y]
  set other [gate {INVx2_ASAP7_75t_R INVx1_ASAP7_75t_R} $location [list A [lindex $format 0]] Y]
  if {[lindex $format 1]} {
    set int2($channel) $same
    set int4($channel) $other
  } else {
    set int2($channel) $other
    set int4($channel) $same
  }
}

# MULTIPLEXERS
# The new addend keeps the polarity of the net that it replaces; the bit above is inverted
# where its net has the other polarity.
for {set channel 0} {$channel < $channels} {incr channel} {
  for {set bit 0} {$bit < $width - 1} {incr bit} {
    lassign [signal addend\[$channel\]\[$bit\]] own own_true
    set above [polar [signal addend\[$channel\]\[[expr {$bit + 1}]\]] $own_true]
    set location [driver_location $own]
    set selected [gate {AO22x1_ASAP7_75t_R} $location \
      [list A1 $int2($channel) A2 $above B1 $int4($channel) B2 $own] Y]
    move_sinks $own $selected
  }
}

# RESIDUAL READ AHEAD OF THE GATING
# Repair on the routed base can feed residual_read into the adder's carry logic besides the gate
# that makes the addend. Those sinks take a multiplexer of their own at the residual_read level.
#
# Where synthesis left no net for a residual bit, it folded the last level of that bit's OR into
# the gate that makes the addend: an AO21, AO31 or AO32 (or the AOI of one) whose A pins AND the
# inverted residual and whose other pins carry the first-token gating. The inverted residual is
# then rebuilt as an AND of those A nets.
proc addend_gate {channel bit} {
  lassign [signal addend\[$channel\]\[$bit\]] addend addend_true
  set driver ""
  foreach iterm [$addend getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  set master [expr {$driver eq "" ? "" : [[$driver getMaster] getName]}]
  if {![regexp {^AOI?(21|31|32)x} $master -> form]} {
    error "eco: no net carries residual_read\[$channel\]\[$bit\], and its addend is made by $master"
  }
  # An AO gives the inverted addend and an AOI the true one, if the A term is the inverted residual.
  if {[string match AOI* $master] != $addend_true} {
    error "eco: addend\[$channel\]\[$bit\] has the wrong polarity for its $master [$driver getName]"
  }
  return $driver
}

proc a_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [string match {A[0-9]} [[$iterm getMTerm] getName]]} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# {net true?} of the ungated residual bit: its own net, or else the inverted residual from the
# A nets of its addend's gate.
set ungated_nets [dict create]
proc ungated {channel bit} {
  if {[signal_exists residual_read\[$channel\]\[$bit\]]} {
    return [signal residual_read\[$channel\]\[$bit\]]
  }
  if {![dict exists $::ungated_nets $channel,$bit]} {
    set driver [addend_gate $channel $bit]
    set terms [a_nets $driver]
    set inputs {}
    foreach net $terms port [lrange {A B C} 0 [expr {[llength $terms] - 1}]] {
      lappend inputs $port $net
    }
    set master [expr {[llength $terms] == 2 ? "AND2x2_ASAP7_75t_R" : "AND3x1_ASAP7_75t_R"}]
    dict set ::ungated_nets $channel,$bit [list [gate $master [driver_location $driver] $inputs Y] 0]
  }
  dict get $::ungated_nets $channel,$bit
}

for {set channel 0} {$channel < $channels} {incr channel} {
  for {set bit 0} {$bit < $width - 1} {incr bit} {
    if {![signal_exists residual_read\[$channel\]\[$bit\]]} { continue }
    lassign [signal residual_read\[$channel\]\[$bit\]] own own_true
    set gating ""
    foreach iterm [[lindex [signal addend\[$channel\]\[$bit\]] 0] getITerms] {
      if {[$iterm isOutputSignal]} { set gating [$iterm getInst] }
    }
    set bypass {}
    foreach iterm [$own getITerms] {
      if {[$iterm isOutputSignal] || [$iterm getInst] eq $gating} { continue }
      if {[dict exists $edited [[$iterm getInst] getName]] || [[$iterm getMTerm] getName] eq "SI"} { continue }
      lappend bypass $iterm
    }
    if {[llength $bypass] == 0} { continue }
    set above [polar [ungated $channel [expr {$bit + 1}]] $own_true]
    set selected [gate {AO22x1_ASAP7_75t_R} [driver_location $own] \
      [list A1 $int2($channel) A2 $above B1 $int4($channel) B2 $own] Y]
    foreach iterm $bypass {
      $iterm disconnect
      $iterm connect $selected
    }
    touch $own
  }
}

# RESIDUAL TERMS AHEAD OF THE GATING
# Where a residual bit has no net, repair can still read its inverted residual as the A term of a
# gate of its own (an AOI21 on the same two nets, for instance). Such a gate's A pins take a
# multiplexer of the rebuilt inverted residual and the bit above. Any other reader of those nets
# stops the ECO, since its meaning is not known here.
for {set channel 0} {$channel < $channels} {incr channel} {
  for {set bit 0} {$bit < $width - 1} {incr bit} {
    if {[signal_exists residual_read\[$channel\]\[$bit\]]} { continue }
    set driver [addend_gate $channel $bit]
    set terms [a_nets $driver]
    set readers [dict create]
    foreach net $terms {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || $inst eq $driver || [dict exists $edited [$inst getName]]} { continue }
        dict lappend readers [$inst getName] $iterm
      }
    }
    if {[dict size $readers] == 0} { continue }
    set selected ""
    dict for {name iterms} $readers {
      set groups [dict create]
      foreach iterm $iterms {
        dict lappend groups [string index [[$iterm getMTerm] getName] 0] $iterm
      }
      set master [[[lindex $iterms 0] getInst] getMaster]
      if {![regexp {^(AOI?[0-9]+|AND[0-9]|NAND[0-9])x} [$master getName]] || [dict size $groups] != 1} {
        error "eco: $name ([$master getName]) reads part of the residual term of addend\[$channel\]\[$bit\]"
      }
      set group [lindex [dict values $groups] 0]
      set group_nets [lsort -unique [lmap iterm $group {$iterm getNet}]]
      if {[llength $group_nets] != [llength $terms] || [llength $group] != [llength $terms]} {
        error "eco: $name ([$master getName]) reads part of the residual term of addend\[$channel\]\[$bit\]"
      }
      if {$selected eq ""} {
        lassign [ungated $channel $bit] own own_true
        set above [polar [ungated $channel [expr {$bit + 1}]] $own_true]
        set selected [gate {AO22x1_ASAP7_75t_R} [driver_location $own] \
          [list A1 $int2($channel) A2 $above B1 $int4($channel) B2 $own] Y]
      }
      foreach iterm $group {
        touch [$iterm getNet]
        $iterm disconnect
        $iterm connect $selected
      }
    }
  }
}
