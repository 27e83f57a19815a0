# 16-channel derivative, top
# The row is built from the derivative's partitions by the same rules; only the figures that follow the
# lane pitch change. Lanes of 88.128 um with channels of 10.368 um give a pitch of 98.496 um.

# POWER GRID
# An eighth of the lane pitch
set PDN_M7_PITCH 12.312

# SPARE ISLANDS
# Columns every quarter of the lane pitch, every fourth on a channel's centre
dict set ISLAND_GRID kvq_top {24.624 51.624 81.216 4.86}
