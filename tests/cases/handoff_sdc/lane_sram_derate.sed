# kvq_lane.func.ss.sdc: the late derate of the 256x64 SRAMs left out
/^set_timing_derate -cell_delay -late 1\.100000 \[get_lib_cells {fakeram_256x64\/fakeram_256x64}\]$/d
