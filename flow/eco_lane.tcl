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
