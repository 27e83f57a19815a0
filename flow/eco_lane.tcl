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
    if {![signal_exists residual_read\[$channel\]\[[expr {$bit + 1}]\]]} {
      error "eco: residual_read\[$channel\]\[$bit\] reaches the adder apart from its addend, and no net carries the bit above"
    }
    set above [polar [signal residual_read\[$channel\]\[[expr {$bit + 1}]\]] $own_true]
    set selected [gate {AO22x1_ASAP7_75t_R} [driver_location $own] \
      [list A1 $int2($channel) A2 $above B1 $int4($channel) B2 $own] Y]
    foreach iterm $bypass {
      $iterm disconnect
      $iterm connect $selected
    }
    touch $own
  }
}
