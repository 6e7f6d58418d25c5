# epd_slice, the hardened update partition
include = "signoff/epd_slice.limits.toml"
design = "designs/epd_slice.json"

[files]
synth = "build/flow/epd_slice/results/ihp-sg13g2/epd_slice/base/1_2_yosys.v"
odb = "build/flow/epd_slice/results/ihp-sg13g2/epd_slice/base/6_final.odb"
gds = "build/flow/epd_slice/results/ihp-sg13g2/epd_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/epd_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/epd_slice.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# The top's memories, which the top-level bench needs around the slice
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Chains are stitched after placement, so scan_out is tied low in the RTL.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the flow after placement"

# Port budgets, rebudgeted once from flat timing of both routed levels
# (scripts/port_budget.tcl on the layouts of run r9): the top's worst share at
# the slow corner plus 0.2 ns. The entry for "*" holds the least of them,
# since a named entry can only tighten it.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 1.7]
driver = "sg13g2_buf_4"
load_ff = 10

# The reset register and its scan bypass mux at the top, and the route to four slices
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 5.2]

# Panel strobe in and drive codes out: 6.5 ns at the panel plus the top's route
[[timing.port]]
name = ["line_start"]
modes = ["func"]
input_ns = [0.0, 7.9]

[[timing.port]]
name = ["drive*"]
modes = ["func"]
output_ns = [0.0, 7.8]

# Shift runs at 40 ns; the panel ports keep the top's 16 ns shift budget at its pads
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 1.7]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["rst_n"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["line_start"]
modes = ["shift"]
input_ns = [0.0, 17.4]

[[timing.port]]
name = ["drive*"]
modes = ["shift"]
output_ns = [0.0, 17.3]

# The slice's reset comes from the top's scan bypass, so its own scan_mode pin
# only completes the port list that the top and the test program share.
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "scan_mode is bypassed at the top, and the slice keeps the port for a uniform scan interface"

# Hand-off views that the top's flow and sign-off read, committed from the
# routed slice by make -C flow slice-views-commit
[[rebuilt]]
committed = "views/epd_slice/*.lef"
built = "build/flow/epd_slice/abstract/*.lef"

[[rebuilt]]
committed = "views/epd_slice/*.lib"
built = "build/flow/epd_slice/abstract/*.lib"

[[rebuilt]]
committed = "constraints/epd_slice.*.sdc"
built = "build/flow/epd_slice/abstract/epd_slice.*.sdc"
