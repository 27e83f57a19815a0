# CORE GRID
# Rails and M5 straps in the strips and channels, M7 straps over the whole die, and one M6 strap
# pair in the bus channel and one along the north edge. M6 straps anywhere else would cross the
# partitions in their reserved bands, so the channels reach M7 from M5 directly.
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
add_pdn_stripe -grid core -layer M7 -width $PDN_M7_WIDTH -spacing $PDN_M7_SPACING \
  -pitch $PDN_M7_PITCH -offset $PDN_M7_OFFSET
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M7}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $PDN_V6_CUT_PITCH

# PARTITION GRID
# The M7 straps land on each partition's M6 strap pairs.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $PARTITION_ORDER \
  -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $PDN_V6_CUT_PITCH
