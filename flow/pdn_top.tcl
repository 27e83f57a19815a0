# CORE GRID
# Rails and M5 straps in the strips and channels, M7 straps over the whole die, and M6 strap pairs
# that carry the M5 straps of the strips and channels up to M7. The M6 pairs stand at the heights of
# the partitions' own pairs, in the gaps between their reserved bands, and a pair runs in the bus
# channel and along the north edge. M5 and M7 both run north to south, so without the M6 pairs a
# channel's cells would draw their current along its M5 straps from the die's edges.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $PDN_RAIL_PITCH -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $PDN_RAIL_PITCH -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $PDN_M5_WIDTH -spacing $PDN_M5_SPACING \
  -pitch $PDN_M5_PITCH -offset $PDN_M5_OFFSET
set south_pair [expr {($core_lly + $BUS_CHANNEL_HEIGHT - $halo) / 2}]
set north_pair [expr {($die_height - $NORTH_MARGIN + $halo + $core_ury) / 2}]
add_pdn_stripe -grid core -layer M6 -width $PDN_M6_WIDTH -spacing $PDN_M6_SPACING \
  -pitch [expr {$north_pair - $south_pair}] \
  -offset [expr {$south_pair - $core_lly - ($PDN_M6_WIDTH + $PDN_M6_SPACING) / 2}]
add_pdn_stripe -grid core -layer M6 -width $PDN_M6_WIDTH -spacing $PDN_M6_SPACING \
  -pitch [expr {$band_period / 2}] \
  -offset [expr {$BAND_ORIGIN + $band_period / 4 - ($PDN_M6_WIDTH + $PDN_M6_SPACING) / 2 - $core_lly}]
# The M7 pitch is an eighth of a lane and its channel, so that a pair stands at the centre of every
# channel, where the channel's M6 pairs end.
set m7_pair [expr {2 * $PDN_M7_WIDTH + $PDN_M7_SPACING}]
set first_channel [expr {[lindex [lindex $partitions 0] 1] + \
  [[[lindex [lindex $partitions 0] 0] getMaster] getWidth] / double($dbu) + $CHANNEL_WIDTH / 2}]
set m7_offset [expr {fmod($first_channel - $core_llx - $m7_pair / 2, $PDN_M7_PITCH)}]
add_pdn_stripe -grid core -layer M7 -width $PDN_M7_WIDTH -spacing $PDN_M7_SPACING \
  -pitch $PDN_M7_PITCH -offset $m7_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $PDN_V6_CUT_PITCH

# PARTITION GRID
# The M7 straps land on each partition's M6 strap pairs.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $PARTITION_ORDER \
  -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $PDN_V6_CUT_PITCH
