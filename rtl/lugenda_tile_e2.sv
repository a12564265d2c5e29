// The 128-channel derivative's tile: lugenda_tile at two engines, under a cell
// name of its own, so that the two products' hardened tiles can never be mixed.
module lugenda_tile_e2 (
  input  logic         clk,
  input  logic         rst_core_n,
  input  logic         rst_ctrl_n,
  input  logic         ctrl_clk_en,

  input  logic         cbus_valid,
  input  logic         cbus_write,
  input  logic [13:0]  cbus_addr,
  input  logic [31:0]  cbus_wdata,
  output logic         cbus_resp_valid,
  output logic         cbus_resp_error,

  input  logic         epoch_swap,
  output logic         tsum_valid,
  output logic [17:0]  tsum_i,              // 17 + $clog2(2) bits
  output logic [17:0]  tsum_q,

  input  logic         scan_en,
  input  logic [3:0]   scan_in,             // stitched in the layout
  output logic [3:0]   scan_out
);

  lugenda_tile #(
    .ENGINES (2)
  ) u_tile (
    .clk             (clk),
    .rst_core_n      (rst_core_n),
    .rst_ctrl_n      (rst_ctrl_n),
    .ctrl_clk_en     (ctrl_clk_en),
    .cbus_valid      (cbus_valid),
    .cbus_write      (cbus_write),
    .cbus_addr       (cbus_addr),
    .cbus_wdata      (cbus_wdata),
    .cbus_resp_valid (cbus_resp_valid),
    .cbus_resp_error (cbus_resp_error),
    .epoch_swap      (epoch_swap),
    .tsum_valid      (tsum_valid),
    .tsum_i          (tsum_i),
    .tsum_q          (tsum_q),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

endmodule
