rtl/lugenda_pkg.sv
rtl/lugenda_clock_gate.sv
rtl/lugenda_sync.sv
rtl/lugenda_code_ram.sv
rtl/lugenda_param_ram.sv
rtl/lugenda_sincos.sv
rtl/lugenda_context_store.sv
rtl/lugenda_page_flags.sv
rtl/lugenda_reload_states.sv
rtl/lugenda_code_commit.sv
rtl/lugenda_code_generator.sv
rtl/lugenda_modulator.sv
rtl/lugenda_carrier_rotation.sv
rtl/lugenda_power_scale.sv
rtl/lugenda_slot_sum.sv
rtl/lugenda_engine.sv
rtl/lugenda_tile_bus.sv
rtl/lugenda_tile_sum.sv
rtl/lugenda_tile.sv
rtl/lugenda_reset_tree.sv
rtl/lugenda_epoch.sv
rtl/lugenda_axi_slave.sv
rtl/lugenda_cbus_master.sv
rtl/lugenda_adder_chain.sv
rtl/lugenda_output_stage.sv
rtl/lugenda_cst.sv
