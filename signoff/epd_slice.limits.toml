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
