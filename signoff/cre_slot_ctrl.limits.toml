kind = "block"
kit = "asap7"
cells = 36000                      # twice the controller's 18,000-cell estimate

[limits]
ir_drop_pct = 1.0                  # partition share of 2.5% per rail, the top takes 1.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram_256x64 = 1.8

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8888                 # 1.125 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5                    # 400 MHz management fabric
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # 100 MHz scan shift
uncertainty_ns = [0.008, 0.027]

# OUTLINE
[[goal]]
figure = "die_area_um2"             # 80.352 x 98.82 um at 54% utilization, fixed at RTL freeze
min = 7935
max = 7945
