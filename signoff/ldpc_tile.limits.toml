# Fagnano-LDPC tile, revision A0 targets

kind = "block"
kit = "asap7"
cells = 164000

[limits]
ir_drop_pct = 3.0

[timing]
max_slew_ns = 0.120

# Uncertainty for every clock and mode: 5 ps hold, 20 ps setup
[[timing.clock]]
name = "*"
uncertainty_ns = [0.005, 0.020]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.6779

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0

# Drivers and loads for every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.270]

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.305]

[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 2.5]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 1.8
macro_mw.fakeram7_64x256 = 1.8

# Throughput and latency, from the testbench's FIGURE lines. The requirements
# give 10,240 and 12,500 cycles at six units per pipeline and scale them with
# the chosen count: frame spacing by 6 / CNU_COUNT, latency by the change of
# the 9,216-cycle budget. These are the figures at CNU_COUNT = 4.
[[goal]]
figure = "bench_frame_spacing_cycles"
max = 15360

[[goal]]
figure = "bench_max_latency_cycles"
max = 17108

[[goal]]
figure = "bench_max_latency_spread_cycles"
max = 0
