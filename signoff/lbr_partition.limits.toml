# Nyeri-LBR partition (four identical instances): limits from the statement of work
kind = "block"
kit = "asap7"
cells = 144000                 # ceiling: twice the 72,000-cell estimate

[timing]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.714              # 1.40 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.021]

[limits]
ir_drop_pct = 1.0              # the partition's share of the 3% rail budget; the top keeps 2%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_64x256 = 2.5 # assumed power of each SRAM macro

[[goal]]
figure = "die_area_um2"        # rectangular outline at RTL freeze: 324.108 x 91.800 um, 63% starting utilization
max = 29760
