// Sum of the eight slot values of a rotation, one engine sample every eight cycles.
module lugenda_slot_sum #(
  parameter int WIDTH = 17
) (
  input  logic                    clk,
  input  logic                    rst_core_n,

  input  logic                    valid,
  input  logic                    first,
  input  logic                    last,
  input  logic signed [13:0]      scaled_i,
  input  logic signed [13:0]      scaled_q,

  output logic                    sample_valid,
  output logic signed [WIDTH-1:0] sample_i,
  output logic signed [WIDTH-1:0] sample_q
);

  logic signed [WIDTH-1:0] base_i;
  logic signed [WIDTH-1:0] base_q;

  assign base_i = first ? '0 : sample_i;
  assign base_q = first ? '0 : sample_q;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      sample_valid <= 1'b0;
      sample_i <= '0;
      sample_q <= '0;
    end else begin
      sample_valid <= valid && last;
      sample_i <= base_i + WIDTH'(scaled_i);
      sample_q <= base_q + WIDTH'(scaled_q);
    end
  end

endmodule
