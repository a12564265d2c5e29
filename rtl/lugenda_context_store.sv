// Slot contexts of one engine in flops, one clock-gated bank per slot.
module lugenda_context_store #(
  parameter int WIDTH = 198,
  parameter int POINTER_LSB = 136,
  parameter int POINTER_WIDTH = 14
) (
  input  logic                     clk,
  input  logic                     rst_core_n,
  input  logic                     scan_en,

  input  logic [2:0]               pointer_slot,
  output logic [POINTER_WIDTH-1:0] pointer,

  input  logic [2:0]               read_slot,
  output logic [WIDTH-1:0]         read_context,

  input  logic                     write_enable,
  input  logic [2:0]               write_slot,
  input  logic [WIDTH-1:0]         write_context
);

  logic [7:0][WIDTH-1:0] banks;
  logic [WIDTH-1:0]      bank_data;

  // Reset loads zeros into every bank through its gate
  assign bank_data = rst_core_n ? write_context : '0;

  // BANKS
  for (genvar slot = 0; slot < 8; slot++) begin : g_bank
    logic bank_enable;
    logic bank_clk;
    logic [WIDTH-1:0] bank;

    assign bank_enable = (write_enable && (write_slot == slot)) || !rst_core_n;

    lugenda_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (bank_enable),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      bank <= bank_data;
    end

    assign banks[slot] = bank;
  end

  // READ PORTS
  assign pointer = banks[pointer_slot][POINTER_LSB +: POINTER_WIDTH];
  assign read_context = banks[read_slot];

endmodule
