// Secondary-code and message overlay, subcarriers and baseband levels of one turn.
module lugenda_modulator (
  input  logic              clk,

  input  logic [3:0]        signal_type,
  input  logic              silent,        // restart turn or slot off
  input  logic              chip_a,
  input  logic              chip_b,
  input  logic [8:0]        position,      // code period in the secondary cycle
  input  logic              cs100_chip,    // slot's E5a-Q secondary chip at position
  input  logic              message,       // current navigation bit
  input  logic [7:0]        fraction,      // code phase [47:40]
  input  logic              chip_lsb,

  output logic signed [7:0] baseband_i,
  output logic              quadrature_on,         // bQ is +-64 or 0 for every type
  output logic              quadrature_negative
);

  // SECONDARY CODES, BIT I IS CHIP I
  localparam logic [9:0]  NH10 = 10'b1010110000;
  localparam logic [31:0] NH20 = {12'd0, 20'b01110010101100100000};
  localparam logic [31:0] CS20 = {12'd0, 20'b10010111010000100001};
  localparam logic [31:0] CS25 = {7'd0, 25'b0100110110101000000011100};
  localparam logic [3:0]  CS4 = 4'b0111;

  function automatic logic signed [7:0] level(input logic negative, input logic [6:0] magnitude);
    return negative ? -$signed({1'b0, magnitude}) : $signed({1'b0, magnitude});
  endfunction

  logic short_index;
  logic [3:0] decade;
  logic nh10_chip;
  logic nh20_chip;
  logic cs20_chip;
  logic cs25_chip;
  logic [4:0] cs20_index;
  logic cs20_wrapped_chip;
  logic cs4_chip;

  // Indices at or beyond a code's length read chip 0
  assign short_index = (position[8:5] == 4'd0);
  assign decade = 4'(position % 9'd10);
  assign cs20_index = 5'(position % 9'd20);
  assign nh10_chip = NH10[decade];
  assign nh20_chip = short_index && NH20[position[4:0]];
  assign cs20_chip = short_index && CS20[position[4:0]];
  assign cs25_chip = short_index && CS25[position[4:0]];
  assign cs20_wrapped_chip = CS20[cs20_index];
  assign cs4_chip = CS4[position[1:0]];

  // DATA BITS
  logic data_a;
  logic data_b;

  always_comb begin
    data_a = chip_a ^ message;
    data_b = chip_b;
    case (signal_type)
      4'd1: data_b = 1'b0;
      4'd2: begin
        data_a = chip_a ^ nh10_chip ^ message;
        data_b = chip_b ^ nh20_chip;
      end
      4'd3: begin
        data_a = chip_a ^ cs20_wrapped_chip ^ message;
        data_b = chip_b ^ cs100_chip;
      end
      4'd4: begin
        data_a = chip_a ^ cs20_chip ^ message;
        data_b = chip_b ^ cs4_chip;
      end
      4'd5, 4'd6: data_b = chip_b ^ cs25_chip;
      default: data_b = chip_b;
    endcase
  end

  // SUBCARRIERS
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] fraction_x12;
  logic [10:0] fraction_x6;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]  quarter;
  logic        boc1_negative;
  logic        boc6_negative;
  logic        cosine_negative;
  logic        sine_negative;

  assign fraction_x12 = {fraction, 3'b000} + {1'b0, fraction, 2'b00};
  assign fraction_x6 = {fraction, 2'b00} + {1'b0, fraction, 1'b0};
  assign quarter = {chip_lsb, 1'b0} + fraction_x6[9:8];
  assign boc1_negative = fraction[7];
  assign boc6_negative = fraction_x12[8];
  assign cosine_negative = (quarter == 2'd1) || (quarter == 2'd2);
  assign sine_negative = quarter[1];

  // BASEBAND
  logic signed [7:0] level_i;
  logic              level_q_on;
  logic              level_q_negative;

  always_comb begin
    level_i = '0;
    level_q_on = 1'b0;
    level_q_negative = data_b;
    case (signal_type)
      4'd1: level_i = level(data_a, 7'd64);
      4'd2, 4'd3: begin
        level_i = level(data_a, 7'd64);
        level_q_on = 1'b1;
      end
      4'd4: begin
        if (data_a == data_b) begin
          level_i = level(data_a ^ cosine_negative, 7'd64);
        end else begin
          level_q_on = 1'b1;
          level_q_negative = data_b ^ sine_negative;
        end
      end
      4'd5: begin
        if (data_a != data_b) begin
          level_i = level(data_a ^ boc1_negative, 7'd64);
        end
      end
      4'd6: begin
        if (data_a != data_b) begin
          level_i = level(data_a ^ boc1_negative, 7'd61);
        end else begin
          level_i = level(data_a ^ boc6_negative, 7'd19);
        end
      end
      default: level_i = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    baseband_i <= silent ? '0 : level_i;
    quadrature_on <= level_q_on && !silent;
    quadrature_negative <= level_q_negative;
  end

endmodule
