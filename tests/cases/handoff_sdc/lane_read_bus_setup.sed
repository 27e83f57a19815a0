# kvq_lane.func.ss.sdc: the read bus valid's input budget 600 ps too large
/ -max .*\[get_ports {rb_valid}\]$/s/^set_input_delay 230\.000000 /set_input_delay 830.000000 /
