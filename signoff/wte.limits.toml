# warp trace encoder, specification limits

kind = "block"
kit = "asap7"

# about 50,000 instances planned; ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 2.0

[timing]
# gray pointer bits between core_clk and trace_clk
max_delay_ns = 1.0

# clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = ["trace_clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.060]

# bottom edge: event ports and timestamp
[[timing.port]]
name = ["sm*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# right edge: axi4-stream master
[[timing.port]]
name = ["m_axis_tready"]
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
output_ns = [0.0, 0.5]

# left edge: axi4-lite slave
[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.8]

# scan shift: half the scan period on each side
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# drivers and loads
[[timing.port]]
name = ["core_clk", "cfg_clk", "trace_clk", "scan_clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeregfile_64x64 = 1.2, fakeregfile_128x64 = 1.6 }

# throughput, from the workload run of the testbench
[[goal]]
figure = "bench_events_per_cycle"
min = 4.0

[[goal]]
figure = "bench_dropped_packets"
max = 0

[[goal]]
figure = "bench_packet_bits_mean"
min = 22.0
max = 24.0

[[goal]]
figure = "bench_trace_beats_per_cycle"
min = 1.0

# sync beats inside the sustained window, more than the deepest queue's entries
[[goal]]
figure = "bench_window_sync_beats"
min = 8

# outline fixed at RTL freeze: die 184.032 x 115.020 um (core 179.712 x 110.700 um
# at 54% utilization and 1.6 to 1, 2.16 um margins)
[[goal]]
figure = "die_area_um2"
min = 21160.0
max = 21170.0
