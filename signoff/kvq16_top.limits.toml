# Purine-KVQ 16-channel derivative, macro top level: the specification's limits
# (the outline is added as a goal once the derivative's floorplan is frozen)
kind = "block"
kit = "asap7"
cells = 20000                      # twice the top's own 10,000-cell estimate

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

# AXI4 read and write managers: the HBM controller abuts the east edge
[[timing.port]]
name = "axr_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "axw_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Lookup and page-table ports: the attention engines are across the die
[[timing.port]]
name = "lk*"
modes = ["func"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.440]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "pt_*"
modes = ["func"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.440]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# AHB-Lite register slave and its interrupt, on the fabric clock
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Scan shift: every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Clocks, resets and scan ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[routing]
top_layer = "M7"

[limits]
ir_drop_pct = 1.0                  # of the 3% per rail; each partition takes 2% more

# Sustained throughput: cycles per page per lane at 16 channels a cycle
[[goal]]
figure = "lane_page_cycles"
value = "bench_cycles_per_page * bench_channels_per_cycle / 16"
max = 272

# The derivative requantizes 16 channels a lane cycle, as its capability register reports
[[goal]]
figure = "bench_channels_per_cycle"
min = 16
