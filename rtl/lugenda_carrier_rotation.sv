// Carrier rotation of the baseband levels, table lookup a stage ahead of the products.
module lugenda_carrier_rotation (
  input  logic               clk,

  input  logic [7:0]         phase_index,    // S4, carrier phase [31:24]
  input  logic signed [7:0]  baseband_i,     // S5
  input  logic               quadrature_on,  // S5, bQ = +-64
  input  logic               quadrature_negative,

  output logic signed [10:0] rotated_i,
  output logic signed [10:0] rotated_q
);

  logic signed [9:0] table_cosine;
  logic signed [9:0] table_sine;
  logic signed [9:0] cosine;
  logic signed [9:0] sine;

  // S4 TABLE
  lugenda_sincos u_sincos (
    .phase  (phase_index),
    .cosine (table_cosine),
    .sine   (table_sine)
  );

  always_ff @(posedge clk) begin
    cosine <= table_cosine;
    sine <= table_sine;
  end

  // S5 PRODUCTS
  // With bQ = +-64 the terms bQ * SIN and bQ * COS are multiples of 64, so
  // they pass the shift whole and join as +-SIN and +-COS behind it.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [17:0] product_cosine;
  logic signed [17:0] product_sine;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [10:0] quadrature_sine;
  logic signed [10:0] quadrature_cosine;

  assign product_cosine = baseband_i * cosine;
  assign product_sine = baseband_i * sine;

  always_comb begin
    quadrature_sine = '0;
    quadrature_cosine = '0;
    if (quadrature_on) begin
      quadrature_sine = quadrature_negative ? -11'(sine) : 11'(sine);
      quadrature_cosine = quadrature_negative ? -11'(cosine) : 11'(cosine);
    end
  end

  always_ff @(posedge clk) begin
    rotated_i <= $signed(product_cosine[16:6]) - quadrature_sine;
    rotated_q <= $signed(product_sine[16:6]) + quadrature_cosine;
  end

endmodule
