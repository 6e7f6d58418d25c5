include = "signoff/epd_engine.limits.toml"
design = "designs/epd_engine_stop.json"

# Release 1.2: the stop command as a functional ECO on release 1.1's routed
# top (flow/epd_engine/eco_stop.mk). The top holds four slices and about
# 14,000 cells of its own.
patience = 4

[files]
synth = "build/eco/flow/epd_engine/results/ihp-sg13g2/epd_engine/base/1_2_yosys.v"
odb = "build/eco/flow/epd_engine/results/ihp-sg13g2/epd_engine/base/6_final.odb"
gds = "build/eco/flow/epd_engine/results/ihp-sg13g2/epd_engine/base/6_final.gds"

# Time the arcs from asynchronous clears to Q, which OpenSTA leaves out by
# default, because the internal clk reset reaches SRAM pins and their pin
# registers through cleared flops
[[mode]]
name = "func"
sdc = ["constraints/epd_engine.func.sdc"]
vars = { sta_preset_clear_arcs_enabled = "1" }

[[mode]]
name = "shift"
sdc = ["constraints/epd_engine.shift.sdc"]
vars = { sta_preset_clear_arcs_enabled = "1" }

# Ports that the locked limits leave out
# In func the scan ports get 3 ns, and the clock and reset inputs only a driver.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 20.0

[[timing.port]]
name = ["clk"]
modes = ["func"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
driver = "sg13g2_buf_2"

# In shift every port gets 16 ns, 40% of the 40 ns period, with the func drivers and loads.
[[timing.port]]
name = ["panel_*", "clk"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 50.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_2"
load_ff = 20.0

# APB inputs that the design does not read
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words at word addresses; the interface specification ignores address bits 1:0"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "apb_regs starts a transfer in the setup phase, when psel is high and address, direction and data are valid, and ends it with a registered pready that can first be 1 in the access phase, so penable adds nothing to its decisions"

# Kit SRAMs: the slices' banks, the overlay buffers and the waveform table
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Hardened slice, placed four times, on the routed slice's committed views
[[macro]]
name = "epd_slice"
lef = "views/epd_slice/epd_slice.lef"
gds = "build/flow/epd_slice/results/ihp-sg13g2/epd_slice/base/6_final.gds"
lib = { slow = "views/epd_slice/epd_slice_slow.lib", typical = "views/epd_slice/epd_slice_typ.lib", fast = "views/epd_slice/epd_slice_fast.lib" }

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "each reset port is asserted at any time and released through its own two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_presetn"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so the tester drives both resets straight from the pins while the clocks are stopped"

# Each reset into the other domain
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_reset.clk_reset_flag", "u_cdc_reset.pclk_reset_flag"]
reason = "a flag that is 1 while its own domain is in reset, taken into the other domain by a two-flop synchronizer"

# Restart of the clk totals, held until pclk answers
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_reset.clk_fresh", "u_cdc_reset.u_clk_fresh_sync.q"]
reason = "a level set by each clk reset and cleared in clk only after its two-flop copy in pclk has come back through a two-flop synchronizer"

# Command and waveform window handshake
[[crossing]]
scheme = "synchroniser"
from = ["request", "acknowledge"]
reason = "request and acknowledge levels of a four-phase handshake between pclk and clk"

[[crossing]]
scheme = "qualified"
from = ["request_wave", "request_write", "request_command", "request_address", "request_data", "request_overlay", "request_force", "request_band", "request_length", "request_fill_gray", "request_load_first", "request_load_last", "request_rect_enable", "rect_x0", "rect_x1", "rect_y0", "rect_y1"]
reason = "pclk registers held from request until acknowledge, read in clk only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["answer_error", "answer_data"]
reason = "clk registers held while acknowledge is high, read in pclk only after the synchronized acknowledge"

# Status levels into pclk
[[crossing]]
scheme = "synchroniser"
from = ["update_busy_held", "fill_running", "load_open", "u_sequencer.stopped"]
reason = "single-bit status levels of the clk domain, read by the APB status register"

[[crossing]]
scheme = "synchroniser"
from = ["update_end", "fill_end"]
reason = "levels that toggle once at the end of each update or fill, which last hundreds of clk cycles, so pclk sees every toggle as an event"

[[crossing]]
scheme = "synchroniser"
from = ["rect_count"]
reason = "changes once per start, and apb_regs shows the value only when two successive pclk samples agree"

# Event counts into pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_overrun_count.gray", "u_frame_error_count.gray", "u_stream_count.gray"]
reason = "Gray-coded counts that step by one at most once a clk cycle under a 10 ns bound, so every pclk sample is a count that the clk side held"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops at the floorplan and are stitched after placement; the RTL ties scan_out low"

# Hand-off views of the top after the ECO. Pins and outline are kept, so the
# LEF must equal release 1.1's.
[[rebuilt]]
committed = "views/epd_engine/*.lef"
built = "build/eco/flow/epd_engine/views/*.lef"

[[rebuilt]]
committed = "views/epd_engine_stop/*.lib"
built = "build/eco/flow/epd_engine/views/*.lib"

[[rebuilt]]
committed = "constraints/epd_engine.*.sdc"
built = "build/eco/flow/epd_engine/views/epd_engine.*.sdc"

# Release 1.1's routed top, which make rebuilds, against the ECO's. The
# exceptions are the five new registers, which are new sinks of the clock
# tree, and the 112 gates that the patch removed because the new cones left
# them without load (the "removed" lines of the patch report,
# flow/epd_engine/eco_stop_patch.tcl). No other cell may move or go, and
# pins, pin order, outline and the clock tree's cells stay.
[frozen]
start = "build/flow/epd_engine/results/ihp-sg13g2/epd_engine/base/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_request_unit.stop_accept$_DFF_PN0_",
  "u_sequencer.stop_held$_DFFE_PN0P_",
  "u_sequencer.stopped$_DFFE_PN0P_",
  "u_stopped_sync.q$_DFF_PN0_",
  "u_stopped_sync.stage1$_DFF_PN0_",
  "u_apb_regs._3295_",
  "u_apb_regs._3299_",
  "u_apb_regs._3300_",
  "u_apb_regs._3301_",
  "u_apb_regs._3302_",
  "u_apb_regs._3303_",
  "u_apb_regs._3304_",
  "u_apb_regs._3305_",
  "u_apb_regs._3306_",
  "u_apb_regs._3307_",
  "u_apb_regs._3308_",
  "u_apb_regs._3309_",
  "u_apb_regs._3310_",
  "u_apb_regs._3311_",
  "u_apb_regs._3312_",
  "u_apb_regs._3313_",
  "u_apb_regs._3314_",
  "u_apb_regs._3315_",
  "u_apb_regs._3316_",
  "u_apb_regs._3319_",
  "u_apb_regs._3322_",
  "u_apb_regs._3323_",
  "u_apb_regs._3324_",
  "u_apb_regs._3325_",
  "u_apb_regs._3326_",
  "u_apb_regs._3327_",
  "u_apb_regs._3328_",
  "u_apb_regs._3329_",
  "u_apb_regs._3331_",
  "u_apb_regs._3332_",
  "u_apb_regs._3333_",
  "u_apb_regs._3334_",
  "u_apb_regs._3338_",
  "u_apb_regs._3339_",
  "u_apb_regs._3340_",
  "u_apb_regs._3341_",
  "u_apb_regs._3342_",
  "u_apb_regs._3343_",
  "u_request_unit._226_",
  "u_request_unit._227_",
  "u_request_unit._252_",
  "u_request_unit._256_",
  "u_request_unit._258_",
  "u_request_unit._260_",
  "u_request_unit._262_",
  "u_request_unit._264_",
  "u_request_unit._266_",
  "u_request_unit._268_",
  "u_request_unit._271_",
  "u_request_unit._274_",
  "u_request_unit._276_",
  "u_request_unit._278_",
  "u_request_unit._280_",
  "u_request_unit._282_",
  "u_request_unit._284_",
  "u_request_unit._286_",
  "u_request_unit._288_",
  "u_request_unit._290_",
  "u_request_unit._292_",
  "u_request_unit._294_",
  "u_request_unit._296_",
  "u_request_unit._298_",
  "u_request_unit._300_",
  "u_request_unit._302_",
  "u_request_unit._304_",
  "u_request_unit._306_",
  "u_request_unit._308_",
  "u_request_unit._310_",
  "u_request_unit._312_",
  "u_request_unit._314_",
  "u_request_unit._316_",
  "u_request_unit._318_",
  "u_request_unit._360_",
  "u_request_unit._361_",
  "u_request_unit._362_",
  "u_request_unit._363_",
  "u_request_unit.fanout3083",
  "u_request_unit.fanout3085",
  "u_request_unit.fanout3211",
  "u_sequencer._2238_",
  "u_sequencer._2240_",
  "u_sequencer._2267_",
  "u_sequencer._2268_",
  "u_sequencer._2291_",
  "u_sequencer._2292_",
  "u_sequencer._2293_",
  "u_sequencer._2301_",
  "u_sequencer._2302_",
  "u_sequencer._2303_",
  "u_sequencer._2337_",
  "u_sequencer._2338_",
  "u_sequencer._2346_",
  "u_sequencer._2347_",
  "u_sequencer._2357_",
  "u_sequencer._2364_",
  "u_sequencer._2376_",
  "u_sequencer._2377_",
  "u_sequencer._2378_",
  "u_sequencer._2379_",
  "u_sequencer._3220_",
  "u_sequencer._3221_",
  "u_sequencer._3224_",
  "u_sequencer._3225_",
  "u_sequencer._3226_",
  "u_sequencer._3687_",
  "u_sequencer._3688_",
  "u_sequencer._3691_",
  "u_sequencer._3692_",
  "u_sequencer._3693_",
  "u_sequencer._3694_",
  "u_sequencer._3998_",
  "u_sequencer._3999_",
]
reason = "u_request_unit.stop_accept, u_sequencer.stop_held, u_sequencer.stopped and the two u_stopped_sync stages are the stop command's new registers, each on a leaf of its own clock; the other names are gates of the old cones of the changed registers, removed by the ECO because the new cones left them without load"

# The ECO's own goals. The bound on cells added is the trial cone copy on
# release 1.1's top (run r22): 149 gates, 8 buffers that split new nets over
# eight loads, 5 registers and the scan-enable leaf buffer.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 163
