kind = "block"
kit = "asap7"
cells = 76000                      # twice the tile's estimate of 38,000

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

# OUTLINE
[[goal]]
figure = "die_area_um2"            # the 68% outline at RTL freeze (9,094 um2), any aspect
max = 9150.0
