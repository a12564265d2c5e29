// Page-swap arming, epoch strobe and swap distribution to the tile columns.
module lugenda_epoch (
  input  logic       clk,
  input  logic [3:0] column_reset_n,  // core reset at each column, same cycle everywhere
  input  logic       epoch_strobe,
  input  logic       arm_write,       // SWAP write with bit 0 set, from the control side
  output logic       swap_pending,
  output logic       swap_armed,
  output logic       active_page,
  output logic [15:0] strobe_count,   // strobes seen since the core reset
  output logic [15:0] swap_strobe,    // count of the strobe that took the last swap
  output logic [3:0] column_swap      // to the tiles of each column
);

  // For a strobe high in cycle E the swap is issued in E+2 and reaches every
  // tile in E+6. The tiles page over at a rotation boundary between E+8 and
  // E+15, and the restarts read their start records until E+31, so pending
  // is held until E+32.
  localparam logic [4:0] SWAP_HOLD_CYCLES = 5'd30;

  logic       reset_n;
  logic       strobe_q;
  logic       armed;
  logic       swap_issue;
  logic [4:0] hold_count;

  assign reset_n = column_reset_n[0];

  // STROBE INPUT
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      strobe_q <= 1'b0;
    end else begin
      strobe_q <= epoch_strobe;
    end
  end

  // ARM, PENDING AND PAGE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      armed <= 1'b0;
      swap_pending <= 1'b0;
      swap_issue <= 1'b0;
      hold_count <= '0;
      active_page <= 1'b0;
    end else begin
      swap_issue <= strobe_q && armed;
      if (arm_write && !swap_pending) begin
        armed <= 1'b1;
        swap_pending <= 1'b1;
      end
      if (strobe_q && armed) begin
        armed <= 1'b0;
        hold_count <= SWAP_HOLD_CYCLES;
      end else if (hold_count != '0) begin
        hold_count <= hold_count - 5'd1;
      end
      if (hold_count == 5'd1) begin
        swap_pending <= 1'b0;
        active_page <= !active_page;
      end
    end
  end

  assign swap_armed = armed;

  // STROBE COUNT
  // Software compares strobe_count - swap_strobe between subsystems to see
  // whether one strobe took every arm, so both are read in one word.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      strobe_count <= '0;
      swap_strobe <= '0;
    end else if (strobe_q) begin
      strobe_count <= strobe_count + 16'd1;
      if (armed) begin
        swap_strobe <= strobe_count + 16'd1;
      end
    end
  end

  // COLUMN DISTRIBUTION
  // Every stage is cleared by the reset of its own column, so a swap in flight
  // never reaches a tile after a core reset.
  logic [3:0] spine;
  logic [2:0] pad0;
  logic [1:0] pad1;
  logic       pad2;

  always_ff @(posedge clk) begin
    spine[0] <= swap_issue && column_reset_n[0];
    spine[1] <= spine[0] && column_reset_n[1];
    spine[2] <= spine[1] && column_reset_n[2];
    spine[3] <= spine[2] && column_reset_n[3];
    pad0[0] <= spine[0] && column_reset_n[0];
    pad0[1] <= pad0[0] && column_reset_n[0];
    pad0[2] <= pad0[1] && column_reset_n[0];
    pad1[0] <= spine[1] && column_reset_n[1];
    pad1[1] <= pad1[0] && column_reset_n[1];
    pad2 <= spine[2] && column_reset_n[2];
  end

  assign column_swap[0] = pad0[2];
  assign column_swap[1] = pad1[1];
  assign column_swap[2] = pad2;
  assign column_swap[3] = spine[3];

endmodule
