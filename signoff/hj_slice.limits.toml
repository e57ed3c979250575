# Slice partition limits from the specification. Port budgets are the
# project's own and stand in signoff/hj_slice.toml.
kind = "block"
kit = "asap7"

# Planned ceiling: twice the slice estimate of about 22,000 cells
cells = 44000

# Static drop share of the 3% per rail; the top level holds the other 1.5%
[limits]
ir_drop_pct = 1.5

# Slices route on M1 to M5; M6 and above belong to the top level
[routing]
top_layer = "M5"
top_supply_layer = "M5"

# Every SRAM macro is counted at 5 mW
[power]
macro_mw.fakeram_256x64 = 5.0
macro_mw.fakeram7_64x256 = 5.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9375
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Outline fixed at RTL freeze by 53% utilization: 115.128 x 190.080 um
[[goal]]
figure = "die_area_um2"
max = 21884.0
