// Channel engine that gives each of its eight slots one turn per cycle.
module lugenda_engine (
  input  logic        clk,
  input  logic        ctrl_clk,
  input  logic        rst_core_n,
  input  logic        rst_ctrl_n,
  input  logic        scan_en,
  input  logic        epoch_swap,

  input  logic        register_write,    // slot register, decoded by the tile
  input  logic        stage_write,       // code parts 0 to 2
  input  logic        commit_request,    // code part 3, held until done
  input  logic [10:0] bus_address,
  input  logic [31:0] bus_write_data,
  output logic        commit_done,
  output logic        commit_error,

  output logic        sample_valid,
  output logic signed [lugenda_pkg::SLOT_SUM_WIDTH-1:0] sample_i,
  output logic signed [lugenda_pkg::SLOT_SUM_WIDTH-1:0] sample_q
);

  localparam int CONTEXT_WIDTH = 198;
  localparam int CHIP_LSB = 136;
  localparam int POSITION_LSB = 150;
  localparam logic [13:0] MEMORY_CHIP_LAST = 14'd4091;

  // BUS FIELDS
  logic [1:0] register_row;     // 0 parameter row, 1 and 2 start record
  logic [2:0] register_slot;
  logic [2:0] register_word;

  assign register_row = bus_address[7:6];
  assign register_slot = bus_address[5:3];
  assign register_word = bus_address[2:0];

  // S0 ROTATION AND PAGE
  // An idle engine waits at the end of a rotation, so the swap that starts it
  // begins the first rotation two cycles after epoch_swap, like any swap.
  logic [2:0] slot;
  logic       page;
  logic       running;          // from the first swap after a core reset
  logic       started;          // turns count from the first rotation
  logic       swap_pending;
  logic       swap_first;       // first rotation on a new page
  logic       swap_second;      // second rotation on a new page
  logic       rotation_end;

  assign rotation_end = running && (slot == 3'd7);

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      slot <= 3'd7;
      page <= 1'b0;
      running <= 1'b0;
      started <= 1'b0;
      swap_pending <= 1'b0;
      swap_first <= 1'b0;
      swap_second <= 1'b0;
    end else begin
      running <= running || epoch_swap;
      started <= running;
      if (running) begin
        slot <= slot + 3'd1;
      end
      swap_pending <= epoch_swap || (swap_pending && !rotation_end);
      if (rotation_end) begin
        page <= page ^ swap_pending;
        swap_first <= swap_pending;
        swap_second <= swap_first;
      end
    end
  end

  // S0 FLAGS
  logic [2:0] type_s0;
  logic       memory_s0;
  logic       cs100_s0;         // type 3 reads its CS100 word every turn
  logic       restart_flag_s0;
  logic       restart_first_s0;
  logic       restart_second_s0;

  lugenda_page_flags u_page_flags (
    .ctrl_clk      (ctrl_clk),
    .write_enable  (register_write && (register_row == 2'd0) && (register_word == 3'd5)),
    .write_page    (!page),
    .write_slot    (register_slot),
    .write_type    (bus_write_data[3:0]),
    .write_restart (bus_write_data[4]),
    .read_page     (page),
    .read_slot     (slot),
    .signal_type   (type_s0),
    .memory_code   (memory_s0),
    .restart       (restart_flag_s0)
  );

  assign cs100_s0 = (type_s0 == 3'd3);
  assign restart_first_s0 = swap_first && restart_flag_s0;
  assign restart_second_s0 = swap_second && restart_flag_s0;

  // S0 CODE POINTER
  // The second restart turn reads the chip that the slot starts on, every
  // other turn the chip after the current one.
  logic [13:0] chip_s0;
  logic [11:0] next_pointer;
  logic [11:0] read_pointer;

  assign next_pointer = (chip_s0 >= MEMORY_CHIP_LAST) ? 12'd0 : chip_s0[11:0] + 12'd1;
  assign read_pointer = restart_second_s0 ? chip_s0[11:0] : next_pointer;

  // CODE MEMORIES
  logic         commit_write;
  logic         commit_code;
  logic [7:0]   commit_address;
  logic [127:0] commit_data;
  logic         read_code;
  logic         read_code_c;
  logic [7:0]   read_address;
  logic         write_e1b;
  logic         write_e1c;
  logic [127:0] word_e1b;
  logic [127:0] word_e1c;

  lugenda_code_commit u_code_commit (
    .clk            (clk),
    .ctrl_clk       (ctrl_clk),
    .engine_running (started),
    .rst_ctrl_n     (rst_ctrl_n),
    .scan_en        (scan_en),
    .stage_write    (stage_write),
    .commit_request (commit_request),
    .bus_address    (bus_address),
    .bus_write_data (bus_write_data),
    .slot           (slot),
    .memory_code    (memory_s0 || cs100_s0),
    .commit_write   (commit_write),
    .commit_code    (commit_code),
    .commit_address (commit_address),
    .commit_data    (commit_data),
    .commit_done    (commit_done),
    .commit_error   (commit_error)
  );

  // A commit fires in a turn that reads no code, or while the engine is idle,
  // where its write takes the port. A type-3 slot keeps its E5a-Q secondary
  // code in word 0 of its C code.
  assign read_code = started && memory_s0;
  assign read_code_c = started && (memory_s0 || cs100_s0);
  assign read_address = {slot, cs100_s0 ? 5'd0 : read_pointer[11:7]};
  assign write_e1b = commit_write && !commit_code;
  assign write_e1c = commit_write && commit_code;

  lugenda_code_ram u_code_e1b (
    .clk          (clk),
    .enable       (write_e1b || read_code),
    .write_enable (write_e1b),
    .address      (write_e1b ? commit_address : read_address),
    .write_data   (commit_data),
    .read_data    (word_e1b)
  );

  lugenda_code_ram u_code_e1c (
    .clk          (clk),
    .enable       (write_e1c || read_code_c),
    .write_enable (write_e1c),
    .address      (write_e1c ? commit_address : read_address),
    .write_data   (commit_data),
    .read_data    (word_e1c)
  );

  // PARAMETER PAGES AND START RECORDS
  // Rows 0 to 15 are the pages (page * 8 + slot), rows 16 to 23 the first
  // and rows 24 to 31 the second row of each start record. Bus word w goes to
  // macro w / 2, even words to bits [31:0] and odd words to bits [45:32].
  logic [4:0]  param_read_address;
  logic [4:0]  param_write_address;
  logic [45:0] param_write_data;
  logic [45:0] param_write_mask;
  logic        control_write;
  logic [45:0] param_row_0;
  logic [45:0] param_row_1;
  logic [45:0] param_row_2;

  always_comb begin
    if (restart_first_s0) begin
      param_read_address = {2'b10, slot};
    end else if (restart_second_s0) begin
      param_read_address = {2'b11, slot};
    end else begin
      param_read_address = {1'b0, page, slot};
    end
  end

  assign param_write_address = (register_row == 2'd0) ? {1'b0, !page, register_slot}
                                                       : {1'b1, register_row[1], register_slot};
  assign param_write_data = {bus_write_data[13:0], bus_write_data};
  assign param_write_mask = register_word[0] ? {14'h3FFF, 32'd0} : {14'd0, 32'hFFFF_FFFF};

  // The type and restart bit live in the page flags alone
  assign control_write = (register_row == 2'd0) && (register_word == 3'd5);

  lugenda_param_ram u_param0 (
    .read_clk      (clk),
    .read_enable   (1'b1),
    .read_address  (param_read_address),
    .read_data     (param_row_0),
    .write_clk     (ctrl_clk),
    .write_enable  (register_write && (register_word[2:1] == 2'd0)),
    .write_address (param_write_address),
    .write_data    (param_write_data),
    .write_mask    (param_write_mask)
  );

  lugenda_param_ram u_param1 (
    .read_clk      (clk),
    .read_enable   (1'b1),
    .read_address  (param_read_address),
    .read_data     (param_row_1),
    .write_clk     (ctrl_clk),
    .write_enable  (register_write && (register_word[2:1] == 2'd1)),
    .write_address (param_write_address),
    .write_data    (param_write_data),
    .write_mask    (param_write_mask)
  );

  lugenda_param_ram u_param2 (
    .read_clk      (clk),
    .read_enable   (1'b1),
    .read_address  (param_read_address),
    .read_data     (param_row_2),
    .write_clk     (ctrl_clk),
    .write_enable  (register_write && (register_word[2:1] == 2'd2) && !control_write),
    .write_address (param_write_address),
    .write_data    (param_write_data),
    .write_mask    (param_write_mask)
  );

  // TURN VALID
  // Turns of an idle engine or of one in reset are marked invalid so that
  // they neither write back a context nor end a sample.
  logic [7:1] turn_valid;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      turn_valid <= '0;
    end else begin
      turn_valid <= {turn_valid[6:1], started};
    end
  end

  // S1 STAGE
  logic [2:0]               slot_s1;
  logic [6:0]               pointer_bit_s1;
  logic [2:0]               type_s1;
  logic                     restart_first_s1;
  logic                     restart_second_s1;
  logic [CONTEXT_WIDTH-1:0] context_s1;
  logic [2:0]               slot_s3;
  logic                     write_enable_s3;
  logic [CONTEXT_WIDTH-1:0] next_context_s3;

  always_ff @(posedge clk) begin
    slot_s1 <= slot;
    pointer_bit_s1 <= read_pointer[6:0];
    type_s1 <= type_s0;
    restart_first_s1 <= restart_first_s0;
    restart_second_s1 <= restart_second_s0;
  end

  lugenda_context_store #(
    .WIDTH         (CONTEXT_WIDTH),
    .POINTER_LSB   (CHIP_LSB),
    .POINTER_WIDTH (14)
  ) u_context (
    .clk           (clk),
    .rst_core_n    (rst_core_n),
    .scan_en       (scan_en),
    .pointer_slot  (slot),
    .pointer       (chip_s0),
    .read_slot     (slot_s1),
    .read_context  (context_s1),
    .write_enable  (write_enable_s3),
    .write_slot    (slot_s3),
    .write_context (next_context_s3)
  );

  // S1 SECONDARY CODE
  // The turn's symbol update comes later, so both the chip of the current
  // code period and that of the next one are taken from the word.
  logic [8:0]  position_s1;
  logic [98:0] following_word_s1;
  logic        cs100_now_s1;
  logic        cs100_next_s1;

  assign position_s1 = context_s1[POSITION_LSB +: 9];
  assign following_word_s1 = word_e1c[99:1];
  assign cs100_now_s1 = (position_s1 < 9'd100) && word_e1c[position_s1[6:0]];
  assign cs100_next_s1 = (position_s1 >= 9'd99) ? word_e1c[0] : following_word_s1[position_s1[6:0]];

  // S2 STAGE
  // A restart turn adds its start-record row to cleared phases, so the two
  // adders pass the row's first 78 bits to S3 unchanged.
  logic [2:0]               slot_s2;
  logic [2:0]               type_s2;
  logic                     restart_first_s2;
  logic                     restart_second_s2;
  logic [CONTEXT_WIDTH-1:0] context_s2;
  logic [45:0]              code_rate_s2;
  logic [31:0]              carrier_rate_s2;
  logic [13:0]              power_s2;
  logic [31:0]              nav_word_s2;
  logic [13:0]              row_high_s2;
  logic                     memory_chip_b_s2;
  logic                     memory_chip_c_s2;
  logic                     cs100_now_s2;
  logic                     cs100_next_s2;

  always_ff @(posedge clk) begin
    slot_s2 <= slot_s1;
    type_s2 <= type_s1;
    restart_first_s2 <= restart_first_s1;
    restart_second_s2 <= restart_second_s1;
    context_s2[CONTEXT_WIDTH-1:80] <= context_s1[CONTEXT_WIDTH-1:80];
    context_s2[79:0] <= (restart_first_s1 || restart_second_s1) ? 80'd0 : context_s1[79:0];
    code_rate_s2 <= param_row_0;
    carrier_rate_s2 <= param_row_1[31:0];
    power_s2 <= param_row_1[45:32];
    nav_word_s2 <= param_row_2[31:0];
    row_high_s2 <= param_row_2[45:32];
    memory_chip_b_s2 <= word_e1b[pointer_bit_s1];
    memory_chip_c_s2 <= word_e1c[pointer_bit_s1];
    cs100_now_s2 <= cs100_now_s1;
    cs100_next_s2 <= cs100_next_s1;
  end

  logic [48:0] code_phase_sum_s2;
  logic [31:0] carrier_phase_sum_s2;

  // The rate counts in 2^-46 chip, so it lines up two bits above the phase
  assign code_phase_sum_s2 = {1'b0, context_s2[47:0]} + {1'b0, code_rate_s2, 2'b00};
  assign carrier_phase_sum_s2 = context_s2[79:48] + carrier_rate_s2;

  // S3 STAGE
  logic                     restart_first_s3;
  logic                     restart_second_s3;
  logic                     carry_s3;
  logic [47:0]              code_phase_s3;
  logic [31:0]              carrier_phase_s3;
  logic [CONTEXT_WIDTH-1:80] held_context_s3;
  logic [13:0]              power_s3;
  logic [31:0]              nav_word_s3;
  logic [13:0]              row_high_s3;
  logic [2:0]               type_s3;
  logic                     memory_chip_b_s3;
  logic                     memory_chip_c_s3;
  logic                     cs100_now_s3;
  logic                     cs100_next_s3;

  always_ff @(posedge clk) begin
    slot_s3 <= slot_s2;
    restart_first_s3 <= restart_first_s2;
    restart_second_s3 <= restart_second_s2;
    carry_s3 <= code_phase_sum_s2[48];
    code_phase_s3 <= code_phase_sum_s2[47:0];
    carrier_phase_s3 <= carrier_phase_sum_s2;
    held_context_s3 <= context_s2[CONTEXT_WIDTH-1:80];
    power_s3 <= power_s2;
    nav_word_s3 <= nav_word_s2;
    row_high_s3 <= row_high_s2;
    type_s3 <= type_s2;
    memory_chip_b_s3 <= memory_chip_b_s2;
    memory_chip_c_s3 <= memory_chip_c_s2;
    cs100_now_s3 <= cs100_now_s2;
    cs100_next_s3 <= cs100_next_s2;
  end

  // START RECORD FIELDS
  // First row: START_LFSR01 and START_CHIP in macro 0, START_LFSR23 and
  // RELOAD2 in macro 1, RELOAD01 and RELOAD3 in macro 2. Second row:
  // START_PHASE in macro 0, START_CARRIER and START_SYMBOL in macro 1,
  // START_NAV in macro 2.
  logic [13:0]      start_chip_s3;
  logic [3:0][13:0] start_lfsr_s3;
  logic [3:0][13:0] reload_load_s3;
  logic [3:0][13:0] reload_s3;

  assign start_chip_s3 = code_phase_s3[47:34];
  assign start_lfsr_s3 = {carrier_phase_s3[29:16], carrier_phase_s3[13:0],
                          code_phase_s3[31:18], code_phase_s3[15:2]};
  assign reload_load_s3 = {row_high_s3, power_s3, nav_word_s3[29:16], nav_word_s3[13:0]};

  lugenda_reload_states u_reload_states (
    .clk        (clk),
    .scan_en    (scan_en),
    .load       (turn_valid[3] && restart_first_s3),
    .load_slot  (slot_s3),
    .load_state (reload_load_s3),
    .read_slot  (slot_s3),
    .read_state (reload_s3)
  );

  logic [47:0]      next_code_phase;
  logic [31:0]      next_carrier_phase;
  logic [3:0][13:0] next_lfsr;
  logic [13:0]      next_chip;
  logic [13:0]      next_symbol;
  logic [31:0]      next_nav;
  logic             next_chip_a;
  logic             next_chip_b;
  logic             active_s3;

  lugenda_code_generator u_code_generator (
    .signal_type        ({1'b0, type_s3}),
    .restart_first      (restart_first_s3),
    .restart_second     (restart_second_s3),
    .carry              (carry_s3),
    .code_phase         (code_phase_s3),
    .carrier_phase      (carrier_phase_s3),
    .lfsr               (held_context_s3[135:80]),
    .chip               (held_context_s3[149:136]),
    .symbol             (held_context_s3[163:150]),
    .nav                (held_context_s3[195:164]),
    .chip_a             (held_context_s3[196]),
    .chip_b             (held_context_s3[197]),
    .nav_word           (nav_word_s3),
    .start_chip         (start_chip_s3),
    .start_lfsr         (start_lfsr_s3),
    .start_symbol       (power_s3),
    .start_nav          (nav_word_s3),
    .reload_state       (reload_s3),
    .memory_chip_b      (memory_chip_b_s3),
    .memory_chip_c      (memory_chip_c_s3),
    .next_code_phase    (next_code_phase),
    .next_carrier_phase (next_carrier_phase),
    .next_lfsr          (next_lfsr),
    .next_chip          (next_chip),
    .next_symbol        (next_symbol),
    .next_nav           (next_nav),
    .next_chip_a        (next_chip_a),
    .next_chip_b        (next_chip_b)
  );

  // Off and reserved types hold their context, so their bank stays gated
  assign active_s3 = (type_s3 >= 3'd1) && (type_s3 <= 3'd6);
  assign write_enable_s3 = turn_valid[3] && (restart_first_s3 || restart_second_s3 || active_s3);
  assign next_context_s3 = {next_chip_b, next_chip_a, next_nav, next_symbol, next_chip, next_lfsr,
                            next_carrier_phase, next_code_phase};

  // S4 STAGE
  logic [3:0]  type_s4;
  logic        silent_s4;
  logic        chip_a_s4;
  logic        chip_b_s4;
  logic [8:0]  position_s4;
  logic        message_s4;
  logic [7:0]  fraction_s4;
  logic        chip_lsb_s4;
  logic [7:0]  phase_index_s4;
  logic [13:0] power_s4;
  logic [8:0]  held_position_s4;
  logic        cs100_now_s4;
  logic        cs100_next_s4;
  logic        cs100_chip_s4;

  always_ff @(posedge clk) begin
    type_s4 <= {1'b0, type_s3};
    silent_s4 <= restart_first_s3 || restart_second_s3 || !active_s3;
    chip_a_s4 <= next_chip_a;
    chip_b_s4 <= next_chip_b;
    position_s4 <= next_symbol[8:0];
    message_s4 <= next_nav[31];
    fraction_s4 <= next_code_phase[47:40];
    chip_lsb_s4 <= next_chip[0];
    phase_index_s4 <= next_carrier_phase[31:24];
    power_s4 <= power_s3;
    held_position_s4 <= held_context_s3[POSITION_LSB +: 9];
    cs100_now_s4 <= cs100_now_s3;
    cs100_next_s4 <= cs100_next_s3;
  end

  assign cs100_chip_s4 = (position_s4 == held_position_s4) ? cs100_now_s4 : cs100_next_s4;

  logic signed [7:0] baseband_i_s5;
  logic              quadrature_on_s5;
  logic              quadrature_negative_s5;

  lugenda_modulator u_modulator (
    .clk                 (clk),
    .signal_type         (type_s4),
    .silent              (silent_s4),
    .chip_a              (chip_a_s4),
    .chip_b              (chip_b_s4),
    .position            (position_s4),
    .cs100_chip          (cs100_chip_s4),
    .message             (message_s4),
    .fraction            (fraction_s4),
    .chip_lsb            (chip_lsb_s4),
    .baseband_i          (baseband_i_s5),
    .quadrature_on       (quadrature_on_s5),
    .quadrature_negative (quadrature_negative_s5)
  );

  // S5 STAGE
  logic [13:0]        power_s5;
  logic               silent_s5;
  logic signed [10:0] rotated_i_s6;
  logic signed [10:0] rotated_q_s6;

  always_ff @(posedge clk) begin
    power_s5 <= power_s4;
    silent_s5 <= silent_s4;
  end

  lugenda_carrier_rotation u_carrier_rotation (
    .clk                 (clk),
    .phase_index         (phase_index_s4),
    .baseband_i          (baseband_i_s5),
    .quadrature_on       (quadrature_on_s5),
    .quadrature_negative (quadrature_negative_s5),
    .rotated_i           (rotated_i_s6),
    .rotated_q           (rotated_q_s6)
  );

  // S6 STAGE
  logic [13:0]        power_s6;
  logic               silent_s6;
  logic signed [13:0] scaled_i_s7;
  logic signed [13:0] scaled_q_s7;

  always_ff @(posedge clk) begin
    power_s6 <= power_s5;
    silent_s6 <= silent_s5;
  end

  lugenda_power_scale u_power_scale (
    .clk       (clk),
    .rotated_i (rotated_i_s6),
    .rotated_q (rotated_q_s6),
    .power     (power_s6),
    .silent    (silent_s6),
    .scaled_i  (scaled_i_s7),
    .scaled_q  (scaled_q_s7)
  );

  // S7 STAGE
  // Slot s reaches S7 while the counter shows s - 1, so the counter marks
  // the first and last slot of a rotation.
  lugenda_slot_sum #(
    .WIDTH (lugenda_pkg::SLOT_SUM_WIDTH)
  ) u_slot_sum (
    .clk          (clk),
    .rst_core_n   (rst_core_n),
    .valid        (turn_valid[7]),
    .first        (slot == 3'd7),
    .last         (slot == 3'd6),
    .scaled_i     (scaled_i_s7),
    .scaled_q     (scaled_q_s7),
    .sample_valid (sample_valid),
    .sample_i     (sample_i),
    .sample_q     (sample_q)
  );

endmodule
