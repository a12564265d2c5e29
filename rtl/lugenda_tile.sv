// Channel tile with its engines, control bus slave and tile sum.
module lugenda_tile #(
  parameter int ENGINES = 3,
  localparam int TSUM_WIDTH = lugenda_pkg::SLOT_SUM_WIDTH + $clog2(ENGINES)
) (
  input  logic                         clk,
  input  logic                         rst_core_n,
  input  logic                         rst_ctrl_n,
  input  logic                         ctrl_clk_en,

  input  logic                         cbus_valid,
  input  logic                         cbus_write,
  input  logic [13:0]                  cbus_addr,
  input  logic [31:0]                  cbus_wdata,
  output logic                         cbus_resp_valid,
  output logic                         cbus_resp_error,

  input  logic                         epoch_swap,
  output logic                         tsum_valid,
  output logic signed [TSUM_WIDTH-1:0] tsum_i,
  output logic signed [TSUM_WIDTH-1:0] tsum_q,

  input  logic                         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]                   scan_in,    // stitched in the layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]                   scan_out
);

  localparam int SAMPLE_WIDTH = lugenda_pkg::SLOT_SUM_WIDTH;

  assign scan_out = '0;

  // CONTROL CLOCK
  // The phase is delayed twice more here, an even number of cycles, so the
  // tile's control edges fall on the chip's.
  logic ctrl_phase_delayed;
  logic ctrl_phase_enable;
  logic ctrl_clk;

  always_ff @(posedge clk) begin
    ctrl_phase_delayed <= ctrl_clk_en;
    ctrl_phase_enable <= ctrl_phase_delayed;
  end

  lugenda_clock_gate u_ctrl_gate (
    .clk         (clk),
    .enable      (ctrl_phase_enable),
    .test_enable (scan_en),
    .gated_clk   (ctrl_clk)
  );

  // RESET PIN REGISTERS
  // Each reset is registered once more at the pins, in its own domain, so that
  // it reaches the engines and the code macros from inside the tile.
  logic core_reset_n;
  logic ctrl_reset_n;

  always_ff @(posedge clk) begin
    core_reset_n <= rst_core_n;
  end

  always_ff @(posedge ctrl_clk) begin
    ctrl_reset_n <= rst_ctrl_n;
  end

  // BUS PIN REGISTERS
  // The request is taken one control cycle after it arrives, so the control
  // bus reaches the engines and the code macros from registers inside the tile.
  logic        request_valid;
  logic        request_write;
  logic [13:0] request_address;
  logic [31:0] request_data;

  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_reset_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= cbus_valid;
    end
  end

  always_ff @(posedge ctrl_clk) begin
    request_write <= cbus_write;
    request_address <= cbus_addr;
    request_data <= cbus_wdata;
  end

  // BUS SLAVE
  logic [ENGINES-1:0]       register_write;
  logic [ENGINES-1:0]       stage_write;
  logic [ENGINES-1:0]       commit_request;
  logic [ENGINES-1:0]       commit_done;
  logic [ENGINES-1:0]       commit_error;

  lugenda_tile_bus #(
    .ENGINES (ENGINES)
  ) u_bus (
    .ctrl_clk        (ctrl_clk),
    .rst_ctrl_n      (ctrl_reset_n),
    .cbus_valid      (request_valid),
    .cbus_write      (request_write),
    .cbus_addr       (request_address),
    .cbus_resp_valid (cbus_resp_valid),
    .cbus_resp_error (cbus_resp_error),
    .register_write  (register_write),
    .stage_write     (stage_write),
    .commit_request  (commit_request),
    .commit_done     (commit_done),
    .commit_error    (commit_error)
  );

  // ENGINES
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ENGINES-1:0]                   sample_valid;    // engine 0's stands for all
  /* verilator lint_on UNUSEDSIGNAL */
  logic [ENGINES-1:0][SAMPLE_WIDTH-1:0] sample_i;
  logic [ENGINES-1:0][SAMPLE_WIDTH-1:0] sample_q;

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine
    lugenda_engine u_engine (
      .clk             (clk),
      .ctrl_clk        (ctrl_clk),
      .rst_core_n      (core_reset_n),
      .rst_ctrl_n      (ctrl_reset_n),
      .scan_en         (scan_en),
      .epoch_swap      (epoch_swap),
      .register_write  (register_write[engine]),
      .stage_write     (stage_write[engine]),
      .commit_request  (commit_request[engine]),
      .bus_address     (request_address[10:0]),
      .bus_write_data  (request_data),
      .commit_done     (commit_done[engine]),
      .commit_error    (commit_error[engine]),
      .sample_valid    (sample_valid[engine]),
      .sample_i        (sample_i[engine]),
      .sample_q        (sample_q[engine])
    );
  end

  // TILE SUM
  lugenda_tile_sum #(
    .ENGINES      (ENGINES),
    .SAMPLE_WIDTH (SAMPLE_WIDTH),
    .TSUM_WIDTH   (TSUM_WIDTH)
  ) u_tile_sum (
    .clk          (clk),
    .rst_core_n   (core_reset_n),
    .scan_en      (scan_en),
    .sample_valid (sample_valid[0]),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .tsum_valid   (tsum_valid),
    .tsum_i       (tsum_i),
    .tsum_q       (tsum_q)
  );

endmodule
