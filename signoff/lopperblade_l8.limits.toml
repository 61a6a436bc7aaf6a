kind = "block"
kit = "asap7"
cells = 104000                 # twice the 52,000-cell estimate

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for the drop analysis
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_256x256 = 5.0
macro_mw.fakeram7_256x32 = 1.5
macro_mw.fakeram7_128x64 = 1.5

# one core period bounds the result FIFO crossing
[timing]
max_delay_ns = 0.9765625

# CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.9765625
uncertainty_ns = [0.008, 0.0293]

[[timing.clock]]
name = "clk_fabric"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.0375]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# PIXEL INPUT
[[timing.port]]
name = "px_*"
modes = ["func"]
input_ns = [0.0, 0.44]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# RESULT STREAM
[[timing.port]]
name = "res_ready"
modes = ["func"]
input_ns = [0.0, 0.56]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_frame_cycles"
max = 512

[[goal]]
figure = "bench_latency_cycles"
max = 400
