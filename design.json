{
  "top": "bauchi_jd",
  "files": [
    "rtl/jd_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/cg_cell.sv",
    "rtl/sram_512x32.sv",
    "rtl/ahb_slave.sv",
    "rtl/cdc_bridge.sv",
    "rtl/csr.sv",
    "rtl/slot_capture.sv",
    "rtl/chan_est.sv",
    "rtl/shift_test.sv",
    "rtl/code_alloc.sv",
    "rtl/resp_build.sv",
    "rtl/recip.sv",
    "rtl/jd_lane.sv",
    "rtl/jd_seq.sv",
    "rtl/sb_out.sv",
    "rtl/jd_engine.sv",
    "rtl/verdict.sv",
    "rtl/bauchi_jd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.207,
      "target_ns": 12.207
    },
    {
      "port": "clk_fabric",
      "period_ns": 19.23,
      "target_ns": 19.23
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bauchi_jd_tb",
    "files": [
      "tb/bauchi_jd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=codes1",
      "+test=codes2",
      "+test=nocode",
      "+test=emptymask",
      "+test=codes8",
      "+test=weak16",
      "+test=threshold",
      "+test=backpressure",
      "+test=verdict",
      "+test=resets",
      "+test=ahb"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/jd_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slot_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
