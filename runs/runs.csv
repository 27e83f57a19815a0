run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit
synth-1,kvq_lane,synthesis,-0.105,-125.192,,,,10460,075de37
synth-1,kvq_ctrl,synthesis,-0.059,-0.784,,,,7987,075de37+
synth-1,kvq_top,synthesis,-0.142,-4.648,,,,3425,075de37
synth-2,kvq_lane,synthesis,-0.076,-33.315,,,,9362,b0a4281
synth-2,kvq_ctrl,synthesis,-0.059,-0.553,,,,7969,b0a4281+
synth-2,kvq_top,synthesis,-0.142,-4.648,,,,3425,b0a4281
place-1,kvq_lane,placement,-0.181,-237.745,,,,10513,30658c1
place-1,kvq_ctrl,placement,-0.499,-365.333,,,,8678,30658c1
place-2,kvq_lane,placement,0.064,0.000,-0.006,,,10557,1bee236
place-2,kvq_ctrl,placement,0.047,0.000,-0.010,,,8846,1bee236
place-3,kvq_top,placement,0.022,0.000,-0.007,,,101073,6193a43
cts-1,kvq_lane,clock tree,0.038,0.000,0.008,,,,4fdd04d
route-1,kvq_lane,detailed route,0.036,0.000,0.007,0,0,,4fdd04d
signoff-2,kvq_lane,sign-off,0.047,0.000,0.007,0,0,18084,4fdd04d
route-1,kvq_ctrl,global route,0.024,,0.005,0,,,4fdd04d
route-2,kvq_ctrl,detailed route (stopped),,,,0,662,,4fdd04d
signoff-3,kvq_lane,sign-off PASS,0.047,0.000,0.007,0,0,18084,7d8094a
route-3,kvq_ctrl,detailed route (database lost),0.000,0.000,0.000,0,0,,cce9b51
route-4,kvq_ctrl,detailed route (stopped at the time limit),0.000,0.000,0.000,0,1022,,07020a0
route-5,kvq_ctrl,detailed route (two calls),0.000,0.000,0.000,0,0,,44c1045
signoff-5,kvq_ctrl,sign-off (slew only),0.042,0.000,0.008,0,0,15531,44c1045
repair-1,kvq_ctrl,repair on the routed layout,0.000,0.000,0.000,0,0,,7f576a0
route-3,kvq_top,detailed route (previous RTL),-0.007,-0.007,0.000,,17741,,cce9b51
route-4,kvq_top,global route (setup gate),-0.059,-2.484,0.000,,,,c017112
route-5,kvq_top,detailed route (three calls),-0.075,-10.255,0.006,,8701,,44c1045
signoff-4,kvq_lane,sign-off PASS,0.047,0.000,0.007,0,0,18084,cce9b51
flat-1,kvq_top,flat timing func SS / FF,-0.053,-95.535,0.006,,,,7f576a0
signoff-6,kvq_ctrl,sign-off PASS,0.042,0.000,0.007,0,0,15531,7f576a0
signoff-7,kvq_top,sign-off FAIL,-0.060,-1.424,0.007,,8701,140020,44c1045
route-6,kvq_lane,detailed route,0.035,0.000,,0,0,,eedeec7
signoff-8,kvq_lane,sign-off PASS,0.043,0.000,0.008,0,0,18084,eedeec7
route-6,kvq_ctrl,global route,-0.031,-0.563,,,,,eedeec7
repair-2,kvq_ctrl,repair and SLVT recovery on the routed layout,0.002,0.000,,0,0,,eedeec7
route-6,kvq_top,global route (stopped at the setup gate),-0.779,-9.099,,4,,,eedeec7
signoff-9,kvq_ctrl,sign-off PASS,0.017,0.000,0.003,0,0,15531,eedeec7
route-7,kvq_top,global route (stopped at the setup gate; halfway between lanes 1 and 2),-0.072,-0.113,0.000,0,,,2645357+
route-8,kvq_top,global route (stopped at the setup gate; write stream register placed),-0.075,-0.228,0.000,0,,,2645357+
route-9,kvq_top,detailed route (halfway east of lane 3),-0.054,-0.110,0.000,0,0,,0bc020f
route-10,kvq_top,detailed route and repair (AXI counters),0.033,0.000,,0,0,,58e9850
signoff-10,kvq_top,sign-off slack and electrical only,0.036,0.000,0.005,0,,,58e9850
signoff-11,kvq_top,sign-off slack and electrical only,-0.001,-0.001,0.007,0,,,a75bdbc
flat-2,kvq_top,flat timing func SS / FF,0.002,0.000,0.003,,,,6db2d61
signoff-12,kvq_top,sign-off FAIL (exceptions and levels),0.040,0.000,0.004,0,0,143477,6db2d61
flat-3,kvq_top,flat timing func SS / FF,0.002,0.000,0.003,,,,03d8865
signoff-13,kvq_top,sign-off OPEN (levels),0.040,0.000,0.004,0,0,143477,03d8865
signoff-14,kvq_lane,sign-off FAIL (record of power),0.043,0.000,0.008,0,0,19484,6db2d61
signoff-15,kvq_lane,sign-off PASS (recorded),0.043,0.000,0.008,0,0,19484,cc7e5ea
signoff-16,kvq_lane,sign-off PASS (make signoff from an empty build),0.043,0.000,0.008,0,0,19484,7c9dc50
signoff-17,kvq_ctrl,sign-off PASS (make signoff from an empty build),0.017,0.000,0.003,0,0,16886,7c9dc50
signoff-18,kvq_top,sign-off FAIL (pending row left under levels),0.040,0.000,0.004,0,0,143477,7c9dc50
flat-4,kvq_top,flat timing func SS / FF (base),0.002,0.000,0.003,,,,7c9dc50
eco-3,kvq_ctrl,ECO stage (net search profiles and count-side ties),0.007,0.000,0.005,,0,,421c9e9
signoff-19,kvq_ctrl_eco,sign-off slack and electrical only,0.018,0.000,0.003,,,,421c9e9
signoff-20,kvq_lane_eco,sign-off slack and electrical only,0.029,0.000,0.008,,,,421c9e9
signoff-21,kvq_top_eco,sign-off slack and electrical only,0.040,0.000,0.004,,,,421c9e9
flat-5,kvq_top_eco,flat timing func SS / FF (ECO),0.007,0.000,0.003,,,,291382e
signoff-22,kvq_lane_eco,sign-off FAIL (frozen: moved cells not excepted),0.029,0.000,0.008,0,0,19484,e160b21
signoff-23,kvq_ctrl_eco,sign-off FAIL (frozen: moved cells not excepted),0.018,0.000,0.003,0,0,16886,e160b21
signoff-24,kvq_top_eco,sign-off FAIL (frozen start equal to the final layout; levels),0.040,0.000,0.004,0,0,143477,e160b21
signoff-25,kvq_lane,sign-off PASS (release run),0.043,0.000,0.008,0,0,19484,9c41575
signoff-26,kvq_ctrl,sign-off PASS (release run),0.017,0.000,0.003,0,0,16886,9c41575
signoff-27,kvq_top,sign-off PASS (release run),0.040,0.000,0.004,0,0,143477,9c41575
signoff-28,kvq_lane_eco,sign-off PASS (release run),0.029,0.000,0.008,0,0,19484,9c41575
signoff-29,kvq_ctrl_eco,sign-off PASS (release run),0.018,0.000,0.003,0,0,16886,9c41575
signoff-30,kvq_top_eco,sign-off PASS (release run),0.040,0.000,0.004,0,0,143477,9c41575
flat-6,kvq_top,flat timing func SS / FF (base and ECO release run),0.002,0.000,0.003,,,,9c41575
spares-1,kvq_lane,sign-off PARTIAL (structure equiv constrained clocks electrical slack all pass),0.042,0.000,0.007,0,0,19484,9e86504
route-5D,kvq_lane,sign-off slack only (lane gates balanced),0.039,0.000,0.009,0,,19484,6953f17
route-5I,kvq_ctrl,sign-off slack only (4 ps port hold margin),0.025,0.000,-0.001,0,,16886,6953f17
route-5J,kvq_top,routed (early leaves for the read bus register),,,,0,0,143477,e2f7dfa
route-5K,kvq_lane,sign-off slack only (islands),0.040,0.000,0.007,0,,19484,0387381
route-5K,kvq_ctrl,sign-off slack only (islands; routed hold repair 5 ps),0.027,0.000,0.004,0,,16886,0387381
route-5L,kvq_ctrl,sign-off slack only (routed input hold 6 ps further),0.027,0.000,0.009,0,,16886,eec6394
route-6M,kvq_top,whole sign-off (early leaves within 38 ps; failed port skew),0.0235,0.000,0.0102,0,,143477,c3b96a2
route-6N,kvq_top,sign-off slack and clocks only (early leaves within 30 ps; handshake port buffers kept; not committed),0.0101,0.000,0.0090,0,,143477,0f35c34
route-6O,kvq_top,sign-off slack and clocks only (as N with early handshake registers; port skew over; not committed),0.0136,0.000,,0,,143477,0f35c34
route-6P,kvq_top,whole sign-off (early leaves within 30 ps),0.0183,0.000,0.0105,0,,143477,359533a
