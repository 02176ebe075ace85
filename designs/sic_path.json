{
  "top": "sic_path",
  "files": [
    "rtl/sic_sram_256x32.sv",
    "rtl/sic_clock_gate.sv",
    "rtl/sic_sync.sv",
    "rtl/sic_path_seq.sv",
    "rtl/sic_path_history.sv",
    "rtl/sic_path_window.sv",
    "rtl/sic_path_fir.sv",
    "rtl/sic_path_lms.sv",
    "rtl/sic_path_coef.sv",
    "rtl/sic_path_cfg.sv",
    "rtl/sic_path.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.44,
      "target_ns": 7.44
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "sic_top_tb",
    "files": [
      "rtl/sic_apb_regs.sv",
      "rtl/sic_cfg_bridge.sv",
      "rtl/sic_frame.sv",
      "rtl/sic_rx_align.sv",
      "rtl/sic_combiner.sv",
      "rtl/sic_arith.sv",
      "rtl/sic_xpic.sv",
      "rtl/sic_capture.sv",
      "rtl/sic_err_pipe.sv",
      "rtl/sic_top.sv",
      "tb/sic_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_path_hh",
    "plusargs": [
      "+test=workload",
      "+test=phases",
      "+test=delays",
      "+test=rst_core",
      "+test=rst_apb",
      "+test=registers",
      "+test=capture",
      "+test=streams",
      "+test=restarts"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/sic_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/sic_path/config.mk",
    "sdc": [
      "constraints/sic_path_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_clocks_per_sample",
    "claimed": 8.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
