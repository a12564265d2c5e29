// Power scaling of the rotated values.
module lugenda_power_scale (
  input  logic               clk,

  input  logic signed [10:0] rotated_i,
  input  logic signed [10:0] rotated_q,
  input  logic [13:0]        power,
  input  logic               silent,    // off, reserved or restart turn

  output logic signed [13:0] scaled_i,
  output logic signed [13:0] scaled_q
);

  logic signed [14:0] power_signed;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [25:0] product_i;
  logic signed [25:0] product_q;
  /* verilator lint_on UNUSEDSIGNAL */

  assign power_signed = $signed({1'b0, power});
  assign product_i = rotated_i * power_signed;
  assign product_q = rotated_q * power_signed;

  // Products stay within 25 bits, so bits [24:11] hold the shifted value.
  // A silent turn is zeroed here, after the products, because the rates and
  // power of an off slot may never have been written.
  always_ff @(posedge clk) begin
    if (silent) begin
      scaled_i <= '0;
      scaled_q <= '0;
    end else begin
      scaled_i <= product_i[24:11];
      scaled_q <= product_q[24:11];
    end
  end

endmodule
