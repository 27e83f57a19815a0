source [file join [file dirname [info script]] common.tcl]

# FLOORPLAN
# Every partition has the same height and row origin, so that the reserved M6 bands and the
# top's buses line up across the row. 250.56 um is a whole number of 8.64 um steps, where the
# 0.27 um rows and the M2 to M7 tracks repeat.
set DIE_HEIGHT 250.56
set MACRO_PLACE_HALO 2.16
set MACRO_GRID_X 0.054
set MACRO_GRID_Y 2.16
# Partition widths are whole steps of 1.728 um, where the site and the M1 to M7 tracks repeat,
# so that a partition's tracks continue the top's.
set PARTITION_GRID 1.728

# ROUTING
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M6
set IO_PLACER_H M4
set IO_PLACER_V M5

# RESERVED M6 BANDS
# A third of M6 is left to the top as horizontal bands, each between two M6 strap pairs.
set M6_BAND_SHARE [expr {1.0 / 3}]
set M6_BAND_MAX_WIDTH 8.0

# POWER GRID
set PDN_TCL pdn_partition.tcl
set PDN_RAIL_PITCH 0.54
set PDN_M5_WIDTH 0.12
set PDN_M5_SPACING 0.072
set PDN_M5_PITCH 5.4
# Offset so that no strap pair straddles the pin ends of an SRAM flush with the west core edge,
# where pdngen can fit no via.
set PDN_M5_OFFSET 1.3
set PDN_M6_WIDTH 0.288
set PDN_M6_SPACING 0.096
