# Control's maxima requests, for the routed layout's setup round alone (flow/repair.tcl, ROUTED_SDC).
# The top's path from a request register to lane 2 crosses about 120 ps of wire and the lane's input
# stage, hold buffers and setup take about 200 ps, behind a capture clock that stood 56 to 85 ps before
# the request register's in the top's layouts of the fabric reset's mend. The budget of 220 ps in
# kvq_ctrl.func.sdc let mx_req[2]'s register sit 470 ps of wire and gates from its pin, and flat timing
# missed that path by 14.4 ps, and by 6.5 ps with the requests held to 380 ps; the round holds them to
# 440 ps.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set_output_delay {*}$core -max 440 [get_ports mx_req*]
