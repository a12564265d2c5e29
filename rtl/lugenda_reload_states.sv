// LFSR start states of the eight slots, written and read over the control bus.
module lugenda_start_states (
  input  logic            ctrl_clk,
  input  logic            scan_en,

  input  logic            write_enable,
  input  logic [2:0]      bus_slot,
  input  logic            bus_upper,     // START23
  input  logic [27:0]     write_data,    // {lfsr1 or lfsr3, lfsr0 or lfsr2}
  output logic [31:0]     read_data,

  input  logic [2:0]      core_slot,
  output logic [3:0][13:0] core_start
);

  logic [7:0][1:0][27:0] states;

  // BANKS
  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    for (genvar half = 0; half < 2; half++) begin : g_half
      logic state_enable;
      logic state_clk;
      logic [27:0] state;

      assign state_enable = write_enable && (bus_slot == slot) && (bus_upper == half);

      lugenda_clock_gate u_state_gate (
        .clk         (ctrl_clk),
        .enable      (state_enable),
        .test_enable (scan_en),
        .gated_clk   (state_clk)
      );

      always_ff @(posedge state_clk) begin
        state <= write_data;
      end

      assign states[slot][half] = state;
    end
  end

  // READ PORTS
  assign read_data = {2'b00, states[bus_slot][bus_upper][27:14], 2'b00, states[bus_slot][bus_upper][13:0]};
  assign core_start = states[core_slot];

endmodule
