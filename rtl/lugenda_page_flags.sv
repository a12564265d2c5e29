// Memory-code and restart flags of every slot in both parameter pages.
module lugenda_page_flags (
  input  logic       ctrl_clk,

  input  logic       write_enable,
  input  logic       write_page,
  input  logic [2:0] write_slot,
  input  logic [3:0] write_type,
  input  logic       write_restart,

  input  logic       read_page,
  input  logic [2:0] read_slot,
  output logic       memory_code,
  output logic       restart
);

  logic [15:0] memory_flags;
  logic [15:0] restart_flags;

  always_ff @(posedge ctrl_clk) begin
    if (write_enable) begin
      memory_flags[{write_page, write_slot}] <= (write_type == 4'd5) || (write_type == 4'd6);
      restart_flags[{write_page, write_slot}] <= write_restart;
    end
  end

  assign memory_code = memory_flags[{read_page, read_slot}];
  assign restart = restart_flags[{read_page, read_slot}];

endmodule
