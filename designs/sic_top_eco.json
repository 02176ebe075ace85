{
  "top": "sic_top",
  "files": [
    "build/eco/rtl/sic_sram_256x32.sv",
    "build/eco/rtl/sic_clock_gate.sv",
    "build/eco/rtl/sic_sync.sv",
    "build/eco/rtl/sic_path_seq.sv",
    "build/eco/rtl/sic_path_history.sv",
    "build/eco/rtl/sic_path_window.sv",
    "build/eco/rtl/sic_path_fir.sv",
    "build/eco/rtl/sic_path_lms.sv",
    "build/eco/rtl/sic_path_coef.sv",
    "build/eco/rtl/sic_path_cfg.sv",
    "build/eco/rtl/sic_path.sv",
    "build/eco/rtl/sic_apb_regs.sv",
    "build/eco/rtl/sic_cfg_bridge.sv",
    "build/eco/rtl/sic_frame.sv",
    "build/eco/rtl/sic_rx_align.sv",
    "build/eco/rtl/sic_combiner.sv",
    "build/eco/rtl/sic_arith.sv",
    "build/eco/rtl/sic_xpic.sv",
    "build/eco/rtl/sic_capture.sv",
    "build/eco/rtl/sic_err_pipe.sv",
    "build/eco/rtl/sic_east_station.sv",
    "build/eco/rtl/sic_reset_sync.sv",
    "build/eco/rtl/sic_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.44,
      "target_ns": 7.44
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sic_top_tb",
    "files": [
      "build/eco/tb/sic_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=phases",
      "+test=delays",
      "+test=rst_core",
      "+test=rst_apb",
      "+test=leak_registers",
      "+test=capture",
      "+test=streams",
      "+test=leak_arith",
      "+test=leak_control",
      "+test=leak_drift",
      "+test=restarts"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/sic_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "sic_path"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/sic_top/config.mk",
    "sdc": [
      "constraints/sic_top_func.sdc"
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
