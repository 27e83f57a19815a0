# kvq_ctrl.func.ff.sdc: one AHB-Lite write data bit held 20 ps longer
/ -min .*\[get_ports {ahb_hwdata\[3\]}\]$/s/^set_input_delay 0\.000000 /set_input_delay 20.000000 /
