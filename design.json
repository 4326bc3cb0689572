{
  "top": "ogee_wpe",
  "files": [
    "rtl/wpe_pkg.sv",
    "rtl/wpe_sync.sv",
    "rtl/wpe_reset_sync.sv",
    "rtl/wpe_clock_gate.sv",
    "rtl/wpe_sram_256x64.sv",
    "rtl/wpe_sram_256x128.sv",
    "rtl/wpe_sram_64x256.sv",
    "rtl/wpe_sram_64x28.sv",
    "rtl/wpe_ahb_regs.sv",
    "rtl/wpe_cdc.sv",
    "rtl/wpe_job_ctrl.sv",
    "rtl/wpe_weight_lane.sv",
    "rtl/wpe_fill.sv",
    "rtl/wpe_window.sv",
    "rtl/wpe_current_buf.sv",
    "rtl/wpe_vector_store.sv",
    "rtl/wpe_aligner.sv",
    "rtl/wpe_sad.sv",
    "rtl/wpe_search_ctrl.sv",
    "rtl/wpe_search_core.sv",
    "rtl/wpe_moment_lane.sv",
    "rtl/wpe_moments.sv",
    "rtl/wpe_moment_store.sv",
    "rtl/wpe_fit.sv",
    "rtl/wpe_out.sv",
    "rtl/ogee_wpe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "clk_ahb",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_ahb_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ogee_wpe_tb",
    "files": [
      "tb/wpe_tb_picture.sv",
      "tb/ogee_wpe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload",
      "+case=dr1_resets",
      "+case=dr2_stale",
      "+case=dr3_rate",
      "+case=dr7_context",
      "+case=dr9_fit",
      "+case=edges",
      "+case=search",
      "+case=done_mask",
      "+case=context_above",
      "+case=done_held",
      "+case=counters_kept"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/wpe_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ogee_wpe_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_strip_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/specification.rst",
      "doc/interface.rst"
    ]
  }
}
