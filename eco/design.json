{
  "top": "bira",
  "files": [
    "build/eco/src/rtl/bira_sync.sv",
    "build/eco/src/rtl/bira_reset_sync.sv",
    "build/eco/src/rtl/bira_clock_gate.sv",
    "build/eco/src/rtl/bira_sram_256x128.sv",
    "build/eco/src/rtl/bira_sram_256x64.sv",
    "build/eco/src/rtl/bira_store_mux.sv",
    "build/eco/src/rtl/bira_capture.sv",
    "build/eco/src/rtl/bira_adjacency.sv",
    "build/eco/src/rtl/bira_merge.sv",
    "build/eco/src/rtl/bira_fail_matrix.sv",
    "build/eco/src/rtl/bira_lane.sv",
    "build/eco/src/rtl/bira_search.sv",
    "build/eco/src/rtl/bira_sequencer.sv",
    "build/eco/src/rtl/bira_result_writer.sv",
    "build/eco/src/rtl/bira_apb_regs.sv",
    "build/eco/src/rtl/bira_core_link.sv",
    "build/eco/src/rtl/bira.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "bira_tb",
    "files": [
      "build/eco/src/tb/bira_tb_pkg.sv",
      "build/eco/src/tb/bira_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=smoke",
      "+test=random",
      "+test=shorts",
      "+test=unrepairable",
      "+test=ties",
      "+test=review",
      "+test=limit",
      "+test=workload",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=apb"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/bira_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "search_lane_fill",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Method Based on Petri Nets and a Matrix Model to Implement Reconfigurable Logic Controllers, IEEE Transactions on Industrial Electronics, 2010"
    ]
  }
}
