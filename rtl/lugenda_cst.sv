// Top level of Lugenda-CST: eight synthesis tiles, bus, epoch and output.
//
// The product sets the engine count and the tile's cell name by two macros,
// which its design file defines: release 1.0 takes the defaults below, the
// 128-channel derivative defines LUGENDA_ENGINES as 2 and LUGENDA_TILE_CELL as
// lugenda_tile_e2. The tile cell carries its own engine count, so the two
// must agree; the bench reads CONFIG and checks the sign of the output.
`ifndef LUGENDA_ENGINES
`define LUGENDA_ENGINES 3
`endif
`ifndef LUGENDA_TILE_CELL
`define LUGENDA_TILE_CELL lugenda_tile
`endif

module lugenda_cst
  import lugenda_pkg::*;
#(
  parameter int ENGINES = `LUGENDA_ENGINES,
  localparam int TSUM_WIDTH = SLOT_SUM_WIDTH + $clog2(ENGINES),
  localparam int TOP_SUM_WIDTH = TSUM_WIDTH + 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         s_axi_aresetn,
  input  logic         ctrl_clk_en,
  input  logic         epoch_strobe,

  // AXI4-LITE
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [19:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [19:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [1:0]   s_axi_rresp,
  output logic [31:0]  s_axi_rdata,

  // SAMPLE OUTPUT
  output logic [31:0]  sample_data,
  output logic         sample_valid,

  // SCAN
  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  // CONTROL CLOCK
  // The enable is delayed by two core cycles here and by two more in every
  // tile, so all control clocks rise on the chip's control-clock edge.
  logic ctrl_clk_en_d1;
  logic ctrl_clk_en_d2;
  logic clk_ctrl;

  always_ff @(posedge clk) begin
    ctrl_clk_en_d1 <= ctrl_clk_en;
    ctrl_clk_en_d2 <= ctrl_clk_en_d1;
  end

  lugenda_clock_gate u_ctrl_gate (
    .clk         (clk),
    .enable      (ctrl_clk_en_d2),
    .test_enable (scan_en),
    .gated_clk   (clk_ctrl)
  );

  // RESETS
  logic       core_reset_sync_n;
  logic       ctrl_reset_sync_n;
  logic [3:0] core_reset_n;  // per column, four stages after the synchronizer
  logic [3:0] ctrl_reset_n;

  lugenda_sync u_sync_core_reset (
    .clk (clk),
    .d   (rst_n),
    .q   (core_reset_sync_n)
  );

  lugenda_sync u_sync_ctrl_reset (
    .clk (clk_ctrl),
    .d   (s_axi_aresetn),
    .q   (ctrl_reset_sync_n)
  );

  lugenda_reset_tree u_core_reset_tree (
    .clk            (clk),
    .reset_sync_n   (core_reset_sync_n),
    .column_reset_n (core_reset_n)
  );

  lugenda_reset_tree u_ctrl_reset_tree (
    .clk            (clk_ctrl),
    .reset_sync_n   (ctrl_reset_sync_n),
    .column_reset_n (ctrl_reset_n)
  );

  // AXI4-LITE SLAVE AND REGISTERS
  // The slave takes each reset one stage after the column, as the tiles do at
  // their pins, so it accepts nothing while a tile's bus slave is in reset.
  logic slave_ctrl_reset_n;
  logic slave_core_reset_n;

  always_ff @(posedge clk_ctrl) begin
    slave_ctrl_reset_n <= ctrl_reset_n[0];
  end

  always_ff @(posedge clk) begin
    slave_core_reset_n <= core_reset_n[0];
  end

  logic         swap_pending;
  logic         swap_armed;
  logic         active_page;
  logic [15:0]  strobe_count;
  logic [15:0]  swap_strobe;
  logic         arm_write;
  logic [15:0]  gain;
  logic         request;
  logic [2:0]   request_tile;
  logic         request_write;
  logic [13:0]  request_addr;
  logic [31:0]  request_wdata;
  logic         response_valid;
  logic         response_error;

  lugenda_axi_slave #(
    .ENGINES        (ENGINES)
  ) u_axi_slave (
    .clk            (clk),
    .clk_ctrl       (clk_ctrl),
    .scan_en        (scan_en),
    .s_axi_aresetn  (s_axi_aresetn),
    .ctrl_reset_n   (slave_ctrl_reset_n),
    .core_reset_n   (slave_core_reset_n),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rdata    (s_axi_rdata),
    .swap_pending   (swap_pending),
    .swap_armed     (swap_armed),
    .active_page    (active_page),
    .strobe_count   (strobe_count),
    .swap_strobe    (swap_strobe),
    .arm_write      (arm_write),
    .gain           (gain),
    .request        (request),
    .request_tile   (request_tile),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .response_valid (response_valid),
    .response_error (response_error)
  );

  // CONTROL BUS
  logic [7:0]        cbus_valid;
  logic [3:0]        cbus_write;
  logic [3:0][13:0]  cbus_addr;
  logic [3:0][31:0]  cbus_wdata;
  logic [7:0]        cbus_resp_valid;
  logic [7:0]        cbus_resp_error;

  lugenda_cbus_master u_cbus_master (
    .clk_ctrl            (clk_ctrl),
    .column_reset_n      (ctrl_reset_n),
    .request             (request),
    .request_tile        (request_tile),
    .request_write       (request_write),
    .request_addr        (request_addr),
    .request_wdata       (request_wdata),
    .response_valid      (response_valid),
    .response_error      (response_error),
    .tile_valid          (cbus_valid),
    .column_write        (cbus_write),
    .column_addr         (cbus_addr),
    .column_wdata        (cbus_wdata),
    .tile_response_valid (cbus_resp_valid),
    .tile_response_error (cbus_resp_error)
  );

  // EPOCH AND PAGE SWAP
  logic [3:0] epoch_swap;

  lugenda_epoch u_epoch (
    .clk            (clk),
    .column_reset_n (core_reset_n),
    .epoch_strobe   (epoch_strobe),
    .arm_write      (arm_write),
    .swap_pending   (swap_pending),
    .swap_armed     (swap_armed),
    .active_page    (active_page),
    .strobe_count   (strobe_count),
    .swap_strobe    (swap_strobe),
    .column_swap    (epoch_swap)
  );

  // TILES
  // Column k holds u_tile{k} above the spine and u_tile{k+4} below it.
  // Scan: chain i of u_tile{t} runs from scan_in[4t+i] to scan_out[4t+i].
  // The layout stitches the top's own flops into these chains ahead of the
  // tiles.
  logic                          tsum_valid;
  logic [7:1]                    tsum_valid_unused;  // tiles run in lockstep with u_tile0
  logic [7:0][TSUM_WIDTH-1:0]    tsum_i;
  logic [7:0][TSUM_WIDTH-1:0]    tsum_q;

  `LUGENDA_TILE_CELL u_tile0 (
    .clk             (clk),
    .rst_core_n      (core_reset_n[0]),
    .rst_ctrl_n      (ctrl_reset_n[0]),
    .ctrl_clk_en     (ctrl_clk_en_d2),
    .cbus_valid      (cbus_valid[0]),
    .cbus_write      (cbus_write[0]),
    .cbus_addr       (cbus_addr[0]),
    .cbus_wdata      (cbus_wdata[0]),
    .cbus_resp_valid (cbus_resp_valid[0]),
    .cbus_resp_error (cbus_resp_error[0]),
    .epoch_swap      (epoch_swap[0]),
    .tsum_valid      (tsum_valid),
    .tsum_i          (tsum_i[0]),
    .tsum_q          (tsum_q[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0])
  );

  `LUGENDA_TILE_CELL u_tile1 (
    .clk             (clk),
    .rst_core_n      (core_reset_n[1]),
    .rst_ctrl_n      (ctrl_reset_n[1]),
    .ctrl_clk_en     (ctrl_clk_en_d2),
    .cbus_valid      (cbus_valid[1]),
    .cbus_write      (cbus_write[1]),
    .cbus_addr       (cbus_addr[1]),
    .cbus_wdata      (cbus_wdata[1]),
    .cbus_resp_valid (cbus_resp_valid[1]),
    .cbus_resp_error (cbus_resp_error[1]),
    .epoch_swap      (epoch_swap[1]),
    .tsum_valid      (tsum_valid_unused[1]),
    .tsum_i          (tsum_i[1]),
    .tsum_q          (tsum_q[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4])
  );

  `LUGENDA_TILE_CELL u_tile2 (
    .clk             (clk),
    .rst_core_n      (core_reset_n[2]),
    .rst_ctrl_n      (ctrl_reset_n[2]),
    .ctrl_clk_en     (ctrl_clk_en_d2),
    .cbus_valid      (cbus_valid[2]),
    .cbus_write      (cbus_write[2]),
    .cbus_addr       (cbus_addr[2]),
    .cbus_wdata      (cbus_wdata[2]),
    .cbus_resp_valid (cbus_resp_valid[2]),
    .cbus_resp_error (cbus_resp_error[2]),
    .epoch_swap      (epoch_swap[2]),
    .tsum_valid      (tsum_valid_unused[2]),
    .tsum_i          (tsum_i[2]),
    .tsum_q          (tsum_q[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8])
  );

  `LUGENDA_TILE_CELL u_tile3 (
    .clk             (clk),
    .rst_core_n      (core_reset_n[3]),
    .rst_ctrl_n      (ctrl_reset_n[3]),
    .ctrl_clk_en     (ctrl_clk_en_d2),
    .cbus_valid      (cbus_valid[3]),
    .cbus_write      (cbus_write[3]),
    .cbus_addr       (cbus_addr[3]),
    .cbus_wdata      (cbus_wdata[3]),
    .cbus_resp_valid (cbus_resp_valid[3]),
    .cbus_resp_error (cbus_resp_error[3]),
    .epoch_swap      (epoch_swap[3]),
    .tsum_valid      (tsum_valid_unused[3]),
    .tsum_i          (tsum_i[3]),
    .tsum_q          (tsum_q[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12])
  );

  `LUGENDA_TILE_CELL u_tile4 (
    .clk             (clk),
    .rst_core_n      (core_reset_n[0]),
    .rst_ctrl_n      (ctrl_reset_n[0]),
    .ctrl_clk_en     (ctrl_clk_en_d2),
    .cbus_valid      (cbus_valid[4]),
    .cbus_write      (cbus_write[0]),
    .cbus_addr       (cbus_addr[0]),
    .cbus_wdata      (cbus_wdata[0]),
    .cbus_resp_valid (cbus_resp_valid[4]),
    .cbus_resp_error (cbus_resp_error[4]),
    .epoch_swap      (epoch_swap[0]),
    .tsum_valid      (tsum_valid_unused[4]),
    .tsum_i          (tsum_i[4]),
    .tsum_q          (tsum_q[4]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[19:16]),
    .scan_out        (scan_out[19:16])
  );

  `LUGENDA_TILE_CELL u_tile5 (
    .clk             (clk),
    .rst_core_n      (core_reset_n[1]),
    .rst_ctrl_n      (ctrl_reset_n[1]),
    .ctrl_clk_en     (ctrl_clk_en_d2),
    .cbus_valid      (cbus_valid[5]),
    .cbus_write      (cbus_write[1]),
    .cbus_addr       (cbus_addr[1]),
    .cbus_wdata      (cbus_wdata[1]),
    .cbus_resp_valid (cbus_resp_valid[5]),
    .cbus_resp_error (cbus_resp_error[5]),
    .epoch_swap      (epoch_swap[1]),
    .tsum_valid      (tsum_valid_unused[5]),
    .tsum_i          (tsum_i[5]),
    .tsum_q          (tsum_q[5]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:20]),
    .scan_out        (scan_out[23:20])
  );

  `LUGENDA_TILE_CELL u_tile6 (
    .clk             (clk),
    .rst_core_n      (core_reset_n[2]),
    .rst_ctrl_n      (ctrl_reset_n[2]),
    .ctrl_clk_en     (ctrl_clk_en_d2),
    .cbus_valid      (cbus_valid[6]),
    .cbus_write      (cbus_write[2]),
    .cbus_addr       (cbus_addr[2]),
    .cbus_wdata      (cbus_wdata[2]),
    .cbus_resp_valid (cbus_resp_valid[6]),
    .cbus_resp_error (cbus_resp_error[6]),
    .epoch_swap      (epoch_swap[2]),
    .tsum_valid      (tsum_valid_unused[6]),
    .tsum_i          (tsum_i[6]),
    .tsum_q          (tsum_q[6]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[27:24]),
    .scan_out        (scan_out[27:24])
  );

  `LUGENDA_TILE_CELL u_tile7 (
    .clk             (clk),
    .rst_core_n      (core_reset_n[3]),
    .rst_ctrl_n      (ctrl_reset_n[3]),
    .ctrl_clk_en     (ctrl_clk_en_d2),
    .cbus_valid      (cbus_valid[7]),
    .cbus_write      (cbus_write[3]),
    .cbus_addr       (cbus_addr[3]),
    .cbus_wdata      (cbus_wdata[3]),
    .cbus_resp_valid (cbus_resp_valid[7]),
    .cbus_resp_error (cbus_resp_error[7]),
    .epoch_swap      (epoch_swap[3]),
    .tsum_valid      (tsum_valid_unused[7]),
    .tsum_i          (tsum_i[7]),
    .tsum_q          (tsum_q[7]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[31:28]),
    .scan_out        (scan_out[31:28])
  );

  // SUMS AND OUTPUT
  logic                             sum_valid;
  logic signed [TOP_SUM_WIDTH-1:0]  sum_i;
  logic signed [TOP_SUM_WIDTH-1:0]  sum_q;

  lugenda_adder_chain #(
    .TSUM_WIDTH     (TSUM_WIDTH),
    .TOP_SUM_WIDTH  (TOP_SUM_WIDTH)
  ) u_adder_chain (
    .clk            (clk),
    .column_reset_n (core_reset_n),
    .tsum_valid     (tsum_valid),
    .tsum_i         (tsum_i),
    .tsum_q         (tsum_q),
    .sum_valid      (sum_valid),
    .sum_i          (sum_i),
    .sum_q          (sum_q)
  );

  lugenda_output_stage #(
    .TOP_SUM_WIDTH (TOP_SUM_WIDTH)
  ) u_output_stage (
    .clk          (clk),
    .scan_en      (scan_en),
    .reset_n      (core_reset_n[3]),
    .gain         (gain),
    .sum_valid    (sum_valid),
    .sum_i        (sum_i),
    .sum_q        (sum_q),
    .sample_valid (sample_valid),
    .sample_data  (sample_data)
  );

endmodule
