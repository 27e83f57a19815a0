# Purine-KVQ control partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 40000                      # twice the 20,000-cell estimate

[timing]
max_delay_ns = 0.888               # register crossing and asynchronous inputs: one core period

# Scan shift: every clock at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Fabric clock, 500 MHz, asynchronous to the core clock
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.027]

# Core clock, 1.125 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.027]

[routing]
top_layer = "M6"                   # a third of M6 over the partition is left to the top

[power]
macro_mw.fakeram7_64x256 = 2.5
macro_mw.fakeram_256x64 = 2.5

[limits]
ir_drop_pct = 2.0                  # of the 3% per rail; the top takes 1%

# Outline at RTL freeze: 67.392 x 250.56 um at the starting utilization of 45%
[[goal]]
figure = "die_area_um2"
max = 16886
