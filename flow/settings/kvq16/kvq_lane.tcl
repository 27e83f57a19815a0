# 16-channel derivative, lane
# The outline follows from the derivative's netlist at the starting utilization, at the partitions' height.
set DIE_AREA {}
