# epd_slice of release 1.2: the registers that feed a bank pin or a bank pin
# register within a cycle reset synchronously (eco/reset_rtl.patch), made as
# an ECO of release 1.1's routed slice (flow/epd_slice/eco_reset.mk). The
# bench is release 1.2's, with the slice as the instance under test. make
# signoff and make release run it before the top's ECO is signed off.
include = "signoff/epd_slice.limits.toml"
design = "designs/epd_slice_reset.json"

[files]
synth = "build/eco/flow/epd_slice/results/ihp-sg13g2/epd_slice/base/1_2_yosys.v"
odb = "build/eco/flow/epd_slice/results/ihp-sg13g2/epd_slice/base/6_final.odb"
gds = "build/eco/flow/epd_slice/results/ihp-sg13g2/epd_slice/base/6_final.gds"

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

# Hand-off views that the top's ECO and sign-off read, committed from the
# slice after the ECO by make -C flow reset-views-commit
[[rebuilt]]
committed = "views/epd_slice_reset/*.lef"
built = "build/eco/flow/epd_slice/abstract/*.lef"

[[rebuilt]]
committed = "views/epd_slice_reset/*.lib"
built = "build/eco/flow/epd_slice/abstract/*.lib"

[[rebuilt]]
committed = "constraints/epd_slice.*.sdc"
built = "build/eco/flow/epd_slice/abstract/epd_slice.*.sdc"

# Release 1.1's routed slice, which make rebuilds, against the ECO's. The
# exceptions are the cells that the patch removed because the new cones left
# them without load, printed by flow/epd_engine/eco_frozen.py from the patch
# report of run r24. No other cell may move or go, and pins, pin order,
# outline and the clock tree's cells stay.
[frozen]
start = "build/flow/epd_slice/results/ihp-sg13g2/epd_slice/base/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "input3148",
  "place13233",
  "place13236",
  "place13237",
  "u_frame_port._08787_",
  "u_frame_port._08788_",
  "u_frame_port._08831_",
  "u_frame_port._09223_",
  "u_frame_port._09225_",
  "u_frame_port._09226_",
  "u_frame_port._09229_",
  "u_frame_port._09235_",
  "u_frame_port._09239_",
  "u_frame_port._09240_",
  "u_frame_port._09243_",
  "u_frame_port._09244_",
  "u_frame_port._12811_",
  "u_frame_port._12812_",
  "u_frame_port._12822_",
  "u_frame_port._12824_",
  "u_frame_port._12825_",
  "u_frame_port._12826_",
  "u_frame_port._12827_",
  "u_frame_port._12844_",
  "u_frame_port._12845_",
  "u_frame_port._12847_",
  "u_frame_port._12877_",
  "u_frame_port._12878_",
  "u_frame_port._12879_",
  "u_frame_port._12882_",
  "u_frame_port._12883_",
  "u_frame_port._12885_",
  "u_frame_port._12888_",
  "u_frame_port._12891_",
  "u_frame_port._12894_",
  "u_frame_port._12895_",
  "u_frame_port._12896_",
  "u_frame_port._12897_",
  "u_frame_port._12898_",
  "u_frame_port._12899_",
  "u_frame_port._12900_",
  "u_frame_port._12901_",
  "u_frame_port._12902_",
  "u_frame_port.hold13698",
  "u_frame_port.hold13699",
  "u_frame_port.place13298",
  "u_state_rmw._4283_",
  "u_state_rmw._4304_",
  "u_state_rmw._4305_",
  "u_state_rmw._4381_",
  "u_state_rmw._4382_",
  "u_state_rmw._4383_",
  "u_state_rmw._4384_",
  "u_state_rmw._5021_",
  "u_strobe._198_",
  "u_strobe._199_",
  "u_strobe._306_",
  "u_strobe._307_",
  "u_strobe._308_",
  "u_strobe._325_",
  "u_strobe._332_",
  "u_strobe._333_",
  "u_strobe._334_",
  "u_strobe._335_",
  "u_strobe._336_",
  "u_strobe._337_",
  "u_strobe._338_",
  "u_strobe._339_",
  "u_strobe._340_",
  "u_strobe._342_",
  "u_strobe._343_",
  "u_strobe._344_",
  "u_strobe._345_",
  "u_strobe._346_",
  "u_strobe._347_",
  "u_strobe._348_",
  "u_strobe._349_",
  "u_strobe._351_",
  "u_strobe._352_",
  "u_strobe._353_",
  "u_strobe._354_",
  "u_strobe._355_",
  "u_strobe._356_",
  "u_strobe._357_",
  "u_strobe._358_",
  "u_strobe._359_",
  "u_strobe._361_",
  "u_strobe.wire13966",
]
reason = "cells of the old cones of the registers that now reset synchronously, removed by the ECO because the new cones left them without load"

# The ECO's own goals. The bound on cells added is what run r26 added to
# release 1.1's slice: the cone copy (162 gates and 4 buffers that split new
# nets over eight loads; no register is added, since the registers keep
# their cells), 11 buffers of the setup repair on placement parasitics, and
# the routed closure's 38 buffers against slew and capacitance and 70 delay
# cells against hold (285 in all, antenna diodes not counted). Without the
# bank clock trim and the clock rebalance, which the clock tree's freeze
# rules out, the hold misses at the banks' data pins take delay cells.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 285
