# Sandperch-MF limits, from the block hand-off sheet

kind  = "block"
kit   = "asap7"
cells = 50000                   # planned size, the hand-off sheet's estimate

[limits]
ir_drop_pct = 3                 # static drop per rail

[routing]
top_layer        = "M7"         # signals on M1 to M7
top_supply_layer = "M9"         # M8 and M9 for power

[power.macro_mw]
fakeram_256x128    = 1.2        # window bank
fakeregfile_128x64 = 0.6        # row-table macro

# Clocks
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# Ports
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name      = "in_*"              # west, input stream
modes     = ["func"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name      = "seq_*"             # east, sequence stream
modes     = ["func"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name      = "lit_*"             # east, literal stream
modes     = ["func"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name      = "cfg_*"             # north, register port
modes     = ["func"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name     = "rst_n"              # north, from the reset controller
modes    = ["func"]
input_ns = [0.0, 0.50]

# Throughput and latency
[[goal]]
figure = "bench_positions_per_cycle"
min    = 1.0

[[goal]]
figure = "bench_match_latency_cycles"
max    = 16

[[goal]]
figure = "bench_bank_latency_spread_cycles"
max    = 0

# Outline, fixed at RTL freeze: 52% starting utilization at 1.6:1
# (die 263.79 x 166.32 um)
[[goal]]
figure = "die_area_um2"
max    = 43874
