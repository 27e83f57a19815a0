# 16-channel derivative, top
# The row is built from the derivative's partitions by the same rules; only the figures that follow the
# lane pitch change. Lanes of 88.128 um with channels of 10.368 um give a pitch of 98.496 um.

# POWER GRID
# An eighth of the lane pitch
set PDN_M7_PITCH 12.312

# SPARE ISLANDS
# Columns every quarter of the lane pitch, every fourth on a channel's centre
dict set ISLAND_GRID kvq_top {24.624 51.624 81.216 4.86}

# CLOCK TREE
# The read bus register's early leaves came out 16 ps further ahead on the routed layout than the tree
# stage's estimate (at most 29.6 ps estimated, 46.1 ps at sign-off against the port skew limit of 44.4;
# runs/derivative-1.rst, attempt B), against about 5 ps further on release 1.1's top: the estimate here
# keeps 20.
set EARLY_LEAD_LIMIT 20

# REPAIR ON THE ROUTED LAYOUT
# Slew repair on the extracted wires: a hold buffer before the write stream's capture register in the
# AXI strip reached 0.3355 ns of slew at SS on the routed layouts, against 0.32.
set ELECTRICAL_REPAIR 1
