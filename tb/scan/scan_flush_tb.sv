// Scan shift flush of every chain of a netlist, with the chain lengths from its trace.
`timescale 1ns / 1ps
module scan_flush_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam real PERIOD_NS = 10.0;

  logic              clk;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Every other input is left open, because a shift depends on the clock, scan_en and scan_in alone.
  `SCAN_TOP dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  // CHAIN TABLE
  // One line a chain: scan_in bit, scan_out bit, flops, 1 if the chain inverts.
  int out_bit [CHAINS];
  int length [CHAINS];
  bit inverts [CHAINS];
  int longest;

  initial begin
    string path;
    int    file;
    int    in_bit;
    int    out_index;
    int    flops;
    int    inverted;
    int    found;
    found = 0;
    longest = 0;
    foreach (length[chain])
      length[chain] = -1;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "SCAN FLUSH FAIL: no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "SCAN FLUSH FAIL: cannot open %s", path);
    while ($fscanf(file, "%d %d %d %d", in_bit, out_index, flops, inverted) == 4) begin
      if (in_bit < 0 || in_bit >= CHAINS || out_index < 0 || out_index >= CHAINS || flops < 1)
        $fatal(1, "SCAN FLUSH FAIL: bad line for chain %0d in %s", in_bit, path);
      out_bit[in_bit] = out_index;
      length[in_bit] = flops;
      inverts[in_bit] = inverted != 0;
      longest = flops > longest ? flops : longest;
      found++;
    end
    $fclose(file);
    if (found != CHAINS)
      $fatal(1, "SCAN FLUSH FAIL: %0d chains in %s, %0d expected", found, path, CHAINS);
  end

  // FLUSH
  // Each chain is loaded with its own pseudo-random pattern, twice its length. The first half fills the chain and
  // the second half pushes it out, so every bit that leaves has passed every flop of the chain.
  bit pattern [CHAINS][$];
  int errors;
  int compared;

  function automatic bit next_bit(inout logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state[0];
  endfunction

  initial begin
    logic [31:0] state [CHAINS];
    bit          expected;
    errors = 0;
    compared = 0;
    scan_en = 1'b1;
    scan_in = '0;
    foreach (state[chain])
      state[chain] = 32'h9e3779b9 + 32'h01000193 * chain;
    #1;
    for (int shift = 0; shift <= 2 * longest; shift++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift >= length[chain] && shift < 2 * length[chain]) begin
          expected = pattern[chain][shift - length[chain]] ^ inverts[chain];
          compared++;
          if (scan_out[out_bit[chain]] !== expected) begin
            errors++;
            if (errors <= 10)
              $display("ERROR: chain %0d, shift %0d: scan_out[%0d] is %b, %b expected", chain, shift,
                       out_bit[chain], scan_out[out_bit[chain]], expected);
          end
        end
        pattern[chain].push_back(next_bit(state[chain]));
        scan_in[chain] = pattern[chain][shift];
      end
    end
    if (errors == 0 && compared > 0)
      $display("SCAN FLUSH PASS: %0d chains, %0d bits compared, longest chain %0d flops", CHAINS, compared, longest);
    else
      $fatal(1, "SCAN FLUSH FAIL: %0d of %0d bits wrong", errors, compared);
    $finish;
  end

endmodule
