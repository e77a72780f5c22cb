# Zapateado-ZCE limits, from the specification
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128 = 3.5
fakeram_256x64 = 1.5
fakeram7_128x64 = 1.5

# Functional mode clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "lite_clk"
modes = ["func"]
period_ns = 1.8832
uncertainty_ns = [0.008, 0.028]

# Scan shift clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Read-return links
[[timing.port]]
name = "rtn*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Appends
[[timing.port]]
name = "app_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Descriptors
[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Read requests
[[timing.port]]
name = "rdreq_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Drain ports
[[timing.port]]
name = "drain*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Register interface
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.950]
output_ns = [0.0, 0.950]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.950]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Drivers and loads of every port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Drain throughput, from the workload run
[[goal]]
figure = "bench_drain_cycles_per_block"
max = 257

# Drain read latency, from the latency run
[[goal]]
figure = "bench_drain_latency_max"
max = 8

[[goal]]
figure = "drain_latency_spread"
value = "bench_drain_latency_max - bench_drain_latency_min"
max = 0

# Outline fixed at RTL freeze: die 352.08 x 222.48 um (core 343.44 x 213.84 um
# at 1.6:1 with 4.32 um margins), from the 52% starting utilization rule
[[goal]]
figure = "die_area_um2"
min = 78300
max = 78340
