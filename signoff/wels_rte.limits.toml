kind = "block"
kit = "asap7"
cells = 164000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeram7_64x256 = 2.5
macro_mw.fakeram_256x64 = 2.5

# Core clock
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.69
uncertainty_ns = [0.010, 0.020]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.020]

# Register clock
[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.100]

[[timing.clock]]
name = "reg_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.100]

# FC core, west edge
[[timing.port]]
name = "fc_*"
modes = ["func"]
input_ns = [0.0, 0.345]
output_ns = [0.0, 0.345]

# TCP engine, east edge
[[timing.port]]
name = "tcp_*"
modes = ["func"]
input_ns = [0.0, 0.280]
output_ns = [0.0, 0.280]

# Frame store, south edge
[[timing.port]]
name = "fs_*"
modes = ["func"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.310]

# Register port, north edge
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

# Throughput and first-resend latency
[[goal]]
figure = "bench_new_beats_per_cycle"
min = 0.99

[[goal]]
figure = "bench_resend_beats_per_cycle"
min = 0.99

[[goal]]
figure = "bench_sack_blocks_per_cycle"
min = 0.495

[[goal]]
figure = "bench_first_resend_cycles"
max = 13

# Outline fixed at RTL freeze: die 307.80 x 205.20 um
[[goal]]
figure = "die_area_um2"
min = 63160
max = 63161
