# Gusset-LLR sign-off limits, from the specification
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 standard cells

[limits]
ir_drop_pct = 2.0              # static drop per rail

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[power]
corner = "SS"                  # every target is at SS, 0.63 V, 100 C
macro_mw = { fakeram_256x64 = 4.0, fakeregfile_64x64 = 4.0, fakeregfile_128x64 = 4.0 }

# Clocks
[[timing.clock]]
name = "clk_core"
modes = ["func", "mbist"]
period_ns = 0.9645             # 1.0368 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_ring"
modes = ["func", "mbist"]
period_ns = 10.0               # 100 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0                # scan shift at 200 MHz
uncertainty_ns = [0.008, 0.030]

# Port budgets
[[timing.port]]
name = "rx_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.385]        # 40% of the core period

[[timing.port]]
name = "desc_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.480]        # 50%
output_ns = [0.0, 0.480]

[[timing.port]]
name = "llr_*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.627]       # 65%: the decoder has logic at its pins

[[timing.port]]
name = "dec_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.627]        # 65%

[[timing.port]]
name = "ring_*"
modes = ["func", "mbist"]
input_ns = [0.0, 4.0]          # 40% of the ring period
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Throughput and latency, from the bench's workload run
[[goal]]
figure = "bench_llr_per_cycle"
min = 12

[[goal]]
figure = "bench_latency_cycles"
max = 128

# Outline frozen at RTL freeze: die 211.248 x 132.84 um at 1.6:1, 54% starting utilization
[[goal]]
figure = "die_area_um2"
min = 28062.1
max = 28062.3
