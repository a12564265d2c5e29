// Self-checking unit testbench of lugenda_code_generator against the model's turns.
module code_generator_tb;

  localparam int MAX_VECTORS = 1 << 16;
  localparam int VALID_BIT = 639;
  localparam int REPORT_LIMIT = 20;

  // DUT PORTS
  logic [3:0]       signal_type;
  logic             restart_first;
  logic             restart_second;
  logic             carry;
  logic [47:0]      code_phase;
  logic [31:0]      carrier_phase;
  logic [3:0][13:0] lfsr;
  logic [13:0]      chip;
  logic [13:0]      symbol;
  logic [31:0]      nav;
  logic             chip_a;
  logic             chip_b;
  logic [31:0]      nav_word;
  logic [13:0]      start_chip;
  logic [3:0][13:0] start_lfsr;
  logic [13:0]      start_symbol;
  logic [31:0]      start_nav;
  logic [3:0][13:0] reload_state;
  logic             memory_chip_b;
  logic             memory_chip_c;
  logic [47:0]      next_code_phase;
  logic [31:0]      next_carrier_phase;
  logic [3:0][13:0] next_lfsr;
  logic [13:0]      next_chip;
  logic [13:0]      next_symbol;
  logic [31:0]      next_nav;
  logic             next_chip_a;
  logic             next_chip_b;

  lugenda_code_generator dut (
    .signal_type        (signal_type),
    .restart_first      (restart_first),
    .restart_second     (restart_second),
    .carry              (carry),
    .code_phase         (code_phase),
    .carrier_phase      (carrier_phase),
    .lfsr               (lfsr),
    .chip               (chip),
    .symbol             (symbol),
    .nav                (nav),
    .chip_a             (chip_a),
    .chip_b             (chip_b),
    .nav_word           (nav_word),
    .start_chip         (start_chip),
    .start_lfsr         (start_lfsr),
    .start_symbol       (start_symbol),
    .start_nav          (start_nav),
    .reload_state       (reload_state),
    .memory_chip_b      (memory_chip_b),
    .memory_chip_c      (memory_chip_c),
    .next_code_phase    (next_code_phase),
    .next_carrier_phase (next_carrier_phase),
    .next_lfsr          (next_lfsr),
    .next_chip          (next_chip),
    .next_symbol        (next_symbol),
    .next_nav           (next_nav),
    .next_chip_a        (next_chip_a),
    .next_chip_b        (next_chip_b)
  );

  // EXPECTED OUTPUTS
  logic [47:0]      expected_code_phase;
  logic [31:0]      expected_carrier_phase;
  logic [3:0][13:0] expected_lfsr;
  logic [13:0]      expected_chip;
  logic [13:0]      expected_symbol;
  logic [31:0]      expected_nav;
  logic             expected_chip_a;
  logic             expected_chip_b;

  logic [639:0] vectors [MAX_VECTORS];
  string        path;
  int           count;
  int           errors;
  int           wraps;
  int           nav_reloads;
  int           first_restarts;
  int           second_restarts;

  // The phases written back in the first restart turn are undefined.
  function automatic logic outputs_match();
    return (restart_first
            || (next_code_phase === expected_code_phase && next_carrier_phase === expected_carrier_phase))
           && next_lfsr === expected_lfsr && next_chip === expected_chip
           && next_symbol === expected_symbol && next_nav === expected_nav
           && next_chip_a === expected_chip_a && next_chip_b === expected_chip_b;
  endfunction

  task automatic report(input int index);
    errors++;
    if (errors > REPORT_LIMIT)
      return;
    $display("ERROR: turn %0d: type %0d restart %0b%0b carry %0b chip %0d symbol %h nav %h lfsr %h",
             index, signal_type, restart_first, restart_second, carry, chip, symbol, nav, lfsr);
    $display("  got      phase %h carrier %h lfsr %h chip %0d symbol %h nav %h chips %b%b",
             next_code_phase, next_carrier_phase, next_lfsr, next_chip, next_symbol, next_nav,
             next_chip_a, next_chip_b);
    $display("  expected phase %h carrier %h lfsr %h chip %0d symbol %h nav %h chips %b%b",
             expected_code_phase, expected_carrier_phase, expected_lfsr, expected_chip,
             expected_symbol, expected_nav, expected_chip_a, expected_chip_b);
  endtask

  initial begin
    errors = 0;
    wraps = 0;
    nav_reloads = 0;
    first_restarts = 0;
    second_restarts = 0;
    if (!$value$plusargs("vectors=%s", path))
      path = "tests/cases/unit_code_generator.vec";
    for (int index = 0; index < MAX_VECTORS; index++)
      vectors[index] = '0;
    $readmemh(path, vectors);

    count = 0;
    while (count < MAX_VECTORS && vectors[count][VALID_BIT] === 1'b1) begin
      {signal_type, restart_first, restart_second, carry, code_phase, carrier_phase, lfsr, chip,
       symbol, nav, chip_a, chip_b, nav_word, start_chip, start_lfsr, start_symbol, start_nav,
       reload_state, memory_chip_b, memory_chip_c,
       expected_code_phase, expected_carrier_phase, expected_lfsr, expected_chip, expected_symbol,
       expected_nav, expected_chip_a, expected_chip_b} = vectors[count][608:0];
      #1;
      if (!outputs_match())
        report(count);
      first_restarts += restart_first;
      second_restarts += restart_second;
      if (!restart_first && !restart_second && carry && expected_chip == 14'd0)
        wraps++;
      if (!restart_first && !restart_second && carry && expected_chip == 14'd0
          && symbol[13:9] == 5'd31 && expected_symbol[13:9] == 5'd0)
        nav_reloads++;
      count++;
    end

    $display("%0d turns from %s: %0d first and %0d second restart turns, %0d wraps, %0d navigation reloads, %0d mismatches",
             count, path, first_restarts, second_restarts, wraps, nav_reloads, errors);
    if (count == 0) begin
      $display("ERROR: no vectors in %s", path);
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "code generator unit test failed");
    end
  end

endmodule
