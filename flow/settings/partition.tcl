source [file join [file dirname [info script]] common.tcl]

# FLOORPLAN
# Every partition has the same height and row origin, so that the reserved M6 bands and the
# top's buses line up across the row. 250.56 um is a whole number of 8.64 um steps, where the
# 0.27 um rows and the M2 to M7 tracks repeat.
source [file join [file dirname [info script]] bands.tcl]
set DIE_HEIGHT $PARTITION_HEIGHT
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

# BUS PINS
# Bus pins stand in the reserved bands, bit by bit in the same places in every partition, so that
# each bit of a bus crosses the row on one M6 track of the top. BUS_PIN_STEP is in M4 tracks.
set RESERVE_M6_BANDS 1
set BAND_ORIGIN 0.0
set BUS_PIN_STEP 2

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
