{
  "top": "vsync",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_512x32.sv",
    "rtl/axil_slave.sv",
    "rtl/csr.sv",
    "rtl/symbol_seq.sv",
    "rtl/ref_loader.sv",
    "rtl/map_reader.sv",
    "rtl/input_stage.sv",
    "rtl/qbuf_ctrl.sv",
    "rtl/correlator.sv",
    "rtl/acc_bank.sv",
    "rtl/cordic_vector.sv",
    "rtl/track_state.sv",
    "rtl/lock_detect.sv",
    "rtl/tracker.sv",
    "rtl/rotator.sv",
    "rtl/vsync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "cfg_clk",
      "period_ns": 16.666,
      "target_ns": 16.666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vsync_tb",
    "files": [
      "tb/vsync_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=halfload",
      "+test=idle",
      "+test=combs",
      "+test=modes",
      "+test=maps",
      "+test=resets",
      "+test=align",
      "+test=lock",
      "+test=lock_modes",
      "+test=lock_events",
      "+test=lock_resets"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/vsync_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
