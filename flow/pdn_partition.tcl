# CORE GRID
# Rails on M1 and M2, M5 straps across the SRAMs, and M6 strap pairs that are the partition's
# supply pins. The pairs are centred a quarter band period from each band's centre; the offset
# counts to the centre of a pair's first strap.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $PDN_RAIL_PITCH -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $PDN_RAIL_PITCH -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $PDN_M5_WIDTH -spacing $PDN_M5_SPACING \
  -pitch $PDN_M5_PITCH -offset $PDN_M5_OFFSET
set m6_offset [expr {$band_period / 4 - ($PDN_M6_WIDTH + $PDN_M6_SPACING) / 2 - $core_lly}]
add_pdn_stripe -grid core -layer M6 -width $PDN_M6_WIDTH -spacing $PDN_M6_SPACING \
  -pitch [expr {$band_period / 2}] -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The core grid's M5 straps cross every SRAM; this grid only drops vias onto its M4 pins.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells [lsort -unique [lmap inst $macros {[$inst getMaster] getName}]] \
  -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid sram -layers {M4 M5}
