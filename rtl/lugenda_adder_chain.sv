// Tile-sum adder chain along the spine, one register stage per column.
module lugenda_adder_chain #(
  parameter int TSUM_WIDTH = 19,           // tile sum
  parameter int TOP_SUM_WIDTH = 22         // top sum, three bits wider
) (
  input  logic                                   clk,
  input  logic [3:0]                             column_reset_n,
  input  logic                                   tsum_valid,   // from u_tile0, all tiles in lockstep
  input  logic [7:0][TSUM_WIDTH-1:0]             tsum_i,
  input  logic [7:0][TSUM_WIDTH-1:0]             tsum_q,
  output logic                                   sum_valid,    // four cycles after tsum_valid
  output logic signed [TOP_SUM_WIDTH-1:0]        sum_i,
  output logic signed [TOP_SUM_WIDTH-1:0]        sum_q
);

  localparam int PAIR_WIDTH = TSUM_WIDTH + 1;

  // COLUMN PAIRS
  // Column k adds its upper and lower tile in the first stage. The pairs of
  // columns 2 and 3 are delayed by one and two cycles to meet the chain.
  logic signed [PAIR_WIDTH-1:0] pair_i [4];
  logic signed [PAIR_WIDTH-1:0] pair_q [4];
  logic signed [PAIR_WIDTH-1:0] pair2_delay_i;
  logic signed [PAIR_WIDTH-1:0] pair2_delay_q;
  logic signed [PAIR_WIDTH-1:0] pair3_delay_i [2];
  logic signed [PAIR_WIDTH-1:0] pair3_delay_q [2];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      pair_i[k] <= PAIR_WIDTH'($signed(tsum_i[k])) + PAIR_WIDTH'($signed(tsum_i[k+4]));
      pair_q[k] <= PAIR_WIDTH'($signed(tsum_q[k])) + PAIR_WIDTH'($signed(tsum_q[k+4]));
    end
    pair2_delay_i <= pair_i[2];
    pair2_delay_q <= pair_q[2];
    pair3_delay_i[0] <= pair_i[3];
    pair3_delay_q[0] <= pair_q[3];
    pair3_delay_i[1] <= pair3_delay_i[0];
    pair3_delay_q[1] <= pair3_delay_q[0];
  end

  // CHAIN
  logic signed [TOP_SUM_WIDTH-1:0] chain1_i;
  logic signed [TOP_SUM_WIDTH-1:0] chain1_q;
  logic signed [TOP_SUM_WIDTH-1:0] chain2_i;
  logic signed [TOP_SUM_WIDTH-1:0] chain2_q;

  always_ff @(posedge clk) begin
    chain1_i <= TOP_SUM_WIDTH'(pair_i[0]) + TOP_SUM_WIDTH'(pair_i[1]);
    chain1_q <= TOP_SUM_WIDTH'(pair_q[0]) + TOP_SUM_WIDTH'(pair_q[1]);
    chain2_i <= chain1_i + TOP_SUM_WIDTH'(pair2_delay_i);
    chain2_q <= chain1_q + TOP_SUM_WIDTH'(pair2_delay_q);
    sum_i <= chain2_i + TOP_SUM_WIDTH'(pair3_delay_i[1]);
    sum_q <= chain2_q + TOP_SUM_WIDTH'(pair3_delay_q[1]);
  end

  // VALID
  logic [2:0] chain_valid;

  always_ff @(posedge clk) begin
    chain_valid[0] <= tsum_valid && column_reset_n[0];
    chain_valid[1] <= chain_valid[0] && column_reset_n[1];
    chain_valid[2] <= chain_valid[1] && column_reset_n[2];
    sum_valid <= chain_valid[2] && column_reset_n[3];
  end

endmodule
