{
  "top": "lugenda_tile_e2",
  "files": [
    "rtl/lugenda_pkg.sv",
    "rtl/lugenda_clock_gate.sv",
    "rtl/lugenda_code_ram.sv",
    "rtl/lugenda_param_ram.sv",
    "rtl/lugenda_sincos.sv",
    "rtl/lugenda_context_store.sv",
    "rtl/lugenda_page_flags.sv",
    "rtl/lugenda_reload_states.sv",
    "rtl/lugenda_code_commit.sv",
    "rtl/lugenda_code_generator.sv",
    "rtl/lugenda_modulator.sv",
    "rtl/lugenda_carrier_rotation.sv",
    "rtl/lugenda_power_scale.sv",
    "rtl/lugenda_slot_sum.sv",
    "rtl/lugenda_engine.sv",
    "rtl/lugenda_tile_bus.sv",
    "rtl/lugenda_tile_sum.sv",
    "rtl/lugenda_tile.sv",
    "rtl/lugenda_tile_e2.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_ctrl_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "lugenda_tb",
    "files": [
      "rtl/lugenda_sync.sv",
      "rtl/lugenda_reset_tree.sv",
      "rtl/lugenda_epoch.sv",
      "rtl/lugenda_axi_slave.sv",
      "rtl/lugenda_cbus_master.sv",
      "rtl/lugenda_adder_chain.sv",
      "rtl/lugenda_output_stage.sv",
      "rtl/lugenda_cst.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeregfile_32x46.sv",
      "tb/lugenda_axi_monitor.sv",
      "tb/lugenda_tb.sv"
    ],
    "inc": [],
    "defines": {
      "LUGENDA_ENGINES": "2",
      "LUGENDA_TILE_CELL": "lugenda_tile_e2",
      "LUGENDA_CASES": "e2"
    },
    "data": [
      "tests/cases/e2"
    ],
    "seconds": 16,
    "plusargs": [
      "+test=workload",
      "+test=core_reset+dr11_load_in_reset",
      "+test=ctrl_reset+dr10_axi_reset",
      "+test=meet+contexts_and_staging+e5_secondary_codes",
      "+test=dr1_commit_phases",
      "+test=dr2_swap_commit+ds1_swap_window",
      "+test=dr3_lfsr_wraps+dr4_e1_words",
      "+test=dr5_ctrl_phase+r7_1_negative_sums+commit_at_core_reset",
      "+test=r4_1_start_phase+ds2_full_power+reload_complement",
      "+test=r4_3_prn_change",
      "+test=r4_4_core_reset_store+r3_5_reset_edges",
      "+test=r4_5_two_subsystems+r5_1_split_start"
    ],
    "instance": "dut.u_tile0",
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/lugenda_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/lugenda_tile_e2.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_output_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
