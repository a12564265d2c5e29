// Sum of the engine samples at the tile pins.
module lugenda_tile_sum #(
  parameter int ENGINES = 2,
  parameter int SAMPLE_WIDTH = 17,
  parameter int TSUM_WIDTH = 18
) (
  input  logic                                clk,
  input  logic                                rst_core_n,
  input  logic                                scan_en,

  input  logic                                sample_valid,
  input  logic [ENGINES-1:0][SAMPLE_WIDTH-1:0] sample_i,
  input  logic [ENGINES-1:0][SAMPLE_WIDTH-1:0] sample_q,

  output logic                                tsum_valid,
  output logic signed [TSUM_WIDTH-1:0]        tsum_i,
  output logic signed [TSUM_WIDTH-1:0]        tsum_q
);

  logic signed [TSUM_WIDTH-1:0] total_i;
  logic signed [TSUM_WIDTH-1:0] total_q;
  logic                         sum_enable;
  logic                         sum_clk;

  always_comb begin
    total_i = '0;
    total_q = '0;
    for (int index = 0; index < ENGINES; index++) begin
      total_i = total_i + TSUM_WIDTH'($signed(sample_i[index]));
      total_q = total_q + TSUM_WIDTH'($signed(sample_q[index]));
    end
  end

  // The sum is loaded once a rotation, and cleared by reset, through its gate
  assign sum_enable = sample_valid || !rst_core_n;

  lugenda_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_enable),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (!rst_core_n) begin
      tsum_i <= '0;
      tsum_q <= '0;
    end else begin
      tsum_i <= total_i;
      tsum_q <= total_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      tsum_valid <= 1'b0;
    end else begin
      tsum_valid <= sample_valid;
    end
  end

endmodule
