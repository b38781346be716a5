# Nyeri-LBR top level: limits from the statement of work
kind = "block"
kit = "asap7"
cells = 56000                  # ceiling: twice the 28,000-cell estimate of the top's own logic

[timing]
max_delay_ns = 0.714           # bound on every crossing and asynchronous input: one core period

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.714              # 1.40 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 1.111              # 900 MHz, asynchronous to core_clk
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "fab_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# each port budget applies to both directions of its handshake
[[timing.port]]
name = "geo_*"                 # geometry port, west edge, core clock
modes = ["func"]
input_ns = [0.0, 0.290]
output_ns = [0.0, 0.290]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "set*"                  # four setup ports, east edge, core clock
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ahb_*"                 # AHB-Lite, north edge, fabric clock
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "mf*"                   # memory-fabric return bus, north in and south out, fabric clock
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"                     # scan and test ports in functional mode
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"                     # every port during scan shift
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% rail budget; each partition keeps 1%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x256 = 2.5 # assumed power of each SRAM macro

[[goal]]
figure = "throughput_ratio"    # sustained workload: accepted rate over the rate stated for the configured vertex lanes
value = "bench_accept_per_kcycle / bench_stated_per_kcycle"
min = 0.98

[[goal]]
figure = "die_area_um2"        # square outline at RTL freeze: 403.92 um on a side around four partitions at 63% starting utilization
max = 163160
