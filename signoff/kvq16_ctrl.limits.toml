# Purine-KVQ 16-channel derivative, control partition: the specification's limits
# (the outline is added as a goal once the derivative's floorplan is frozen)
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
