kind = "block"
kit = "asap7"
cells = 114000                     # twice the planned 57,000 own cells at 32 lanes

[limits]
ir_drop_pct = 2.5                  # top share of the 3% rail budget

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 3.0, fakeram7_256x32 = 1.0 }   # estimates for IR

# FUNCTIONAL CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.7407                 # 1.35 GHz
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

# SCAN SHIFT CLOCKS
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

# FUNCTIONAL PORTS
[[timing.port]]
name = "kv_*"                      # KV fill, from a NoC router across the die
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "q_*"                       # query and new key, from the adjacent vector unit
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["out_*", "kwb_*"]          # output and key writeback
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "cfg_*"                     # register port
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# SCAN SHIFT PORTS
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# DRIVERS AND LOADS
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# THROUGHPUT
[[goal]]
figure = "bench_token_cycles"      # 32 lanes, 4 cycles a token
max = 4.0

[[goal]]
figure = "bench_unstalled_token_cycles"   # stall injection, while unstalled
max = 4.0

[[goal]]
figure = "bench_lanes"
min = 32

[[goal]]
figure = "bench_rotation_cycles"   # a step's nine rotations
max = 1024
