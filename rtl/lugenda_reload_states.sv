// LFSR reload states of the eight slots, loaded by the first turn of a restart.
module lugenda_reload_states (
  input  logic             clk,
  input  logic             scan_en,

  input  logic             load,
  input  logic [2:0]       load_slot,
  input  logic [3:0][13:0] load_state,

  input  logic [2:0]       read_slot,
  output logic [3:0][13:0] read_state
);

  logic [7:0][3:0][13:0] states;

  // BANKS
  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    logic             bank_enable;
    logic             bank_clk;
    logic [3:0][13:0] bank;

    assign bank_enable = load && (load_slot == slot);

    lugenda_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (bank_enable),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      bank <= load_state;
    end

    assign states[slot] = bank;
  end

  // READ PORT
  assign read_state = states[read_slot];

endmodule
