{
  "top": "afton_cre",
  "files": [
    "rtl/cre_pkg.sv",
    "rtl/cre_clock_gate.sv",
    "rtl/cre_sram_256x128.sv",
    "rtl/cre_sram_256x32.sv",
    "rtl/cre_sram_64x64.sv",
    "rtl/cre_lane_residue.sv",
    "rtl/cre_lane_encode.sv",
    "rtl/cre_lane_check.sv",
    "rtl/cre_lane_residue_add.sv",
    "rtl/cre_lane_add.sv",
    "rtl/cre_lane_bank.sv",
    "rtl/cre_lane_flags.sv",
    "rtl/cre_lane_replay.sv",
    "rtl/cre_lane_retain.sv",
    "rtl/cre_lane.sv",
    "rtl/cre_sync.sv",
    "rtl/cre_sram_256x64.sv",
    "rtl/cre_ctrl_counter.sv",
    "rtl/cre_ctrl_scoreboard.sv",
    "rtl/cre_ctrl_groups.sv",
    "rtl/cre_ctrl_drain.sv",
    "rtl/cre_version.sv",
    "rtl/cre_ctrl_regs.sv",
    "rtl/cre_ctrl_bridge_core.sv",
    "rtl/cre_ctrl_bridge_bus.sv",
    "rtl/cre_slot_ctrl.sv",
    "rtl/cre_reset_sync.sv",
    "rtl/cre_top_reset.sv",
    "rtl/cre_top_input.sv",
    "rtl/cre_top_aligner.sv",
    "rtl/cre_top_distribution.sv",
    "rtl/cre_top_result.sv",
    "rtl/afton_cre.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "afton_cre_tb",
    "files": [
      "tb/afton_cre_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=admission",
      "+test=bus_reset",
      "+test=core_reset",
      "+test=credits",
      "+test=overflow",
      "+test=poison",
      "+test=random",
      "+test=registers",
      "+test=replay",
      "+test=result_overflow",
      "+test=counter_saturated"
    ]
  },
  "spec": [
    "doc/plan.rst",
    "doc/interface.rst"
  ],
  "model": "model/engine.py",
  "macros": [
    "cre_lane",
    "cre_slot_ctrl",
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_64x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/afton_cre.sdc"
    ]
  },
  "goal": {
    "figure": "bench_accept_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
