kind = "block"
kit = "asap7"
cells = 96800                      # twice the planned 48,400 of the 32-lane tile

[limits]
ir_drop_pct = 0.5                  # tile share of the 3% rail budget

[routing]
top_layer = "M5"
top_supply_layer = "M6"

# FUNCTIONAL
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.7407                 # 1.35 GHz
uncertainty_ns = [0.008, 0.022]

# SCAN SHIFT
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # 100 MHz
uncertainty_ns = [0.008, 0.022]

# THROUGHPUT
[[goal]]
figure = "bench_token_cycles"      # 32 lanes, 4 cycles a token
max = 4.0

[[goal]]
figure = "bench_lanes"
min = 32
