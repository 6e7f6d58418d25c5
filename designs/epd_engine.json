{
  "top": "epd_engine",
  "files": [
    "rtl/epd_sync.sv",
    "rtl/epd_reset_sync.sv",
    "rtl/epd_clock_gate.sv",
    "rtl/epd_sram_1024x64.sv",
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
    "rtl/slice_strobe.sv",
    "rtl/state_rmw.sv",
    "rtl/frame_port.sv",
    "rtl/pixel_lane.sv",
    "rtl/wave_copy.sv",
    "rtl/drive_out.sv",
    "rtl/epd_slice.sv",
    "rtl/epd_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "apb_pclk",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "epd_tb",
    "files": [
      "tb/models/sg13g2_slgcp_1.sv",
      "tb/epd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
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
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/epd_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "epd_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/epd_engine/config.mk",
    "sdc": [
      "constraints/epd_engine.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
