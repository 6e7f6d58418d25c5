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
      "rtl/epd_engine.sv",
      "tb/epd_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload"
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
