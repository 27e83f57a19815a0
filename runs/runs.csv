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
