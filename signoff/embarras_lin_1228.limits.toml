# Embarras-LIN 1,228.8 MHz grade sign-off limits: the hand-off sheet's limits
# at the grade's clock, for a 9.8304 GS/s converter (eight phases)

kind  = "block"
kit   = "asap7"
cells = 90000                   # ceiling: about twice the 45,119 cells of the 1.2 RTL at synthesis

[limits]
ir_drop_pct = 3                 # static drop per rail, at 3.34 mW per table macro

[power]
macro_mw.fakeregfile_64x64 = 3.34   # 3 mW at 1,105.92 MHz times 1,228.8 / 1,105.92, rounded up

[routing]
top_layer        = "M7"         # signals and pins on M1 to M7
top_supply_layer = "M9"         # M8 and M9 carry power

# Clocks, functional mode
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.81380        # 1.2288 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "cfg_clk"
modes          = ["func"]
period_ns      = 2.5            # 400 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.027]

# Clocks, scan shift
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0           # 100 MHz on both clocks
uncertainty_ns = [0.008, 0.027]

# Converter, north edge
[[timing.port]]
name      = "adc_count*"
modes     = ["func"]
input_ns  = [0.0, 0.36]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "adc_dither*"
modes     = ["func"]
output_ns = [0.0, 0.36]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Down-converter, south edge
[[timing.port]]
name      = "dout_*"
modes     = ["func"]
output_ns = [0.0, 0.41]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Transmit bus
[[timing.port]]
name      = "tx_in*"
modes     = ["func"]
input_ns  = [0.0, 0.45]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "tx_out*"
modes     = ["func"]
output_ns = [0.0, 0.41]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Configuration streams, on cfg_clk
[[timing.port]]
name      = "s_axis_*"
modes     = ["func"]
input_ns  = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "m_axis_*"
modes     = ["func"]
input_ns  = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Scan shift, every port at half the shift period
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Throughput and latency, from the testbench's workload run
[[goal]]
figure = "bench_samples_per_cycle"
min    = 8.0

[[goal]]
figure = "bench_latency_cycles"
max    = 10

[[goal]]
figure = "bench_tx_latency_cycles"
min    = 2
max    = 2

# Eight 64x64 table macros (234 um2 each); seven would give 1,639
[[goal]]
figure = "macro_area_um2"
min    = 1800

# Outline of releases 1.0 to 1.2: 179.82 x 89.91 um die, 2:1 (pin-compatible grade)
[[goal]]
figure = "die_area_um2"
max    = 16168
