// Reset distribution from the west edge to the tile columns at equal depth.
module lugenda_reset_tree (
  input  logic       clk,
  input  logic       reset_sync_n,   // synchronizer output
  output logic [3:0] column_reset_n  // four stages after reset_sync_n, one per column
);

  // Stage k of the spine sits at column k. Column k then adds 3 - k local
  // stages, so every column sees the reset after the same four stages. Each
  // tile registers it once more at its pins.

  logic [3:0] spine_n;
  logic [2:0] pad0_n;
  logic [1:0] pad1_n;
  logic       pad2_n;

  // SPINE
  always_ff @(posedge clk) begin
    spine_n[0] <= reset_sync_n;
    spine_n[1] <= spine_n[0];
    spine_n[2] <= spine_n[1];
    spine_n[3] <= spine_n[2];
  end

  // COLUMN PADDING
  always_ff @(posedge clk) begin
    pad0_n[0] <= spine_n[0];
    pad0_n[1] <= pad0_n[0];
    pad0_n[2] <= pad0_n[1];
    pad1_n[0] <= spine_n[1];
    pad1_n[1] <= pad1_n[0];
    pad2_n <= spine_n[2];
  end

  assign column_reset_n[0] = pad0_n[2];
  assign column_reset_n[1] = pad1_n[1];
  assign column_reset_n[2] = pad2_n;
  assign column_reset_n[3] = spine_n[3];

endmodule
