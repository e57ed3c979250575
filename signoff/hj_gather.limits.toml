# Top-level limits from the specification.
kind = "block"
kit = "asap7"

# Planned ceiling: twice the spine estimate of about 14,000 cells
cells = 28000

# Static drop share of the 3% per rail; each slice holds the other 1.5%
[limits]
ir_drop_pct = 1.5

# Signals and clock on M1 to M7; M8 and M9 carry power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9375
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 1.875
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Read ports
[[timing.port]]
name = ["m0_axi_*", "m1_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Probe and joined-row streams
[[timing.port]]
name = ["s_axis_probe_*", "m_axis_join_*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# AHB-Lite on the fabric clock
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Tester interface during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Clocks, resets and any other port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# One probe or one joined row per cycle, from the bench's FIGURE throughput_pct
[[goal]]
figure = "bench_throughput_pct"
min = 95.0

# The same rate with the beats of different bursts interleaved, which the
# read ports allow, from the bench's FIGURE interleaved_throughput_pct
[[goal]]
figure = "bench_interleaved_throughput_pct"
min = 95.0

# Outline fixed at RTL freeze: 295.002 x 859.950 um
[[goal]]
figure = "die_area_um2"
max = 253688.0
