# 16-channel derivative, control
# Control keeps its outline and floorplan (doc/plan.rst, "16-channel derivative").
