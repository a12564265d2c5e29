// Output gain, rounding, saturation and the sample register.
module lugenda_output_stage #(
  parameter int TOP_SUM_WIDTH = 22         // top sum
) (
  input  logic                             clk,
  input  logic                             scan_en,
  input  logic                             reset_n,      // core reset of the east column
  input  logic [15:0]                      gain,         // from the register file at the west edge
  input  logic                             sum_valid,
  input  logic signed [TOP_SUM_WIDTH-1:0]  sum_i,
  input  logic signed [TOP_SUM_WIDTH-1:0]  sum_q,
  output logic                             sample_valid, // four cycles after sum_valid
  output logic [31:0]                      sample_data
);

  localparam int NIBBLE_WIDTH = TOP_SUM_WIDTH + 4;
  localparam int PARTIAL_WIDTH = TOP_SUM_WIDTH + 8;
  localparam int PRODUCT_WIDTH = TOP_SUM_WIDTH + 16;
  localparam int ROUNDED_WIDTH = PRODUCT_WIDTH - 14;

  // GAIN AT THE EAST EDGE
  logic [15:0] gain_east;

  always_ff @(posedge clk) begin
    gain_east <= gain;
  end

  // MULTIPLY, NIBBLE PRODUCTS
  // Each product is split by gain nibble, so that a stage holds one 22 by
  // 4 bit multiply, then the nibbles are joined into bytes.
  logic signed [NIBBLE_WIDTH-1:0] nibble_i [4];
  logic signed [NIBBLE_WIDTH-1:0] nibble_q [4];

  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      nibble_i[index] <= sum_i * $signed({1'b0, gain_east[4 * index +: 4]});
      nibble_q[index] <= sum_q * $signed({1'b0, gain_east[4 * index +: 4]});
    end
  end

  // MULTIPLY, BYTE PRODUCTS
  logic signed [PARTIAL_WIDTH-1:0] partial_low_i;
  logic signed [PARTIAL_WIDTH-1:0] partial_low_q;
  logic signed [PARTIAL_WIDTH-1:0] partial_high_i;
  logic signed [PARTIAL_WIDTH-1:0] partial_high_q;

  always_ff @(posedge clk) begin
    partial_low_i <= (PARTIAL_WIDTH'(nibble_i[1]) <<< 4) + PARTIAL_WIDTH'(nibble_i[0]);
    partial_low_q <= (PARTIAL_WIDTH'(nibble_q[1]) <<< 4) + PARTIAL_WIDTH'(nibble_q[0]);
    partial_high_i <= (PARTIAL_WIDTH'(nibble_i[3]) <<< 4) + PARTIAL_WIDTH'(nibble_i[2]);
    partial_high_q <= (PARTIAL_WIDTH'(nibble_q[3]) <<< 4) + PARTIAL_WIDTH'(nibble_q[2]);
  end

  // MULTIPLY, PRODUCT AND ROUNDING
  // The rounding constant joins the partial products in the carry-save adder,
  // which leaves only the saturation for the sample register.
  logic signed [ROUNDED_WIDTH-1:0] rounded_i;
  logic signed [ROUNDED_WIDTH-1:0] rounded_q;

  always_ff @(posedge clk) begin
    rounded_i <= ROUNDED_WIDTH'(((PRODUCT_WIDTH'(partial_high_i) <<< 8) + PRODUCT_WIDTH'(partial_low_i) + PRODUCT_WIDTH'(8192)) >>> 14);
    rounded_q <= ROUNDED_WIDTH'(((PRODUCT_WIDTH'(partial_high_q) <<< 8) + PRODUCT_WIDTH'(partial_low_q) + PRODUCT_WIDTH'(8192)) >>> 14);
  end

  // SATURATION
  logic signed [15:0] saturated_i;
  logic signed [15:0] saturated_q;

  always_comb begin
    saturated_i = rounded_i[15:0];
    if (rounded_i > ROUNDED_WIDTH'(32767)) begin
      saturated_i = 16'sh7FFF;
    end else if (rounded_i < ROUNDED_WIDTH'(-32768)) begin
      saturated_i = 16'sh8000;
    end
  end

  always_comb begin
    saturated_q = rounded_q[15:0];
    if (rounded_q > ROUNDED_WIDTH'(32767)) begin
      saturated_q = 16'sh7FFF;
    end else if (rounded_q < ROUNDED_WIDTH'(-32768)) begin
      saturated_q = 16'sh8000;
    end
  end

  // VALID
  logic [2:0] stage_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= '0;
      sample_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[1:0], sum_valid};
      sample_valid <= stage_valid[2];
    end
  end

  // SAMPLE REGISTER
  // Loaded only with a sample, so the output holds between samples.
  logic sample_clk;

  lugenda_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (stage_valid[2] || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    if (!reset_n) begin
      sample_data <= '0;
    end else begin
      sample_data <= {saturated_i, saturated_q};
    end
  end

endmodule
