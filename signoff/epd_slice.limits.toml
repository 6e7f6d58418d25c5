# Update slice, placed four times in epd_engine.
kind = "block"
kit = "ihp-sg13g2"

# Twice the estimate of 16,000 cells for one slice.
cells = 32000

# The 2.5% static drop is shared: 1.0% inside a slice, 1.5% at the top.
[limits]
ir_drop_pct = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

# Scan shift runs every clock at 25 MHz.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# Outline fixed at RTL freeze: the slice at 52% utilization of its free rows,
# from the standard-cell area of the first routed slice (420,077 um2 at 53.7%
# on 1,954,065 um2).
[[goal]]
figure = "die_area_um2"
max = 1980000
