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

[[mode]]
name = "func"
sdc = ["constraints/epd_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/epd_engine.shift.sdc"]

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

# Hardened slice, placed four times: the slice's reset ECO, its views
# (views/epd_slice_reset) and its GDS
[[macro]]
name = "epd_slice"
lef = "views/epd_slice_reset/epd_slice.lef"
gds = "build/eco/flow/epd_slice/results/ihp-sg13g2/epd_slice/base/6_final.gds"
lib = { slow = "views/epd_slice_reset/epd_slice_slow.lib", typical = "views/epd_slice_reset/epd_slice_typ.lib", fast = "views/epd_slice_reset/epd_slice_fast.lib" }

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
from = ["u_overrun_count.gray", "u_frame_error_count.gray", "u_stream_count.gray", "u_stream_count.shown[3]"]
reason = "Gray-coded counts that step by one at most once a clk cycle under a 10 ns bound, so every pclk sample is a count that the clk side held; the top bit of a Gray code equals the binary top bit, so synthesis keeps u_stream_count.shown[3] in place of gray[3]"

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
# exceptions are the ECO's 12 new registers, which are new sinks of the clock
# tree, and the 476 cells that the patch removed because the new cones left
# them without load, with their antenna diodes. The list is printed by
# flow/epd_engine/eco_frozen.py from the patch report of run r23 (run r24's
# report gives the same list). No other cell may move or go, and pins, pin
# order, outline and the clock tree's cells stay.
[frozen]
start = "build/flow/epd_engine/results/ihp-sg13g2/epd_engine/base/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "fill_end$_DFFE_PN0P_",
  "u_fill_end_sync.q$_DFF_PN0_",
  "u_fill_end_sync.stage1$_DFF_PN0_",
  "u_request_unit.stop_accept$_SDFF_PP0_",
  "u_sequencer.stop_held$_DFFE_PN0P_",
  "u_sequencer.stopped$_DFFE_PN0P_",
  "u_stopped_sync.q$_DFF_PN0_",
  "u_stopped_sync.stage1$_DFF_PN0_",
  "u_stream_count.shown[3]$_DFFE_PN0P_",
  "u_update_end_sync.q$_DFF_PN0_",
  "u_update_end_sync.stage1$_DFF_PN0_",
  "update_end$_DFF_PN0_",
  "u_apb_regs._2398_",
  "u_apb_regs._2402_",
  "u_apb_regs._2430_",
  "u_apb_regs._2431_",
  "u_apb_regs._2432_",
  "u_apb_regs._2434_",
  "u_apb_regs._2435_",
  "u_apb_regs._2437_",
  "u_apb_regs._2438_",
  "u_apb_regs._2440_",
  "u_apb_regs._2441_",
  "u_apb_regs._2443_",
  "u_apb_regs._2444_",
  "u_apb_regs._2446_",
  "u_apb_regs._2447_",
  "u_apb_regs._2472_",
  "u_apb_regs._2481_",
  "u_apb_regs._2482_",
  "u_apb_regs._2490_",
  "u_apb_regs._2494_",
  "u_apb_regs._2495_",
  "u_apb_regs._2496_",
  "u_apb_regs._2501_",
  "u_apb_regs._2507_",
  "u_apb_regs._2511_",
  "u_apb_regs._2514_",
  "u_apb_regs._2518_",
  "u_apb_regs._2522_",
  "u_apb_regs._2526_",
  "u_apb_regs._2527_",
  "u_apb_regs._2531_",
  "u_apb_regs._2534_",
  "u_apb_regs._2535_",
  "u_apb_regs._2536_",
  "u_apb_regs._2537_",
  "u_apb_regs._2539_",
  "u_apb_regs._2540_",
  "u_apb_regs._2542_",
  "u_apb_regs._2545_",
  "u_apb_regs._2546_",
  "u_apb_regs._2550_",
  "u_apb_regs._2557_",
  "u_apb_regs._2558_",
  "u_apb_regs._2559_",
  "u_apb_regs._2562_",
  "u_apb_regs._2563_",
  "u_apb_regs._2580_",
  "u_apb_regs._2582_",
  "u_apb_regs._2583_",
  "u_apb_regs._2584_",
  "u_apb_regs._2585_",
  "u_apb_regs._2586_",
  "u_apb_regs._2587_",
  "u_apb_regs._2588_",
  "u_apb_regs._2589_",
  "u_apb_regs._2590_",
  "u_apb_regs._2615_",
  "u_apb_regs._2616_",
  "u_apb_regs._2617_",
  "u_apb_regs._2618_",
  "u_apb_regs._2619_",
  "u_apb_regs._2620_",
  "u_apb_regs._2664_",
  "u_apb_regs._2665_",
  "u_apb_regs._2666_",
  "u_apb_regs._2717_",
  "u_apb_regs._2718_",
  "u_apb_regs._2719_",
  "u_apb_regs._2720_",
  "u_apb_regs._2754_",
  "u_apb_regs._2755_",
  "u_apb_regs._2756_",
  "u_apb_regs._2758_",
  "u_apb_regs._2759_",
  "u_apb_regs._2760_",
  "u_apb_regs._2761_",
  "u_apb_regs._2762_",
  "u_apb_regs._2763_",
  "u_apb_regs._2764_",
  "u_apb_regs._2772_",
  "u_apb_regs._2776_",
  "u_apb_regs._2777_",
  "u_apb_regs._2778_",
  "u_apb_regs._2779_",
  "u_apb_regs._2780_",
  "u_apb_regs._2781_",
  "u_apb_regs._2782_",
  "u_apb_regs._2783_",
  "u_apb_regs._2784_",
  "u_apb_regs._2785_",
  "u_apb_regs._2786_",
  "u_apb_regs._2787_",
  "u_apb_regs._2788_",
  "u_apb_regs._2789_",
  "u_apb_regs._2790_",
  "u_apb_regs._2791_",
  "u_apb_regs._2792_",
  "u_apb_regs._2794_",
  "u_apb_regs._2795_",
  "u_apb_regs._2796_",
  "u_apb_regs._2797_",
  "u_apb_regs._2798_",
  "u_apb_regs._2799_",
  "u_apb_regs._2800_",
  "u_apb_regs._2803_",
  "u_apb_regs._2804_",
  "u_apb_regs._2805_",
  "u_apb_regs._2806_",
  "u_apb_regs._2807_",
  "u_apb_regs._2808_",
  "u_apb_regs._2814_",
  "u_apb_regs._2815_",
  "u_apb_regs._2816_",
  "u_apb_regs._2817_",
  "u_apb_regs._2818_",
  "u_apb_regs._2821_",
  "u_apb_regs._2822_",
  "u_apb_regs._2823_",
  "u_apb_regs._2824_",
  "u_apb_regs._2825_",
  "u_apb_regs._2826_",
  "u_apb_regs._2827_",
  "u_apb_regs._2828_",
  "u_apb_regs._2864_",
  "u_apb_regs._2866_",
  "u_apb_regs._2867_",
  "u_apb_regs._2905_",
  "u_apb_regs._2906_",
  "u_apb_regs._2907_",
  "u_apb_regs._2965_",
  "u_apb_regs._2966_",
  "u_apb_regs._2967_",
  "u_apb_regs._2971_",
  "u_apb_regs._2978_",
  "u_apb_regs._2981_",
  "u_apb_regs._2990_",
  "u_apb_regs._2992_",
  "u_apb_regs._3002_",
  "u_apb_regs._3004_",
  "u_apb_regs._3011_",
  "u_apb_regs._3017_",
  "u_apb_regs._3018_",
  "u_apb_regs._3019_",
  "u_apb_regs._3020_",
  "u_apb_regs._3022_",
  "u_apb_regs._3030_",
  "u_apb_regs._3074_",
  "u_apb_regs._3075_",
  "u_apb_regs._3076_",
  "u_apb_regs._3189_",
  "u_apb_regs._3190_",
  "u_apb_regs._3191_",
  "u_apb_regs._3192_",
  "u_apb_regs._3193_",
  "u_apb_regs._3236_",
  "u_apb_regs._3238_",
  "u_apb_regs._3287_",
  "u_apb_regs._3288_",
  "u_apb_regs._3289_",
  "u_apb_regs._3295_",
  "u_apb_regs._3296_",
  "u_apb_regs._3297_",
  "u_apb_regs._3298_",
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
  "u_apb_regs._3317_",
  "u_apb_regs._3318_",
  "u_apb_regs._3319_",
  "u_apb_regs._3320_",
  "u_apb_regs._3321_",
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
  "u_apb_regs._3337_",
  "u_apb_regs._3338_",
  "u_apb_regs._3339_",
  "u_apb_regs._3340_",
  "u_apb_regs._3341_",
  "u_apb_regs._3342_",
  "u_apb_regs._3343_",
  "u_apb_regs._3345_",
  "u_apb_regs._3388_",
  "u_apb_regs._3389_",
  "u_apb_regs._3390_",
  "u_apb_regs._3434_",
  "u_apb_regs._3435_",
  "u_apb_regs._3436_",
  "u_apb_regs._3477_",
  "u_apb_regs._3517_",
  "u_apb_regs._3518_",
  "u_apb_regs._3520_",
  "u_apb_regs._3521_",
  "u_apb_regs._3522_",
  "u_apb_regs._3523_",
  "u_apb_regs._3524_",
  "u_apb_regs._3525_",
  "u_apb_regs._3526_",
  "u_apb_regs._3527_",
  "u_apb_regs._3618_",
  "u_apb_regs._3619_",
  "u_apb_regs._3642_",
  "u_apb_regs._3643_",
  "u_apb_regs._3645_",
  "u_apb_regs._3646_",
  "u_apb_regs._3647_",
  "u_apb_regs._3651_",
  "u_apb_regs._3652_",
  "u_apb_regs.fanout2953",
  "u_apb_regs.fanout2954",
  "u_apb_regs.fanout2956",
  "u_apb_regs.fanout3105",
  "u_apb_regs.fanout3308",
  "u_apb_regs.fanout3309",
  "u_apb_regs.fanout3310",
  "u_apb_regs.fanout3311",
  "u_apb_regs.fanout3312",
  "u_apb_regs.fanout3313",
  "u_apb_regs.fanout3314",
  "u_apb_regs.fanout3315",
  "u_frame_error_count._169_",
  "u_frame_error_count._170_",
  "u_frame_error_count._176_",
  "u_frame_error_count._178_",
  "u_frame_error_count._180_",
  "u_frame_error_count._181_",
  "u_frame_error_count._185_",
  "u_frame_error_count._186_",
  "u_frame_error_count._187_",
  "u_frame_error_count._189_",
  "u_frame_error_count._190_",
  "u_frame_error_count._191_",
  "u_frame_error_count._193_",
  "u_frame_error_count._194_",
  "u_frame_error_count._195_",
  "u_frame_error_count._199_",
  "u_frame_error_count._200_",
  "u_frame_error_count._204_",
  "u_frame_error_count._205_",
  "u_frame_error_count._207_",
  "u_frame_error_count._208_",
  "u_frame_error_count._210_",
  "u_frame_error_count._211_",
  "u_frame_error_count._213_",
  "u_frame_error_count._214_",
  "u_frame_error_count._216_",
  "u_frame_error_count._217_",
  "u_frame_error_count._219_",
  "u_frame_error_count._220_",
  "u_frame_error_count._222_",
  "u_frame_error_count._223_",
  "u_frame_error_count._227_",
  "u_frame_error_count._228_",
  "u_frame_error_count._230_",
  "u_frame_error_count._231_",
  "u_frame_error_count._232_",
  "u_frame_error_count._233_",
  "u_frame_error_count._234_",
  "u_frame_error_count.fanout3091",
  "u_frame_error_count.fanout3092",
  "u_frame_error_count.fanout3093",
  "u_frame_error_count.fanout3094",
  "u_frame_error_count.fanout3095",
  "u_overrun_count._169_",
  "u_overrun_count._170_",
  "u_overrun_count._176_",
  "u_overrun_count._178_",
  "u_overrun_count._180_",
  "u_overrun_count._181_",
  "u_overrun_count._185_",
  "u_overrun_count._186_",
  "u_overrun_count._187_",
  "u_overrun_count._189_",
  "u_overrun_count._190_",
  "u_overrun_count._191_",
  "u_overrun_count._193_",
  "u_overrun_count._194_",
  "u_overrun_count._195_",
  "u_overrun_count._199_",
  "u_overrun_count._200_",
  "u_overrun_count._204_",
  "u_overrun_count._205_",
  "u_overrun_count._207_",
  "u_overrun_count._208_",
  "u_overrun_count._210_",
  "u_overrun_count._211_",
  "u_overrun_count._213_",
  "u_overrun_count._214_",
  "u_overrun_count._216_",
  "u_overrun_count._217_",
  "u_overrun_count._219_",
  "u_overrun_count._220_",
  "u_overrun_count._222_",
  "u_overrun_count._223_",
  "u_overrun_count._227_",
  "u_overrun_count._228_",
  "u_overrun_count._229_",
  "u_overrun_count._230_",
  "u_overrun_count._231_",
  "u_overrun_count._232_",
  "u_overrun_count._233_",
  "u_overrun_count._234_",
  "u_overrun_count.fanout3086",
  "u_overrun_count.fanout3087",
  "u_overrun_count.fanout3088",
  "u_overrun_count.fanout3089",
  "u_overrun_count.fanout3090",
  "u_request_unit._202_",
  "u_request_unit._203_",
  "u_request_unit._207_",
  "u_request_unit._209_",
  "u_request_unit._211_",
  "u_request_unit._212_",
  "u_request_unit._213_",
  "u_request_unit._214_",
  "u_request_unit._215_",
  "u_request_unit._217_",
  "u_request_unit._218_",
  "u_request_unit._219_",
  "u_request_unit._220_",
  "u_request_unit._221_",
  "u_request_unit._223_",
  "u_request_unit._224_",
  "u_request_unit._225_",
  "u_request_unit._226_",
  "u_request_unit._227_",
  "u_request_unit._237_",
  "u_request_unit._238_",
  "u_request_unit._240_",
  "u_request_unit._251_",
  "u_request_unit._252_",
  "u_request_unit._256_",
  "u_request_unit._257_",
  "u_request_unit._258_",
  "u_request_unit._260_",
  "u_request_unit._261_",
  "u_request_unit._262_",
  "u_request_unit._264_",
  "u_request_unit._265_",
  "u_request_unit._266_",
  "u_request_unit._268_",
  "u_request_unit._270_",
  "u_request_unit._271_",
  "u_request_unit._274_",
  "u_request_unit._275_",
  "u_request_unit._276_",
  "u_request_unit._278_",
  "u_request_unit._279_",
  "u_request_unit._280_",
  "u_request_unit._282_",
  "u_request_unit._283_",
  "u_request_unit._284_",
  "u_request_unit._286_",
  "u_request_unit._287_",
  "u_request_unit._288_",
  "u_request_unit._290_",
  "u_request_unit._291_",
  "u_request_unit._292_",
  "u_request_unit._294_",
  "u_request_unit._295_",
  "u_request_unit._296_",
  "u_request_unit._298_",
  "u_request_unit._299_",
  "u_request_unit._300_",
  "u_request_unit._302_",
  "u_request_unit._303_",
  "u_request_unit._304_",
  "u_request_unit._306_",
  "u_request_unit._307_",
  "u_request_unit._308_",
  "u_request_unit._310_",
  "u_request_unit._311_",
  "u_request_unit._312_",
  "u_request_unit._314_",
  "u_request_unit._315_",
  "u_request_unit._316_",
  "u_request_unit._318_",
  "u_request_unit._358_",
  "u_request_unit._359_",
  "u_request_unit._360_",
  "u_request_unit._361_",
  "u_request_unit._363_",
  "u_request_unit.fanout3082",
  "u_request_unit.fanout3083",
  "u_request_unit.fanout3084",
  "u_request_unit.fanout3085",
  "u_request_unit.fanout3210",
  "u_request_unit.fanout3211",
  "u_sequencer._2238_",
  "u_sequencer._2240_",
  "u_sequencer._2267_",
  "u_sequencer._2268_",
  "u_sequencer._2284_",
  "u_sequencer._2286_",
  "u_sequencer._2287_",
  "u_sequencer._2288_",
  "u_sequencer._2290_",
  "u_sequencer._2291_",
  "u_sequencer._2292_",
  "u_sequencer._2293_",
  "u_sequencer._2299_",
  "u_sequencer._2300_",
  "u_sequencer._2301_",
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
  "u_sequencer._3217_",
  "u_sequencer._3218_",
  "u_sequencer._3219_",
  "u_sequencer._3220_",
  "u_sequencer._3221_",
  "u_sequencer._3224_",
  "u_sequencer._3225_",
  "u_sequencer._3226_",
  "u_sequencer._3687_",
  "u_sequencer._3688_",
  "u_sequencer._3689_",
  "u_sequencer._3690_",
  "u_sequencer._3691_",
  "u_sequencer._3692_",
  "u_sequencer._3693_",
  "u_sequencer._3694_",
  "u_sequencer._3998_",
  "u_sequencer._3999_",
  "u_stream_count._115_",
  "u_stream_count._128_",
  "u_stream_count._129_",
  "u_stream_count._130_",
  "u_stream_count._131_",
  "u_stream_count._132_",
  "u_stream_count._133_",
  "u_stream_count._134_",
  "u_stream_count._135_",
  "u_stream_count._136_",
  "u_stream_count._137_",
  "u_stream_count._138_",
  "u_stream_count._139_",
  "u_stream_count._140_",
  "u_stream_count._141_",
  "u_stream_count._142_",
  "u_stream_count._147_",
  "u_stream_count._148_",
  "u_stream_count._149_",
  "u_stream_count._150_",
]
reason = "the new registers are the stop command's (u_request_unit.stop_accept, u_sequencer.stop_held, u_sequencer.stopped, u_stopped_sync), the end toggles and their synchronizers (update_end, fill_end, u_update_end_sync, u_fill_end_sync) and u_stream_count.shown[3], which release 1.1's synthesis merged with the equal gray[3], each on a leaf of its own clock; the other names are cells of the old cones of the changed registers, the pace counters among them, removed by the ECO because the new cones left them without load"

# The ECO's own goals. The bound on cells added is run r24's cone copy on
# release 1.1's top: 567 gates, 22 buffers that split new nets over eight
# loads, 12 registers, the scan-enable leaf buffer, and 49 antenna diodes
# beside the gates of the 12 nets of flow/epd_engine/eco_stop_diodes.txt that
# the patch has.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 651
