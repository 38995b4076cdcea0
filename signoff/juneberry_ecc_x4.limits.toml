kind = "block"
kit = "asap7"
cells = 60000                     # twice the top level's own estimate of 30,000 with four decoders; row decoders are hardened

[limits]
ir_drop_pct = 2.1                 # 3% at 1.25x full load is 2.4% at full load, shared 2.1% top and 0.3% row_decoder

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

# TAP clock, 50 MHz, asynchronous to clk
[[timing.clock]]
name = ["tck"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.030]

# LLR input stream, south edge: 380 ps outside the block in both directions
[[timing.port]]
name = ["in_valid", "in_data*", "in_last", "in_ready"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# Output and status streams, north edge: 430 ps outside the block in both directions
[[timing.port]]
name = ["out_valid", "out_data*", "out_last", "out_ready", "sts_valid", "sts_data*", "sts_ready"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# TAP pins: TDO changes on the falling edge of TCK, so the outside gets a quarter of the period
[[timing.port]]
name = ["tms", "tdi", "tdo", "tdo_en", "trst_n"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# Clock inputs
[[timing.port]]
name = ["clk", "tck"]
driver = "BUFx4_ASAP7_75t_L"

# Every other port, and the streams in scan shift: half of its clock's period outside the block
[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# Sustained throughput: a stage at most 14,700 cycles, met with four row decoders and not normalized
[[goal]]
figure = "bench_stage_cycles"
max = 14700

# Outline frozen at the derivative's first full pass: a 4:1 die of 748.440 x 187.110 um, sized for 62% starting utilization
[[goal]]
figure = "die_area_um2"
max = 140050
