// Code step of one turn: LFSR or code pointer, wrap and reload, symbol and message update.
module lugenda_code_generator (
  input  logic [3:0]       signal_type,
  input  logic             restart_first,    // first restart turn: chip and LFSRs
  input  logic             restart_second,   // second restart turn: phases, symbol, message
  input  logic             carry,

  input  logic [47:0]      code_phase,       // already advanced
  input  logic [31:0]      carrier_phase,    // already advanced
  input  logic [3:0][13:0] lfsr,
  input  logic [13:0]      chip,
  input  logic [13:0]      symbol,
  input  logic [31:0]      nav,
  input  logic             chip_a,
  input  logic             chip_b,

  input  logic [31:0]      nav_word,
  input  logic [13:0]      start_chip,
  input  logic [3:0][13:0] start_lfsr,
  input  logic [13:0]      start_symbol,
  input  logic [31:0]      start_nav,
  input  logic [3:0][13:0] reload_state,
  input  logic             memory_chip_b,    // chip of the E1-B code at the new index
  input  logic             memory_chip_c,    // chip of the E1-C code at the new index

  output logic [47:0]      next_code_phase,
  output logic [31:0]      next_carrier_phase,
  output logic [3:0][13:0] next_lfsr,
  output logic [13:0]      next_chip,
  output logic [13:0]      next_symbol,
  output logic [31:0]      next_nav,
  output logic             next_chip_a,
  output logic             next_chip_b
);

  // FEEDBACK TAPS, BIT I IS STAGE I + 1
  localparam logic [13:0] TAPS_CA_G1 = 14'h0204;
  localparam logic [13:0] TAPS_CA_G2 = 14'h03A6;
  localparam logic [13:0] TAPS_L5_XA = 14'h1B00;
  localparam logic [13:0] TAPS_L5_XB = 14'h18ED;
  localparam logic [13:0] TAPS_E5A_1 = 14'h20A1;
  localparam logic [13:0] TAPS_E5A_2 = 14'h28D8;
  localparam logic [13:0] TAPS_E5B_1 = 14'h3408;
  localparam logic [13:0] TAPS_E5B_2 = 14'h2992;

  localparam logic [13:0] L5_XA_SHORT = 14'd8189;

  logic             memory;
  logic [13:0]      length_mask;
  logic [13:0]      output_mask;
  logic [13:0]      code_last;
  logic [8:0]       cycle_last;
  logic [3:0][13:0] taps;

  // TYPE DECODE
  // Memory, off and reserved types have no taps, so their registers shift in
  // zeros over all 14 stages.
  assign memory = (signal_type == 4'd5) || (signal_type == 4'd6);

  always_comb begin
    length_mask = 14'h3FFF;
    output_mask = 14'h2000;
    code_last = 14'd4091;
    cycle_last = 9'd19;
    taps = '0;
    case (signal_type)
      4'd1: begin
        length_mask = 14'h03FF;
        output_mask = 14'h0200;
        code_last = 14'd1022;
        taps = {TAPS_CA_G2, TAPS_CA_G1, TAPS_CA_G2, TAPS_CA_G1};
      end
      4'd2: begin
        length_mask = 14'h1FFF;
        output_mask = 14'h1000;
        code_last = 14'd10229;
        taps = {TAPS_L5_XB, TAPS_L5_XA, TAPS_L5_XB, TAPS_L5_XA};
      end
      4'd3: begin
        code_last = 14'd10229;
        cycle_last = 9'd99;
        taps = {TAPS_E5A_2, TAPS_E5A_1, TAPS_E5A_2, TAPS_E5A_1};
      end
      4'd4: begin
        code_last = 14'd10229;
        taps = {TAPS_E5B_2, TAPS_E5B_1, TAPS_E5A_2, TAPS_E5A_1};
      end
      4'd5, 4'd6: cycle_last = 9'd24;
      default: cycle_last = 9'd19;
    endcase
  end

  // LFSR STEP AND RELOAD
  logic [3:0][13:0] reload;
  logic [3:0][13:0] stepped;
  logic             wrap;
  logic             short_cycle;

  assign wrap = (chip >= code_last);
  assign short_cycle = (signal_type == 4'd2) && (chip == L5_XA_SHORT);

  logic [3:0][13:0] started;

  for (genvar index = 0; index < 4; index++) begin : g_lfsr
    assign reload[index] = reload_state[index] & length_mask;
    assign started[index] = start_lfsr[index] & length_mask;
    assign stepped[index] = {lfsr[index][12:0], ^(lfsr[index] & taps[index])} & length_mask;
  end

  // SYMBOL AND MESSAGE
  logic [8:0]  position;
  logic [4:0]  bit_index;
  logic [8:0]  next_position;
  logic        nav_step;
  logic [13:0] wrap_symbol;
  logic [31:0] wrap_nav;

  assign position = symbol[8:0];
  assign bit_index = symbol[13:9];
  assign next_position = (position >= cycle_last) ? 9'd0 : position + 9'd1;

  // E5a-I symbols last 20 code periods of the 100-period E5a-Q cycle
  logic [4:0] position_mod20;

  assign position_mod20 = 5'(position % 9'd20);

  always_comb begin
    case (signal_type)
      4'd1, 4'd4: nav_step = (position == 9'd19);
      4'd3: nav_step = (position_mod20 == 5'd19);
      4'd2: nav_step = (position == 9'd9) || (position == 9'd19);
      4'd5, 4'd6: nav_step = 1'b1;
      default: nav_step = 1'b0;
    endcase
  end

  always_comb begin
    if (!nav_step) begin
      wrap_symbol = {bit_index, next_position};
      wrap_nav = nav;
    end else if (bit_index == 5'd31) begin
      wrap_symbol = {5'd0, next_position};
      wrap_nav = nav_word;
    end else begin
      wrap_symbol = {bit_index + 5'd1, next_position};
      wrap_nav = {nav[30:0], 1'b0};
    end
  end

  // NEXT CONTEXT
  always_comb begin
    next_code_phase = code_phase;
    next_carrier_phase = carrier_phase;
    next_lfsr = lfsr;
    next_chip = chip;
    next_symbol = symbol;
    next_nav = nav;
    if (restart_first) begin
      next_lfsr = started;
      next_chip = start_chip;
    end else if (restart_second) begin
      next_symbol = start_symbol;
      next_nav = start_nav;
    end else if (carry && wrap) begin
      next_lfsr = reload;
      next_chip = '0;
      next_symbol = wrap_symbol;
      next_nav = wrap_nav;
    end else if (carry) begin
      next_lfsr = stepped;
      next_chip = chip + 14'd1;
      if (short_cycle) begin
        next_lfsr[0] = reload[0];
        next_lfsr[2] = reload[2];
      end
    end
  end

  // CURRENT CHIPS
  logic lfsr_chip_a;
  logic lfsr_chip_b;

  assign lfsr_chip_a = (|(next_lfsr[0] & output_mask)) ^ (|(next_lfsr[1] & output_mask));
  assign lfsr_chip_b = (|(next_lfsr[2] & output_mask)) ^ (|(next_lfsr[3] & output_mask));

  always_comb begin
    if (!(restart_second || carry)) begin
      next_chip_a = chip_a;
      next_chip_b = chip_b;
    end else if (memory) begin
      next_chip_a = memory_chip_b;
      next_chip_b = memory_chip_c;
    end else begin
      next_chip_a = lfsr_chip_a;
      next_chip_b = lfsr_chip_b;
    end
  end

endmodule
