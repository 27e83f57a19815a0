# kvq_lane.func.ss.sdc: the early derate kept on cell delays alone, none left on nets
s/^set_timing_derate -early 0\.950000$/set_timing_derate -cell_delay -early 0.950000/
