{
  "top": "lugenda_cst",
  "files": [
    "build/swap_fix/rtl/lugenda_pkg.sv",
    "build/swap_fix/rtl/lugenda_clock_gate.sv",
    "build/swap_fix/rtl/lugenda_sync.sv",
    "build/swap_fix/rtl/lugenda_code_ram.sv",
    "build/swap_fix/rtl/lugenda_param_ram.sv",
    "build/swap_fix/rtl/lugenda_sincos.sv",
    "build/swap_fix/rtl/lugenda_context_store.sv",
    "build/swap_fix/rtl/lugenda_page_flags.sv",
    "build/swap_fix/rtl/lugenda_reload_states.sv",
    "build/swap_fix/rtl/lugenda_code_commit.sv",
    "build/swap_fix/rtl/lugenda_code_generator.sv",
    "build/swap_fix/rtl/lugenda_modulator.sv",
    "build/swap_fix/rtl/lugenda_carrier_rotation.sv",
    "build/swap_fix/rtl/lugenda_power_scale.sv",
    "build/swap_fix/rtl/lugenda_slot_sum.sv",
    "build/swap_fix/rtl/lugenda_engine.sv",
    "build/swap_fix/rtl/lugenda_tile_bus.sv",
    "build/swap_fix/rtl/lugenda_tile_sum.sv",
    "build/swap_fix/rtl/lugenda_tile.sv",
    "build/swap_fix/rtl/lugenda_reset_tree.sv",
    "build/swap_fix/rtl/lugenda_epoch.sv",
    "build/swap_fix/rtl/lugenda_axi_slave.sv",
    "build/swap_fix/rtl/lugenda_cbus_master.sv",
    "build/swap_fix/rtl/lugenda_adder_chain.sv",
    "build/swap_fix/rtl/lugenda_output_stage.sv",
    "build/swap_fix/rtl/lugenda_cst.sv"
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
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lugenda_tb",
    "files": [
      "build/swap_fix/tb/models/fakeram_256x128.sv",
      "build/swap_fix/tb/models/fakeregfile_32x46.sv",
      "build/swap_fix/tb/lugenda_axi_monitor.sv",
      "build/swap_fix/tb/lugenda_tb.sv"
    ],
    "inc": [],
    "defines": {
      "LUGENDA_CASES": "e3"
    },
    "data": [
      "tests/cases/e3"
    ],
    "seconds": 16,
    "plusargs": [
      "+test=workload",
      "+test=core_reset+dr11_load_in_reset",
      "+test=ctrl_reset+dr10_axi_reset",
      "+test=meet+e5_secondary_codes",
      "+test=dr1_commit_phases",
      "+test=dr2_swap_commit+ds1_swap_window+r8_1_swap_arm",
      "+test=dr3_lfsr_wraps+dr4_e1_words",
      "+test=dr5_ctrl_phase+commit_at_core_reset",
      "+test=r4_1_start_phase+ds2_full_power+reload_complement",
      "+test=r4_3_prn_change",
      "+test=r4_4_core_reset_store+r3_5_reset_edges",
      "+test=r4_5_two_subsystems+r5_1_split_start"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/lugenda_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_32x46",
    "lugenda_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/lugenda_cst.func.sdc"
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
