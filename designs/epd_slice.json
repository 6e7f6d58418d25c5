{
  "top": "epd_slice",
  "files": [
    "rtl/epd_clock_gate.sv",
    "rtl/epd_sram_1024x64.sv",
    "rtl/state_rmw.sv",
    "rtl/frame_port.sv",
    "rtl/pixel_lane.sv",
    "rtl/wave_copy.sv",
    "rtl/drive_out.sv",
    "rtl/slice_strobe.sv",
    "rtl/epd_slice.sv"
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
      "rtl/epd_sync.sv",
      "rtl/epd_reset_sync.sv",
      "rtl/epd_sram_512x32.sv",
      "rtl/epd_sram_256x32.sv",
      "rtl/cdc_reset.sv",
      "rtl/cdc_handshake.sv",
      "rtl/cdc_gray_count.sv",
      "rtl/apb_regs.sv",
      "rtl/request_unit.sv",
      "rtl/compositor.sv",
      "rtl/wave_table.sv",
      "rtl/rect_unit.sv",
      "rtl/sequencer.sv",
      "rtl/epd_engine.sv",
      "tb/models/sg13g2_slgcp_1.sv",
      "tb/epd_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload +pclk_ns=40",
      "+test=strobes +pclk_ns=40",
      "+test=rects +pclk_ns=40",
      "+test=apb +pclk_ns=40",
      "+test=resets +pclk_ns=40",
      "+test=registers +pclk_ns=40",
      "+test=update +pclk_ns=37.3",
      "+test=reset_traffic +pclk_ns=37.3",
      "+test=cdc_reset +seed=1 +pclk_ns=37.3",
      "+test=cdc_reset +seed=2 +pclk_ns=40",
      "+test=cdc_reset +seed=3 +pclk_ns=41.7",
      "+test=cdc_reset +seed=4 +pclk_ns=38.9"
    ],
    "data": [
      "tests/cases"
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
