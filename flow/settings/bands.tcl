# RESERVED M6 BANDS
# A third of each partition's M6 is left to the top as horizontal bands, each between two M6 strap
# pairs. The top reads the same figures to line its bus pins up with the partitions'.
set PARTITION_HEIGHT 250.56
set M6_BAND_SHARE [expr {1.0 / 3}]
set M6_BAND_MAX_WIDTH 8.0
