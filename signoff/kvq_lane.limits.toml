# Purine-KVQ lane partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 48000                      # twice the 24,000-cell estimate

# Scan shift: every clock at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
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
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram_256x64 = 2.5

[limits]
ir_drop_pct = 2.0                  # of the 3% per rail; the top takes 1%

# Outline at RTL freeze: 77.76 x 250.56 um at the starting utilization of 47%
[[goal]]
figure = "die_area_um2"
max = 19484
