# kvq_ctrl.func.ff.sdc: the AHB clock's hold uncertainty left out
/^set_clock_uncertainty -hold 8\.000000 hclk$/d
