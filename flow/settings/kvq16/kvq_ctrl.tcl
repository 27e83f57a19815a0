# 16-channel derivative, control
# Control keeps its outline and floorplan (doc/plan.rst, "16-channel derivative").

# ROUTING
# On the netlist of the fabric reset's mend, global route left one path of the scale engine 59.4 ps
# short (maxima_count[0] to select_old[16], whose last gate drives 28 fF of wire) and the next 23.5 ps,
# 161 ps in all; the routed layout's repair follows.
set ROUTE_SETUP_LIMIT 60
