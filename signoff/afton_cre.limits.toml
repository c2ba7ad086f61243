kind = "block"
kit = "asap7"
cells = 28000                      # twice the top's own 14,000-cell estimate

[limits]
ir_drop_pct = 1.5                  # top share of 2.5% per rail, partitions take 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

# CONTRIBUTION STREAMS
[[timing.port]]
name = "contrib*_ready"
modes = ["func"]
output_ns = [0.0, 0.350]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "contrib*"
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# RESULT STREAM
[[timing.port]]
name = "result_credit*"
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "result*"
modes = ["func"]
output_ns = [0.0, 0.445]           # distant egress arbiter
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# AHB-LITE AND INTERRUPT
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "irq_error"
modes = ["func"]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# OTHER PORTS
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# THROUGHPUT
[[goal]]
figure = "bench_accept_cycles"     # sixteen aligned 512-byte contributions to one group
max = 64

# OUTLINE
[[goal]]
figure = "die_area_um2"             # 419.04 x 209.52 um, fixed at RTL freeze
min = 87790
max = 87805
