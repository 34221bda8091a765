{
  "top": "srr_top",
  "files": [
    "build/eco1/tree/rtl/srr_pkg.sv",
    "build/eco1/tree/rtl/clock_gate.sv",
    "build/eco1/tree/rtl/reset_sync.sv",
    "build/eco1/tree/rtl/signal_sync.sv",
    "build/eco1/tree/rtl/sram_2p_512x32.sv",
    "build/eco1/tree/rtl/sram_1p_1024x32.sv",
    "build/eco1/tree/rtl/ts_ingress.sv",
    "build/eco1/tree/rtl/bank_ctrl.sv",
    "build/eco1/tree/rtl/hist_bank.sv",
    "build/eco1/tree/rtl/lane_divider.sv",
    "build/eco1/tree/rtl/lane_log.sv",
    "build/eco1/tree/rtl/lane_filter.sv",
    "build/eco1/tree/rtl/lane_peaks.sv",
    "build/eco1/tree/rtl/corr_lane.sv",
    "build/eco1/tree/rtl/result_out.sv",
    "build/eco1/tree/rtl/srr_partition.sv",
    "build/eco1/tree/rtl/tc_ingress.sv",
    "build/eco1/tree/rtl/ready_join.sv",
    "build/eco1/tree/rtl/result_collect.sv",
    "build/eco1/tree/rtl/relabel.sv",
    "build/eco1/tree/rtl/point_out.sv",
    "build/eco1/tree/rtl/cfg_commit.sv",
    "build/eco1/tree/rtl/core_status.sv",
    "build/eco1/tree/rtl/axi_regs.sv",
    "build/eco1/tree/rtl/frame_flags.sv",
    "build/eco1/tree/rtl/srr_top.sv"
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
      "build/eco1/tree/tb/sram_trace_pkg.sv",
      "build/eco1/tree/tb/srr_ref_pkg.sv",
      "build/eco1/tree/tb/srr_tb.sv"
    ],
    "inc": [
      "build/eco1/tree/tb"
    ],
    "data": [
      "build/eco1/tree/tests/cases/lane_cases.txt"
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
  "model": "build/eco1/tree/model/srr_model.py",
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
