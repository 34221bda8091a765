{
  "top": "srr_top",
  "files": [
    "rtl/srr_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/signal_sync.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sram_1p_1024x32.sv",
    "rtl/ts_ingress.sv",
    "rtl/bank_ctrl.sv",
    "rtl/hist_bank.sv",
    "rtl/lane_divider.sv",
    "rtl/lane_log.sv",
    "rtl/lane_filter.sv",
    "rtl/lane_peaks.sv",
    "rtl/corr_lane.sv",
    "rtl/result_out.sv",
    "rtl/srr_partition.sv",
    "rtl/tc_ingress.sv",
    "rtl/ready_join.sv",
    "rtl/result_collect.sv",
    "rtl/relabel.sv",
    "rtl/point_out.sv",
    "rtl/cfg_commit.sv",
    "rtl/core_status.sv",
    "rtl/axi_regs.sv",
    "rtl/srr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.259,
      "target_ns": 9.259
    },
    {
      "port": "axi_clk",
      "period_ns": 18.518,
      "target_ns": 18.518
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "srr_tb",
    "files": [
      "tb/sram_trace_pkg.sv",
      "tb/srr_ref_pkg.sv",
      "tb/srr_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/lane_cases.txt"
    ],
    "plusargs": [
      "+test=hazards +reset_alone=core +verilator+rand+reset+2 +verilator+seed+3",
      "+test=coates +reset_alone=core +verilator+rand+reset+2 +verilator+seed+13",
      "+test=workload",
      "+test=hold",
      "+test=relabel",
      "+test=resets",
      "+test=reset_edges +verilator+rand+reset+1",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+7",
      "+test=axi +reset_alone=axi +verilator+rand+reset+2 +verilator+seed+5",
      "+test=random +seed=1 +reset_alone=axi +verilator+rand+reset+2 +verilator+seed+11",
      "+test=relabel_settings",
      "+test=frame"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/srr_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "srr_partition"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/srr_top/setup.tcl",
    "sdc": [
      "flow/constraints/srr_top_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
