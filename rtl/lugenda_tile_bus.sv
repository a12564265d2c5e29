// Control bus slave of the tile: decode, slot register and code strobes, responses.
module lugenda_tile_bus #(
  parameter int ENGINES = 2
) (
  input  logic                    ctrl_clk,
  input  logic                    rst_ctrl_n,

  input  logic                    cbus_valid,
  input  logic                    cbus_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [13:0]             cbus_addr,      // slot bits [5:3] are decoded in the engines
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                    cbus_resp_valid,
  output logic                    cbus_resp_error,

  output logic [ENGINES-1:0]      register_write,
  output logic [ENGINES-1:0]      stage_write,
  output logic [ENGINES-1:0]      commit_request,
  input  logic [ENGINES-1:0]      commit_done,
  input  logic [ENGINES-1:0]      commit_error
);

  // DECODE
  // Slot registers: row in [7:6], word in [2:0]. Rows 0 and 1 have words 0
  // to 5, row 2 words 0 to 4.
  logic [1:0] engine;
  logic       code_region;
  logic [1:0] row;
  logic [2:0] word;
  logic       register_hole;
  logic       decode_error;
  logic       last_part;
  logic       commit_start;
  logic       immediate;

  assign engine = cbus_addr[13:12];
  assign code_region = cbus_addr[11];
  assign row = cbus_addr[7:6];
  assign word = cbus_addr[2:0];
  assign register_hole = (cbus_addr[10:8] != 3'd0) || (row == 2'd3) || (word >= 3'd6) || (row == 2'd2 && word == 3'd5);
  assign decode_error = (32'(engine) >= ENGINES) || (!code_region && register_hole);
  assign last_part = code_region && (cbus_addr[1:0] == 2'd3);
  assign commit_start = cbus_valid && cbus_write && !decode_error && last_part;
  assign immediate = cbus_valid && !commit_start;

  // STROBES
  always_comb begin
    for (int index = 0; index < ENGINES; index++) begin
      register_write[index] = cbus_valid && cbus_write && !decode_error && !code_region && (engine == 2'(index));
      stage_write[index] = cbus_valid && cbus_write && !decode_error && code_region && !last_part && (engine == 2'(index));
    end
  end

  // COMMIT HANDSHAKE
  logic [ENGINES-1:0] commit_finish;
  logic               commit_refused;

  assign commit_finish = commit_request & commit_done;
  assign commit_refused = |(commit_finish & commit_error);

  always_ff @(posedge ctrl_clk) begin
    if (!rst_ctrl_n) begin
      commit_request <= '0;
    end else begin
      for (int index = 0; index < ENGINES; index++) begin
        if (commit_request[index]) begin
          commit_request[index] <= !commit_done[index];
        end else begin
          commit_request[index] <= commit_start && (engine == 2'(index));
        end
      end
    end
  end

  // RESPONSE
  always_ff @(posedge ctrl_clk) begin
    if (!rst_ctrl_n) begin
      cbus_resp_valid <= 1'b0;
      cbus_resp_error <= 1'b0;
    end else begin
      cbus_resp_valid <= immediate || (|commit_finish);
      cbus_resp_error <= immediate ? decode_error : commit_refused;
    end
  end

endmodule
