{
  "top": "epd_slice",
  "files": [
    "build/eco/src/rtl/epd_clock_gate.sv",
    "build/eco/src/rtl/epd_sram_1024x64.sv",
    "build/eco/src/rtl/state_rmw.sv",
    "build/eco/src/rtl/frame_port.sv",
    "build/eco/src/rtl/pixel_lane.sv",
    "build/eco/src/rtl/wave_copy.sv",
    "build/eco/src/rtl/drive_out.sv",
    "build/eco/src/rtl/slice_strobe.sv",
    "build/eco/src/rtl/epd_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "epd_tb",
    "files": [
      "build/eco/src/rtl/epd_sync.sv",
      "build/eco/src/rtl/epd_reset_sync.sv",
      "build/eco/src/rtl/epd_sram_512x32.sv",
      "build/eco/src/rtl/epd_sram_256x32.sv",
      "build/eco/src/rtl/cdc_reset.sv",
      "build/eco/src/rtl/cdc_handshake.sv",
      "build/eco/src/rtl/cdc_gray_count.sv",
      "build/eco/src/rtl/apb_regs.sv",
      "build/eco/src/rtl/request_unit.sv",
      "build/eco/src/rtl/compositor.sv",
      "build/eco/src/rtl/wave_table.sv",
      "build/eco/src/rtl/rect_unit.sv",
      "build/eco/src/rtl/sequencer.sv",
      "build/eco/src/rtl/epd_engine.sv",
      "build/eco/src/tb/models/sg13g2_slgcp_1.sv",
      "build/eco/src/tb/epd_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload +pclk_ns=40 +then=stop_sweep",
      "+test=strobes +pclk_ns=40 +then=stop_retry",
      "+test=rects +pclk_ns=40 +then=stop_force+fill_retry",
      "+test=apb +pclk_ns=40 +then=stop",
      "+test=resets +pclk_ns=40 +then=stop_wait+counts_stop",
      "+test=registers +pclk_ns=40 +then=stop_resets+answer_reset",
      "+test=update +pclk_ns=37.3 +then=stop_retry",
      "+test=reset_traffic +pclk_ns=37.3 +then=stop_resets",
      "+test=cdc_reset +seed=1 +pclk_ns=37.3 +then=stop_cdc",
      "+test=cdc_reset +seed=2 +pclk_ns=40 +then=stop_cdc",
      "+test=cdc_reset +seed=3 +pclk_ns=41.7 +then=stop_cdc+stop_wait",
      "+test=cdc_reset +seed=4 +pclk_ns=38.9 +then=stop_cdc+stop_force"
    ],
    "data": [
      "tests/cases_stop"
    ]
  },
  "spec": "doc/slice_boundary.rst",
  "model": null,
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/epd_slice/config.mk",
    "sdc": [
      "constraints/epd_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
