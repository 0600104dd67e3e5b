# Hoverfly-CRI top level: the specification's limits
kind = "block"
kit = "asap7"

# ceiling: twice the spine's estimate of 14,000 cells
cells = 28000

[limits]
# static IR per rail, 2.0% here and 1.0% inside each partition, 3% in all
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
# crossings between clk and pclk, and the asynchronous resets
max_delay_ns = 1.25

# core clock, functional
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

# APB clock, functional
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.035]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# descriptor intake, from the adjacent copy unit
[[timing.port]]
name = ["desc_valid", "desc_data"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["desc_ready", "desc_slot"]
modes = ["func"]
output_ns = [0.0, 0.5]

# retire, to the adjacent copy unit
[[timing.port]]
name = ["retire_valid", "retire_slot"]
modes = ["func"]
output_ns = [0.0, 0.5]

# request channels, to the crossbar across the SM
[[timing.port]]
name = ["chan_valid", "chan_data"]
modes = ["func"]
output_ns = [0.0, 0.65]

# credit returns, from the crossbar across the SM
[[timing.port]]
name = ["chan_credit"]
modes = ["func"]
input_ns = [0.0, 0.625]

# APB, against pclk
[[timing.port]]
name = ["apb_psel", "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata"]
modes = ["func"]
input_ns = [0.0, 1.6]

[[timing.port]]
name = ["apb_prdata", "apb_pready", "apb_pslverr"]
modes = ["func"]
output_ns = [0.0, 1.6]

# descriptor macro power, an estimate from the abstract model
[power]
macro_mw.fakeregfile_64x64 = 0.6

# sustained requests per cycle over all channels, even hashing
[[goal]]
figure = "bench_sector_rate"
min = 3.96

# one loaded channel with credit, requests per cycle
[[goal]]
figure = "bench_channel_rate"
min = 0.99

# cycles from a credit pulse to the request that it enables
[[goal]]
figure = "bench_credit_latency"
max = 6
