{
  "top": "cre_lane",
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
    "rtl/cre_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [],
  "bench": {
    "top": "afton_cre_tb",
    "instance": "dut.u_lane0",
    "files": [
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
      "rtl/afton_cre.sv",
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
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": [
      "constraints/cre_lane.sdc"
    ]
  },
  "goal": {
    "figure": "synth_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
