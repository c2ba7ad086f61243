kind = "block"
kit = "asap7"
cells = 42000                      # twice the lane's 21,000-cell estimate

[limits]
ir_drop_pct = 1.0                  # partition share of 2.5% per rail, the top takes 1.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_256x32 = 1.2
macro_mw.fakeregfile_64x64 = 1.0

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8888                 # 1.125 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # 100 MHz scan shift
uncertainty_ns = [0.008, 0.027]

# OUTLINE
[[goal]]
figure = "die_area_um2"             # 79.488 x 165.24 um at 52% utilization, fixed at RTL freeze
min = 13130
max = 13140
