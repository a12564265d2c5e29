// Signal type and restart flag of every slot in both parameter pages.
module lugenda_page_flags (
  input  logic       ctrl_clk,

  input  logic       write_enable,
  input  logic       write_page,
  input  logic [2:0] write_slot,
  input  logic [3:0] write_type,
  input  logic       write_restart,

  input  logic       read_page,
  input  logic [2:0] read_slot,
  output logic [2:0] signal_type,
  output logic       memory_code,
  output logic       restart
);

  logic [15:0][2:0] types;
  logic [15:0]      restart_flags;
  logic [2:0]       stored_type;

  // Reserved types are stored as type 0, so three bits hold every type
  assign stored_type = (write_type <= 4'd6) ? write_type[2:0] : 3'd0;

  always_ff @(posedge ctrl_clk) begin
    if (write_enable) begin
      types[{write_page, write_slot}] <= stored_type;
      restart_flags[{write_page, write_slot}] <= write_restart;
    end
  end

  assign signal_type = types[{read_page, read_slot}];
  assign memory_code = (signal_type == 3'd5) || (signal_type == 3'd6);
  assign restart = restart_flags[{read_page, read_slot}];

endmodule
