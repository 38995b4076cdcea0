kind = "block"
kit = "asap7"
cells = 120000                    # twice the row decoder's estimate of 60,000 cells from its first synthesis

[limits]
ir_drop_pct = 0.3                 # the row decoder's share of 2.4% at full load; the top level has 2.1%

[routing]
top_layer = "M7"                  # M8 and M9 carry the grid only

# Core clock: 1.05 GHz in functional and memory BIST modes
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

# Scan shift at 100 MHz on the same port
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]
