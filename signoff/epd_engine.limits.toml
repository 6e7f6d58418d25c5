# Partial-update engine, top level with four epd_slice partitions.
kind = "block"
kit = "ihp-sg13g2"

# Twice the estimate of 14,000 cells at the top, slices excluded.
cells = 28000

# The 2.5% static drop is shared: 1.5% at the top, 1.0% inside a slice.
[limits]
ir_drop_pct = 1.5

# Longest bound on a path between clk and pclk: one period of clk.
[timing]
max_delay_ns = 10.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# Scan shift runs every clock at 25 MHz.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# Panel drive codes and strobes go straight to the pads and the source drivers.
[[timing.port]]
name = ["panel_*"]
modes = ["func"]
input_ns = [0.0, 6.5]
output_ns = [0.0, 6.5]
driver = "sg13g2_buf_4"
load_ff = 50.0

[[timing.port]]
name = ["host_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_2"
load_ff = 20.0

[[timing.port]]
name = ["apb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_2"
load_ff = 20.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# One waveform frame of the whole panel, first line strobe to last drive code.
[[goal]]
figure = "bench_pass_cycles"
max = 3100

# Outline fixed at RTL freeze: four slices at their 52% outline side by side,
# channels of at most 50 um, and the top's own cells at 52% of the free rows
# around them, from the standard-cell area of the first routed top
# (548,876 um2, which fills 29.5% of a 450 um north strip). About 2.1:1.
[[goal]]
figure = "die_area_um2"
max = 9600000
