// Control-bus requests along the spine and the registered response chain.
module lugenda_cbus_master (
  input  logic              clk_ctrl,
  input  logic [3:0]        column_reset_n,  // control reset at each column

  // REQUEST FROM THE SLAVE
  input  logic              request,         // one control cycle
  input  logic [2:0]        request_tile,
  input  logic              request_write,
  input  logic [13:0]       request_addr,
  input  logic [31:0]       request_wdata,

  // RESPONSE TO THE SLAVE
  output logic              response_valid,
  output logic              response_error,

  // TILE SIDE, TILE k AND k+4 IN COLUMN k
  output logic [7:0]        tile_valid,
  output logic [3:0]        column_write,
  output logic [3:0][13:0]  column_addr,
  output logic [3:0][31:0]  column_wdata,
  input  logic [7:0]        tile_response_valid,
  input  logic [7:0]        tile_response_error
);

  // REQUEST PIPELINE, ONE STAGE PER COLUMN
  // Address and data follow the slave's held request, so they stay put at
  // every tile until the response.
  logic [2:0]       stage_request;  // column 3 forwards nothing
  logic [2:0][2:0]  stage_tile;

  always_ff @(posedge clk_ctrl) begin
    column_write[0] <= request_write;
    column_addr[0] <= request_addr;
    column_wdata[0] <= request_wdata;
    stage_tile[0] <= request_tile;
    for (int k = 1; k < 4; k++) begin
      column_write[k] <= column_write[k-1];
      column_addr[k] <= column_addr[k-1];
      column_wdata[k] <= column_wdata[k-1];
    end
    for (int k = 1; k < 3; k++) begin
      stage_tile[k] <= stage_tile[k-1];
    end
  end

  always_ff @(posedge clk_ctrl) begin
    stage_request[0] <= request && column_reset_n[0];
    tile_valid[0] <= request && request_tile == 3'd0 && column_reset_n[0];
    tile_valid[4] <= request && request_tile == 3'd4 && column_reset_n[0];
    for (int k = 1; k < 3; k++) begin
      stage_request[k] <= stage_request[k-1] && column_reset_n[k];
    end
    for (int k = 1; k < 4; k++) begin
      tile_valid[k] <= stage_request[k-1] && stage_tile[k-1] == 3'(k) && column_reset_n[k];
      tile_valid[k+4] <= stage_request[k-1] && stage_tile[k-1] == 3'(k + 4) && column_reset_n[k];
    end
  end

  // RESPONSE OR CHAIN, EAST TO WEST
  // Tiles drive a zero error when not answering, so the chain is a plain OR.
  // Only the valid bit is cleared by reset.
  logic [3:0]        chain_valid;
  logic [3:0]        chain_error;

  always_ff @(posedge clk_ctrl) begin
    chain_valid[3] <= (tile_response_valid[3] || tile_response_valid[7]) && column_reset_n[3];
    chain_error[3] <= tile_response_error[3] || tile_response_error[7];
    for (int k = 0; k < 3; k++) begin
      chain_valid[k] <= (chain_valid[k+1] || tile_response_valid[k] || tile_response_valid[k+4]) && column_reset_n[k];
      chain_error[k] <= chain_error[k+1] || tile_response_error[k] || tile_response_error[k+4];
    end
  end

  assign response_valid = chain_valid[0];
  assign response_error = chain_error[0];

endmodule
