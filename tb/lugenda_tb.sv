// Self-checking top-level testbench of lugenda_cst, driven by the generated command lists.
`timescale 1ns / 1ps

// Each product's design file names its folder of command lists by LUGENDA_CASES, e3 for
// release 1.0 and e2 for the 128-channel derivative.
`define LUGENDA_TEXT(name) `"name`"

module lugenda_tb;

  // COMMAND CODES
  localparam int OP_END = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int OP_STROBE = 3;
  localparam int OP_WAIT_SAMPLES = 4;
  localparam int OP_WAIT_CYCLES = 5;
  localparam int OP_CORE_RESET = 6;
  localparam int OP_CTRL_RESET = 7;
  localparam int OP_MARK = 8;
  localparam int OP_PAIR = 9;
  localparam int OP_RESPOND = 10;
  localparam int OP_CONFIG = 11;
  localparam int OP_VARIABLE = 12;
  localparam int OP_TWIN = 13;
  localparam int OP_CHECK = 14;
  localparam int OP_EDGE = 15;
  localparam int OP_POLL = 16;
  localparam int OP_PROBE = 17;

  localparam int WAIT_MORE = 0;
  localparam int WAIT_SEGMENT = 1;
  localparam int MARK_WINDOW_START = 1;

  localparam int RESPONSE_ANY = 3;
  localparam int FLAG_HOLD = 4;
  localparam int FLAG_TIMED = 8;
  localparam int FLAG_DETACH = 16;
  localparam int FLAG_CORE_RESET = 32;
  localparam int FLAG_CTRL_RESET = 64;
  localparam int FLAG_RESOLVE = 256;
  localparam int FLAG_CAPTURE = 512;
  localparam int FLAG_FROM_RELEASE = 1024;
  localparam int FLAG_WINDOW = 2048;
  localparam int FLAG_DEPENDS = 4096;
  localparam int FLAG_MAY_BE_CUT = 8192;
  localparam int FLAG_UNTIL_CHANGE = 16384;

  localparam int EDGE_CORE_ASSERT = 1;
  localparam int EDGE_CORE_RELEASE = 2;
  localparam int EDGE_CTRL_ASSERT = 3;
  localparam int EDGE_CTRL_RELEASE = 4;
  localparam int ACCESS_WRITE = 1;
  localparam int ACCESS_READ = 2;
  localparam int EDGE_LEAD = 12;
  localparam int VALUE_EITHER = 2;
  localparam int STROBE_GRID = 0;
  localparam int STROBE_SEGMENT = 1;
  localparam int STROBE_NOW = 2;
  localparam int STROBE_START = 4;
  localparam int STROBE_START_AFTER_RELEASE = 5;
  localparam int STROBE_AFTER_RELEASE = 6;
  localparam int STROBE_MAYBE = 1;
  localparam int STROBE_UNLESS_TAKEN = 2;
  localparam int STROBE_ORIGIN = 4;
  localparam int STROBE_QUIET = 8;
  localparam int NO_KIND = 'hFFFF;
  localparam int TWIN_RECORD = 1;
  localparam int TWIN_COMPARE = 2;
  localparam int CHECK_SPLIT = 1;
  localparam int CHECK_TAKEN = 2;
  localparam int CHECK_WINDOW = 4;
  localparam int CHECK_PROBES = 5;
  localparam int COMMAND_WORDS = 6;

  localparam int MAX_COMMAND_WORDS = 1 << 17;
  localparam int MAX_KIND_WORDS = 1 << 12;
  localparam int MAX_VECTORS = 1 << 18;
  localparam int MAX_SAMPLES = 1 << 16;
  localparam int MAX_SEGMENTS = 256;
  localparam int MAX_EVENTS = 1024;
  localparam int MAX_TWIN = 1 << 17;
  localparam int MAX_CAPTURES = 256;
  localparam int WINDOW_SPAN = 128;

  // Slot writes after an arming write, by their accept cycle from the strobe: refused while the
  // swap is surely pending, performed once it has surely cleared (at most 40 cycles after the
  // strobe, and the decision a control cycle after the accept), either between.
  localparam int WINDOW_REFUSED_LAST = 24;
  localparam int WINDOW_PERFORMED_FIRST = 48;
  localparam int RESET_SETTLE = 16;
  localparam int BUS_LIMIT = 64;

  // CLOCK AND CONTROL PHASE
  real     period_ns;
  real     quarter_ns;
  logic    clk;
  int      cycle;
  logic    control_cycle;
  logic    phase_error;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.888;
    phase_error = $test$plusargs("phase_error");
    quarter_ns = period_ns / 4.0;
    clk = 1'b0;
    #(2.0 * quarter_ns);
    forever begin
      clk = 1'b1;
      #(2.0 * quarter_ns);
      clk = 1'b0;
      #(2.0 * quarter_ns);
    end
  end

  initial cycle = -1;

  always @(posedge clk)
    cycle <= cycle + 1;

  // DUT PORTS
  logic        rst_n;
  logic        s_axi_aresetn;
  logic        ctrl_clk_en;
  logic        epoch_strobe;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [19:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [19:0] s_axi_araddr;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [1:0]  s_axi_rresp;
  logic [31:0] s_axi_rdata;
  logic [31:0] sample_data;
  logic        sample_valid;
  logic        scan_en;
  logic [31:0] scan_in;
  logic [31:0] scan_out;

  lugenda_cst dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axi_aresetn (s_axi_aresetn),
    .ctrl_clk_en   (ctrl_clk_en),
    .epoch_strobe  (epoch_strobe),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rdata   (s_axi_rdata),
    .sample_data   (sample_data),
    .sample_valid  (sample_valid),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // PORT MONITOR
  logic axi_monitor_enable;
  int   axi_errors;

  lugenda_axi_monitor u_axi_monitor (
    .clk           (clk),
    .enable        (axi_monitor_enable),
    .control_cycle (control_cycle),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_awready (s_axi_awready),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arready (s_axi_arready),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rdata   (s_axi_rdata),
    .errors        (axi_errors)
  );

  // TEST DATA
  localparam string CASES = {"tests/cases/", `LUGENDA_TEXT(`LUGENDA_CASES), "/"};
  string       test_list;
  string       test_name;
  logic [31:0] command_memory [MAX_COMMAND_WORDS];
  logic [31:0] kind_memory [MAX_KIND_WORDS];
  logic [63:0] vector_memory [MAX_VECTORS];

  // RUN STATE
  int          errors;
  int          watchdog_deadline;
  int          minimum_compared;
  logic        saturation_required;
  int          tail_samples;

  int          sample_count;
  int          sample_cycle [MAX_SAMPLES];
  logic [31:0] sample_word [MAX_SAMPLES];
  int          last_valid_cycle;
  int          last_valid_index;
  logic [31:0] previous_sample_data;
  logic        stream_checked;

  int          core_assert_cycle;
  int          core_release_cycle;
  logic        engines_idle;
  int          start_sample_cycle;
  int          start_strobe_cycle;
  logic        awaiting_first_sample;

  int          segment_count;
  int          segment_first [MAX_SEGMENTS];
  int          segment_kind [MAX_SEGMENTS];
  logic        segment_open [MAX_SEGMENTS];
  int          maybe_segment;
  logic        maybe_taken;

  int          gain_count;
  int          gain_maybe [MAX_EVENTS];
  int          gain_sure [MAX_EVENTS];
  int          gain_value [MAX_EVENTS];

  int          variable_count;
  int          variable_id [MAX_EVENTS];
  int          variable_value [MAX_EVENTS];
  int          variable_cycle [MAX_EVENTS];

  int          strobe_cycle [4];
  int          last_strobe;

  int          window_first;
  int          window_last;

  int          twin_mode;
  int          twin_cycles;
  int          twin_origin;
  int          twin_compared;
  int          twin_from;
  int          twin_split;
  int          twin_shift;
  logic [32:0] twin_record [MAX_TWIN];

  byte         window_outcome [2 * WINDOW_SPAN];
  byte         probe_outcome [2][2 * WINDOW_SPAN];
  logic        capture_taken [MAX_CAPTURES];
  logic [1:0]  capture_response [MAX_CAPTURES];
  logic [31:0] capture_data [MAX_CAPTURES];
  logic        capture_answered [MAX_CAPTURES];
  int          capture_accept [MAX_CAPTURES];
  logic [19:0] capture_address [MAX_CAPTURES];

  task automatic fail(input string text);
    errors++;
    if (errors <= 40)
      $display("ERROR: %0t ps cycle %0d: %s", $time, cycle, text);
  endtask

  // INPUTS DRIVEN AT THE FALLING EDGE
  always @(negedge clk) begin
    control_cycle <= (cycle % 2) == 1;
    ctrl_clk_en <= phase_error ? (cycle % 2) == 0 : (cycle % 2) == 1;
    epoch_strobe <= cycle == strobe_cycle[0] || cycle == strobe_cycle[1]
                    || cycle == strobe_cycle[2] || cycle == strobe_cycle[3];
  end

  // SAMPLE RECORDER
  always @(negedge clk) begin
    if (rst_n === 1'b0 && cycle - core_assert_cycle >= RESET_SETTLE) begin
      stream_checked = 1'b1;
      if (sample_valid !== 1'b0)
        fail("sample_valid high while the core domain is in reset");
      if (sample_data !== 32'h0)
        fail($sformatf("sample_data %h in core reset", sample_data));
    end

    // The engines stay idle after a core reset until the first swap, whose sample comes
    // exactly 32 cycles after its strobe. A reset driven at this falling edge, which may run
    // before or after this block, has not yet reached the sample seen here.
    if (stream_checked && sample_valid === 1'b1 && (rst_n === 1'b1 || cycle - core_assert_cycle >= RESET_SETTLE)) begin
      if (engines_idle && cycle != core_assert_cycle)
        fail("sample_valid high while the engines are idle");
      else if (awaiting_first_sample && cycle < start_sample_cycle)
        fail($sformatf("first sample %0d cycles after the starting strobe", cycle - start_sample_cycle + 32));
    end
    if (stream_checked && awaiting_first_sample && cycle == start_sample_cycle && sample_valid !== 1'b1)
      fail("no sample 32 cycles after the starting strobe");

    if (stream_checked && sample_valid !== 1'b1 && sample_valid !== 1'b0)
      fail("sample_valid unknown");

    if (stream_checked && sample_valid === 1'b1) begin
      if (!awaiting_first_sample && last_valid_cycle >= 0 && cycle - last_valid_cycle != 8)
        fail($sformatf("sample %0d comes %0d cycles after the previous one", sample_count,
                       cycle - last_valid_cycle));
      if (awaiting_first_sample) begin
        awaiting_first_sample = 1'b0;
        if (segment_count > 0 && segment_first[segment_count - 1] < 0)
          segment_first[segment_count - 1] = sample_count;
      end
      if (sample_count < MAX_SAMPLES) begin
        sample_cycle[sample_count] = cycle;
        sample_word[sample_count] = sample_data;
      end
      last_valid_cycle = cycle;
      last_valid_index = sample_count;
      sample_count++;
    end else if (stream_checked && rst_n === 1'b1 && sample_data !== previous_sample_data) begin
      fail("sample_data changed without sample_valid");
    end
    previous_sample_data = sample_data;

    if (twin_mode != 0 && twin_origin >= 0 && cycle >= twin_origin)
      twin_step(cycle - twin_origin);
  end

  // TWIN STREAMS
  // The stream from one starting strobe is recorded, and the stream from a later one must
  // repeat it in every cycle, as a second subsystem on the same strobe would give it. Before
  // the split point the later stream may be compared with the record shifted, as that of a
  // subsystem that started some epochs late.
  task automatic twin_step(input int offset);
    int source;
    if (twin_mode == TWIN_RECORD && offset < MAX_TWIN) begin
      twin_record[offset] = {sample_valid, sample_data};
    end else if (twin_mode == TWIN_COMPARE && offset >= twin_from && offset < twin_cycles) begin
      source = offset < twin_split ? offset - twin_shift : offset;
      twin_compared++;
      if ({sample_valid, sample_data} !== twin_record[source])
        fail($sformatf("%0d cycles after the origin strobe: sample_valid %b sample_data %h, the recorded stream had %b %h %0d cycles after it",
                       offset, sample_valid, sample_data, twin_record[source][32], twin_record[source][31:0], source));
    end
  endtask

  // WATCHDOG
  always @(negedge clk) begin
    if (watchdog_deadline > 0 && cycle >= watchdog_deadline) begin
      $display("ERROR: watchdog at cycle %0d, command list %s not finished", cycle, test_name);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // CONTROL CYCLE STEPS
  // The master acts at the falling edge in the second core cycle of a control cycle. It sees
  // the slave's outputs for the coming control edge and drives what that edge samples, so a
  // slave output that followed an input combinationally would change in a cycle without a
  // control edge, where the port monitor catches it.
  task automatic control_step();
    @(negedge clk);
    while ((cycle % 2) != 1)
      @(negedge clk);
  endtask

  // EVENT LOGS
  task automatic add_segment(input int first, input int kind, input logic open);
    if (segment_count >= MAX_SEGMENTS) begin
      fail("too many segments");
      return;
    end
    segment_first[segment_count] = first;
    segment_kind[segment_count] = kind;
    segment_open[segment_count] = open;
    segment_count++;
  endtask

  task automatic add_gain(input int maybe, input int sure, input int value);
    gain_maybe[gain_count] = maybe;
    gain_sure[gain_count] = sure;
    gain_value[gain_count] = value;
    gain_count++;
  endtask

  function automatic logic response_matches(input logic [1:0] response, input int expected);
    if (expected == RESPONSE_ANY)
      return response === 2'd0 || response === 2'd2;
    return response === expected[1:0];
  endfunction

  // TILE RESPONSE TIME
  // The two tiles of a column sit behind the same stages of the control bus, so they answer a
  // write that they perform at once (a slot register or a staging part) in the same number of
  // cycles, every time. A tile whose control clock runs one core cycle off the chip's answers
  // a control cycle early, which timing analysis cannot see.
  int tile_latency [8];

  task automatic check_tile_latency(input logic [19:0] address, input int latency);
    int tile;
    int partner;
    if (!address[19] || (address[13] && address[3:2] == 2'd3))
      return;
    tile = int'(address[18:16]);
    partner = tile ^ 4;
    if (tile_latency[tile] < 0)
      tile_latency[tile] = latency;
    if (latency != tile_latency[tile] || (tile_latency[partner] >= 0 && latency != tile_latency[partner]))
      fail($sformatf("write %h answered in %0d cycles, tile %0d before in %0d and tile %0d in %0d", address,
                     latency, tile, tile_latency[tile], partner, tile_latency[partner]));
  endtask

  // AXI4-LITE MASTER
  // A timed access starts at the first control step at or after its cycle, counted from the
  // last strobe or from the last release of rst_n. One timed from the release must not start
  // late, because two passes compare what they read at the same cycles.
  task automatic wait_timed(input int flags, input int offset);
    int target;
    target = ((flags & FLAG_FROM_RELEASE) ? core_release_cycle : last_strobe) + offset;
    if ((flags & FLAG_FROM_RELEASE) && cycle > target)
      fail($sformatf("access timed for cycle %0d starts %0d cycles late", target, cycle - target));
    while (cycle < target)
      @(negedge clk);
  endtask

  task automatic capture(input int flags, input logic [1:0] response, input logic [31:0] data);
    int index;
    index = (flags >> 24) & (MAX_CAPTURES - 1);
    capture_taken[index] = 1'b1;
    capture_answered[index] = 1'b1;
    capture_response[index] = response;
    capture_data[index] = data;
  endtask

  function automatic int window_response(input int offset, input logic [1:0] response);
    if (offset > -WINDOW_SPAN && offset < WINDOW_SPAN)
      window_outcome[offset + WINDOW_SPAN] = response === 2'd0 ? "O" : response === 2'd2 ? "S" : "X";
    if (offset <= WINDOW_REFUSED_LAST)
      return 2;
    if (offset >= WINDOW_PERFORMED_FIRST)
      return 0;
    return RESPONSE_ANY;
  endfunction

  task automatic axi_write(input logic [19:0] address, input logic [31:0] data, input int flags,
                           input int offset, input int variable);
    int start;
    int accept;
    int answer;
    int steps;
    logic [1:0] response;
    if (flags & FLAG_TIMED)
      wait_timed(flags, offset);
    control_step();
    start = cycle;
    s_axi_awaddr <= address;
    s_axi_wdata <= data;
    s_axi_awvalid <= 1'b1;
    s_axi_wvalid <= 1'b1;
    s_axi_bready <= (flags & FLAG_HOLD) == 0;
    if (flags & FLAG_CORE_RESET)
      assert_core_reset();
    steps = 1;
    while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1)) begin
      control_step();
      if (++steps > BUS_LIMIT) begin
        fail($sformatf("write %h not accepted", address));
        return;
      end
    end
    accept = cycle;
    if (flags & FLAG_CTRL_RESET) begin
      assert_ctrl_reset();
      return;
    end
    control_step();
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    if (flags & FLAG_DETACH)
      return;
    while (s_axi_bvalid !== 1'b1) begin
      control_step();
      if (++steps > BUS_LIMIT) begin
        fail($sformatf("write %h not answered within %0d control cycles", address, BUS_LIMIT));
        return;
      end
    end
    answer = cycle - 1;
    response = s_axi_bresp;
    if (flags & FLAG_CAPTURE)
      capture(flags, response, data);
    if (flags & FLAG_WINDOW)
      flags = (flags & ~3) | window_response(accept - last_strobe, response);
    else if (address == 20'h0000C && data[0] && accept - last_strobe > -WINDOW_SPAN && accept - last_strobe < 0)
      window_outcome[accept - last_strobe + WINDOW_SPAN] = "A";
    if (!response_matches(response, flags & 3))
      fail($sformatf("write %h data %h: bresp %0d, expected %0d", address, data, response, flags & 3));
    if (response === 2'd0)
      check_tile_latency(address, answer - accept);
    if (response === 2'd0 && (address & 20'hFFFFC) == 20'h00010)
      add_gain(accept + 1, answer + 8, data[15:0]);
    if (response === 2'd0 && variable[31]) begin
      variable_id[variable_count] = variable[7:0];
      variable_value[variable_count] = variable[8];
      variable_cycle[variable_count] = accept;
      variable_count++;
    end
    if ($test$plusargs("trace"))
      $display("write %h %h resp %0d start %0d accept %0d answer %0d", address, data, response,
               start, accept, answer);
  endtask

  task automatic axi_read(input logic [19:0] address, input logic [31:0] expected, input int flags,
                          input logic [31:0] mask, input int offset);
    int steps;
    int start;
    logic [1:0] response;
    logic [31:0] data;
    if ((flags & FLAG_TIMED) && !(flags & FLAG_DEPENDS))
      wait_timed(flags, offset);
    control_step();
    start = cycle;
    s_axi_araddr <= address;
    s_axi_arvalid <= 1'b1;
    s_axi_rready <= (flags & FLAG_HOLD) == 0;
    steps = 1;
    while (s_axi_arready !== 1'b1) begin
      control_step();
      if (++steps > BUS_LIMIT) begin
        fail($sformatf("read %h not accepted", address));
        return;
      end
    end
    if (flags & FLAG_CTRL_RESET) begin
      assert_ctrl_reset();
      return;
    end
    control_step();
    s_axi_arvalid <= 1'b0;
    if (flags & FLAG_DETACH)
      return;
    while (s_axi_rvalid !== 1'b1) begin
      control_step();
      if (++steps > BUS_LIMIT) begin
        fail($sformatf("read %h not answered within %0d control cycles", address, BUS_LIMIT));
        return;
      end
    end
    response = s_axi_rresp;
    data = s_axi_rdata;
    if (flags & FLAG_CAPTURE)
      capture(flags, response, data);
    if (!response_matches(response, flags & 3))
      fail($sformatf("read %h: rresp %0d, expected %0d", address, response, flags & 3));
    if (flags & FLAG_RESOLVE) begin
      resolve_maybe(data, expected);
    end else if (flags & FLAG_DEPENDS) begin
      resolve_effect(offset, data, expected, mask);
    end else if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("read %h: data %h, expected %h mask %h", address, data, expected, mask));
    end
    if ($test$plusargs("trace"))
      $display("read %h %h resp %0d start %0d answer %0d", address, data, response, start, cycle);
  endtask

  // A swap whose strobe met the arming write is taken or not; the SWAP read tells which.
  task automatic resolve_maybe(input logic [31:0] data, input logic [31:0] expected);
    if (maybe_segment < 0) begin
      fail("SWAP read resolves no strobe");
      return;
    end
    if (data[0] === 1'b0) begin
      if (data[1] !== expected[1] || data[2] !== 1'b0)
        fail($sformatf("SWAP %h after a taken swap, expected page %0d and no arm", data, expected[1]));
      segment_open[maybe_segment] = 1'b1;
      maybe_taken = 1'b1;
      $display("strobe during the arming write: taken");
    end else begin
      if (data[1] === expected[1] || data[2] !== 1'b1)
        fail($sformatf("SWAP %h: pending, but the page changed or the arm is gone", data));
      if (maybe_segment == segment_count - 1)
        segment_count--;
      else
        fail("a strobe that was not taken is followed by another segment");
      maybe_taken = 1'b0;
      $display("strobe during the arming write: not taken");
    end
    maybe_segment = -1;
  endtask

  // A register read after an access at a reset edge shows whether that access was performed: it
  // must agree with the access's response, and decides an access that got none.
  task automatic resolve_effect(input int index, input logic [31:0] data, input logic [31:0] performed,
                                input logic [31:0] untouched);
    logic took;
    if (!capture_taken[index]) begin
      fail($sformatf("read after access %0d, which was never made", index));
      return;
    end
    if (data !== performed && data !== untouched) begin
      fail($sformatf("read after access %0d: %h, neither the written %h nor the earlier %h", index, data,
                     performed, untouched));
      return;
    end
    took = data === performed;
    if (capture_answered[index] && took != (capture_response[index] === 2'd0))
      fail($sformatf("access %0d answered %0d, but the register shows it %0s", index, capture_response[index],
                     took ? "performed" : "not performed"));
    if (!capture_answered[index]) begin
      if (took)
        $display("edge access %0d, cut off before its response: performed", index);
      else
        $display("edge access %0d, cut off before its response: not performed", index);
      if (took && (capture_address[index] & 20'hFFFFC) == 20'h00010)
        add_gain(capture_accept[index] + 1, cycle, performed[15:0]);
    end
  endtask

  // ACCESSES AT RESET EDGES
  // The reset edge is placed at a fixed offset from the accept cycle of one access (from the
  // cycle that raises valid at a control reset's release, where the slave takes it later).
  task automatic edge_reset(input int reset_edge);
    case (reset_edge)
      EDGE_CORE_ASSERT:
        assert_core_reset();
      EDGE_CORE_RELEASE: begin
        rst_n <= 1'b1;
        core_release_cycle = cycle;
        gain_sure[gain_count - 1] = cycle;
        last_valid_cycle = -1;
      end
      EDGE_CTRL_ASSERT:
        assert_ctrl_reset();
      default:
        s_axi_aresetn <= 1'b1;
    endcase
  endtask

  task automatic edge_access(input logic [31:0] field, input logic [19:0] address, input logic [31:0] data,
                             input int flags, input int variable);
    int reset_edge;
    int access;
    int offset;
    int start;
    int edge_cycle;
    int accept;
    int answer;
    int steps;
    int index;
    logic answered;
    logic [1:0] response;
    logic [31:0] read_data;
    string outcome;
    string edge_name;
    string access_name;
    reset_edge = field[3:0];
    access = field[7:4];
    offset = $signed(field[31:16]);
    index = (flags >> 24) & (MAX_CAPTURES - 1);
    control_step();
    start = cycle + 2 * EDGE_LEAD;
    edge_cycle = reset_edge == EDGE_CTRL_RELEASE ? start - offset : start + 2 - offset;
    accept = -1;
    answered = 1'b0;
    response = 2'd3;
    read_data = '0;
    fork
      begin
        while (cycle < edge_cycle)
          @(negedge clk);
        edge_reset(reset_edge);
      end
      begin
        while (cycle < start)
          @(negedge clk);
        if (access == ACCESS_WRITE) begin
          s_axi_awaddr <= address;
          s_axi_wdata <= data;
          s_axi_awvalid <= 1'b1;
          s_axi_wvalid <= 1'b1;
          s_axi_bready <= 1'b1;
        end else begin
          s_axi_araddr <= address;
          s_axi_arvalid <= 1'b1;
          s_axi_rready <= 1'b1;
        end
        steps = 0;
        while (accept < 0 && steps <= BUS_LIMIT) begin
          control_step();
          steps++;
          if (access == ACCESS_WRITE ? (s_axi_awready === 1'b1 && s_axi_wready === 1'b1) : s_axi_arready === 1'b1)
            accept = cycle;
        end
        control_step();
        s_axi_awvalid <= 1'b0;
        s_axi_wvalid <= 1'b0;
        s_axi_arvalid <= 1'b0;
        while (accept >= 0 && !answered && steps <= BUS_LIMIT && s_axi_aresetn === 1'b1) begin
          if (access == ACCESS_WRITE ? s_axi_bvalid === 1'b1 : s_axi_rvalid === 1'b1) begin
            answered = 1'b1;
            answer = cycle - 1;
            response = access == ACCESS_WRITE ? s_axi_bresp : s_axi_rresp;
            read_data = s_axi_rdata;
          end else begin
            control_step();
            steps++;
          end
        end
      end
    join

    if (accept < 0) begin
      fail($sformatf("edge access %0d to %h never accepted", index, address));
      return;
    end
    capture_taken[index] = 1'b1;
    capture_answered[index] = answered;
    capture_response[index] = response;
    capture_data[index] = read_data;
    capture_accept[index] = accept;
    capture_address[index] = address;
    if (!answered)
      outcome = "no response";
    else if (response === 2'd0)
      outcome = "OKAY";
    else if (response === 2'd2)
      outcome = "SLVERR";
    else
      outcome = "unknown";
    if (access == ACCESS_READ && answered)
      outcome = {outcome, $sformatf(" %h", read_data)};
    case (reset_edge)
      EDGE_CORE_ASSERT: edge_name = "rst_n falling";
      EDGE_CORE_RELEASE: edge_name = "rst_n rising";
      EDGE_CTRL_ASSERT: edge_name = "s_axi_aresetn falling";
      default: edge_name = "s_axi_aresetn rising";
    endcase
    if (access == ACCESS_WRITE)
      access_name = "write";
    else
      access_name = "read";
    $display("edge access %0d: %s of %h accepted %0d cycles after %s, valid raised %0d after it: %s", index,
             access_name, address, accept - edge_cycle, edge_name, start - edge_cycle, outcome);

    // outcomes that the interface page allows
    if (!answered && !(flags & FLAG_MAY_BE_CUT))
      fail($sformatf("edge access %0d got no response", index));
    if (answered && !response_matches(response, flags & 3))
      fail($sformatf("edge access %0d answered %0d, expected %0d", index, response, flags & 3));
    if (access == ACCESS_READ && answered && response === 2'd0 && read_data !== data)
      fail($sformatf("edge access %0d read %h with OKAY, the register holds %h", index, read_data, data));
    if (access == ACCESS_READ && answered && response === 2'd2 && read_data !== '0)
      fail($sformatf("edge access %0d read %h with SLVERR", index, read_data));
    if (access == ACCESS_WRITE && variable[31]) begin
      variable_id[variable_count] = variable[7:0];
      variable_value[variable_count] = !answered ? VALUE_EITHER : response === 2'd0 ? variable[8] : !variable[8];
      variable_cycle[variable_count] = accept;
      variable_count++;
    end
    if (access == ACCESS_WRITE && answered && response === 2'd0 && (address & 20'hFFFFC) == 20'h00010)
      add_gain(accept + 1, answer + 8, data[15:0]);
  endtask

  // POLLS AND PROBES
  // A top register read is answered at the control edge after its accept, with the register's
  // value in the core cycle before that edge, two cycles before the falling edge at which the
  // master sees rvalid.
  task automatic read_once(input logic [19:0] address, output logic [1:0] response, output logic [31:0] data,
                           output int sampled);
    int steps;
    control_step();
    s_axi_araddr <= address;
    s_axi_arvalid <= 1'b1;
    s_axi_rready <= 1'b1;
    steps = 1;
    response = 2'd3;
    data = '0;
    sampled = -1;
    while (s_axi_arready !== 1'b1) begin
      control_step();
      if (++steps > BUS_LIMIT) begin
        fail($sformatf("read %h not accepted", address));
        return;
      end
    end
    control_step();
    s_axi_arvalid <= 1'b0;
    while (s_axi_rvalid !== 1'b1) begin
      control_step();
      if (++steps > BUS_LIMIT) begin
        fail($sformatf("read %h not answered within %0d control cycles", address, BUS_LIMIT));
        return;
      end
    end
    response = s_axi_rresp;
    data = s_axi_rdata;
    sampled = cycle - 2;
  endtask

  // Reads a register until the masked value equals the one given, or differs from the first read.
  task automatic axi_poll(input logic [19:0] address, input logic [31:0] expected, input int flags,
                          input logic [31:0] mask, input int limit);
    logic [1:0] response;
    logic [31:0] data;
    logic [31:0] first;
    int sampled;
    int reads;
    logic done;
    done = 1'b0;
    for (reads = 1; reads <= limit && !done; reads++) begin
      read_once(address, response, data, sampled);
      if (response !== 2'd0) begin
        fail($sformatf("poll of %h: rresp %0d", address, response));
        return;
      end
      if (reads == 1)
        first = data;
      if (flags & FLAG_UNTIL_CHANGE)
        done = (data & mask) !== (first & mask);
      else
        done = (data & mask) === (expected & mask);
    end
    if (!done) begin
      fail($sformatf("poll of %h: %h after %0d reads", address, data, limit));
      return;
    end
    if (flags & FLAG_CAPTURE)
      capture(flags, response, data);
    $display("poll of %h: %h after %0d reads, sampled %0d cycles after the last strobe", address, data,
             reads - 1, sampled - last_strobe);
  endtask

  // A read timed from the last strobe whose value changes at a given cycle offset from it, or
  // anywhere from a first offset to that one.
  task automatic axi_probe(input logic [19:0] address, input logic [31:0] old_value, input logic [31:0] new_value,
                           input logic [31:0] mask, input logic [31:0] field);
    logic [1:0] response;
    logic [31:0] data;
    logic changed;
    int sampled;
    int offset;
    int boundary;
    int free_from;
    int target;
    boundary = $signed(field[7:0]);
    free_from = $signed(field[15:8]);
    target = last_strobe + $signed(field[31:16]);
    while (cycle < target)
      @(negedge clk);
    read_once(address, response, data, sampled);
    offset = sampled - last_strobe;
    changed = (data & mask) === (new_value & mask);
    if (response !== 2'd0 || !changed && (data & mask) !== (old_value & mask)
        || offset < free_from && changed || offset >= boundary && !changed) begin
      fail($sformatf("probe of %h sampled %0d cycles after the strobe: %h resp %0d, expected %h before cycle %0d and %h from cycle %0d, mask %h",
                     address, offset, data, response, old_value, free_from, new_value, boundary, mask));
      return;
    end
    if (offset > -WINDOW_SPAN && offset < WINDOW_SPAN)
      probe_outcome[address == 20'h0000C][offset + WINDOW_SPAN] = changed ? "n" : "o";
    if ($test$plusargs("trace"))
      $display("probe %h sampled %0d cycles after the strobe: %h", address, offset, data);
  endtask

  // Every control cycle from first to last after a strobe was sampled by some probe of the
  // register, and no probe saw the old value after one saw the new. The map shows the old (o) and
  // new (n) value at each sampled offset.
  task automatic probe_check(input logic [19:0] address, input int first, input int last);
    string map;
    int missing;
    int index;
    int first_new;
    int last_old;
    index = address == 20'h0000C;
    map = "";
    missing = 0;
    first_new = WINDOW_SPAN;
    last_old = -WINDOW_SPAN;
    for (int offset = first; offset <= last; offset++) begin
      byte outcome;
      outcome = probe_outcome[index][offset + WINDOW_SPAN];
      map = {map, outcome == 0 ? "." : string'(outcome)};
      if (outcome == "n" && first_new == WINDOW_SPAN)
        first_new = offset;
      if (outcome == "o")
        last_old = offset;
    end
    for (int offset = first; offset <= last; offset += 2)
      if (probe_outcome[index][offset + WINDOW_SPAN] == 0 && probe_outcome[index][offset + 1 + WINDOW_SPAN] == 0)
        missing++;
    $display("probes of %h by sampled cycle after the strobe, %0d to %0d: %s (last old %0d, first new %0d)",
             address, first, last, map, last_old, first_new);
    if (missing > 0)
      fail($sformatf("%0d control cycles from %0d to %0d with no probe of %h", missing, first, last, address));
    if (last_old > first_new)
      fail($sformatf("a probe of %h saw the old value %0d cycles after the strobe, after the new one at %0d",
                     address, last_old, first_new));
  endtask

  // A write and a read offered with their own delays, in control cycles.
  task automatic axi_pair(input logic [19:0] write_address, input logic [31:0] write_data,
                          input logic [19:0] read_address, input int field, input logic [31:0] read_expected);
    int aw_edge;
    int w_edge;
    int ar_edge;
    int b_edge;
    int r_edge;
    logic aw_next;
    logic w_next;
    logic ar_next;
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] read_data;
    aw_edge = -1;
    w_edge = -1;
    ar_edge = -1;
    b_edge = -1;
    r_edge = -1;
    for (int step = 0; step < 4 * BUS_LIMIT && (b_edge < 0 || r_edge < 0); step++) begin
      control_step();
      if (step == 0) begin
        s_axi_awaddr <= write_address;
        s_axi_wdata <= write_data;
        s_axi_araddr <= read_address;
        s_axi_bready <= 1'b1;
        s_axi_rready <= 1'b1;
      end
      aw_next = aw_edge < 0 && step >= field[7:0];
      w_next = w_edge < 0 && step >= field[15:8];
      ar_next = ar_edge < 0 && step >= field[23:16];
      s_axi_awvalid <= aw_next;
      s_axi_wvalid <= w_next;
      s_axi_arvalid <= ar_next;
      if (aw_next && s_axi_awready === 1'b1)
        aw_edge = cycle;
      if (w_next && s_axi_wready === 1'b1)
        w_edge = cycle;
      if (ar_next && s_axi_arready === 1'b1)
        ar_edge = cycle;
      if (s_axi_bvalid === 1'b1 && b_edge < 0) begin
        b_edge = cycle;
        write_response = s_axi_bresp;
      end
      if (s_axi_rvalid === 1'b1 && r_edge < 0) begin
        r_edge = cycle;
        read_response = s_axi_rresp;
        read_data = s_axi_rdata;
      end
    end
    control_step();
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    s_axi_arvalid <= 1'b0;
    if (b_edge < 0 || r_edge < 0) begin
      fail("write and read pair not answered");
      return;
    end
    if (aw_edge != w_edge)
      fail($sformatf("pair: awready at %0d and wready at %0d", aw_edge, w_edge));
    if (field[28] && !(aw_edge < ar_edge && b_edge < ar_edge))
      fail($sformatf("pair: write first expected, write accepted %0d answered %0d, read accepted %0d",
                     aw_edge, b_edge, ar_edge));
    if (field[29] && !(ar_edge < aw_edge && r_edge < aw_edge))
      fail($sformatf("pair: read first expected, read accepted %0d answered %0d, write accepted %0d",
                     ar_edge, r_edge, aw_edge));
    if (write_response !== field[25:24])
      fail($sformatf("pair: bresp %0d, expected %0d", write_response, field[25:24]));
    if (read_response !== field[27:26] || read_data !== read_expected)
      fail($sformatf("pair: read %h resp %0d, expected %h resp %0d", read_data, read_response,
                     read_expected, field[27:26]));
    if (write_response === 2'd0 && (write_address & 20'hFFFFC) == 20'h00010)
      add_gain(aw_edge + 1, b_edge - 1 + 8, write_data[15:0]);
  endtask

  task automatic axi_respond();
    control_step();
    if (s_axi_bvalid !== 1'b1 && s_axi_rvalid !== 1'b1)
      fail("no held response to take");
    s_axi_bready <= 1'b1;
    s_axi_rready <= 1'b1;
  endtask

  // EPOCH STROBES
  function automatic int first_sample_after(input int strobe);
    int distance;
    distance = strobe + 32 - last_valid_cycle;
    return last_valid_index + (distance + 7) / 8;
  endfunction

  task automatic schedule_strobe(input int mode, input int parameter_word, input int kind, input int flags);
    int strobe;
    int phase;
    int target;
    int anchor;
    if ((flags & STROBE_UNLESS_TAKEN) && maybe_taken)
      return;
    if (mode <= STROBE_SEGMENT && (engines_idle || awaiting_first_sample || last_valid_cycle < 0)) begin
      fail("strobe on the sample grid before any sample");
      return;
    end
    if ((mode == STROBE_START || mode == STROBE_START_AFTER_RELEASE) && (!engines_idle || kind == NO_KIND)) begin
      fail("starting strobe while the engines run, or with no swap armed");
      return;
    end
    phase = (parameter_word >> 16) & 7;
    case (mode)
      STROBE_GRID: begin
        strobe = cycle + (parameter_word & 'hFFFF);
        strobe += ((last_valid_cycle + phase - strobe) % 8 + 8) % 8;
      end
      STROBE_SEGMENT: begin
        target = segment_first[segment_count - 1] + (parameter_word & 'hFFFF);
        anchor = phase == 0 ? target - 4 : target - 5;
        strobe = last_valid_cycle + 8 * (anchor - last_valid_index) + phase;
        if (strobe < cycle + 2)
          fail($sformatf("strobe for sample %0d is late by %0d cycles", target, cycle + 2 - strobe));
      end
      STROBE_NOW, STROBE_START: strobe = cycle + parameter_word;
      STROBE_START_AFTER_RELEASE, STROBE_AFTER_RELEASE: strobe = core_release_cycle + parameter_word;
      default: strobe = last_strobe + parameter_word;
    endcase
    if (strobe < cycle + 2) begin
      fail("strobe scheduled in the past");
      strobe = cycle + 2;
    end
    begin
      logic placed;
      placed = 1'b0;
      for (int slot = 0; slot < 4 && !placed; slot++) begin
        if (strobe_cycle[slot] < cycle) begin
          strobe_cycle[slot] = strobe;
          placed = 1'b1;
        end
      end
      if (!placed)
        fail("more than four strobes scheduled ahead");
    end
    if (!(flags & STROBE_QUIET))
      last_strobe = strobe;
    if (flags & STROBE_ORIGIN)
      twin_origin = strobe;
    if (mode == STROBE_START || mode == STROBE_START_AFTER_RELEASE) begin
      segment_count--;
      add_segment(-1, kind, 1'b1);
      engines_idle = 1'b0;
      awaiting_first_sample = 1'b1;
      start_sample_cycle = strobe + 32;
      start_strobe_cycle = strobe;
      if (twin_origin < 0)
        twin_origin = strobe;
    end else if (kind != NO_KIND) begin
      if (mode == STROBE_AFTER_RELEASE && ((strobe - start_strobe_cycle) % 8) != 0)
        fail($sformatf("strobe for a swap %0d cycles after the starting strobe, off the rotation grid",
                       strobe - start_strobe_cycle));
      add_segment(first_sample_after(strobe), kind, (flags & STROBE_MAYBE) == 0);
      if (flags & STROBE_MAYBE)
        maybe_segment = segment_count - 1;
    end
    if ($test$plusargs("trace"))
      $display("strobe at %0d kind %0d (cycle %0d)", strobe, kind, cycle);
  endtask

  // RESETS
  // The stream stops at a core reset; an idle segment stands until the starting strobe.
  task automatic assert_core_reset();
    rst_n <= 1'b0;
    core_assert_cycle = cycle;
    add_gain(cycle, 'h7FFFFFFF, 'h4000);
    if (!engines_idle)
      add_segment(MAX_SAMPLES, NO_KIND, 1'b1);
    engines_idle = 1'b1;
    awaiting_first_sample = 1'b0;
  endtask

  // A release may come some core cycles after the control edge, as when a synchronizer takes a
  // later edge.
  task automatic core_reset(input int release_reset, input int delay);
    control_step();
    if (!release_reset) begin
      assert_core_reset();
    end else begin
      repeat (delay) @(negedge clk);
      rst_n <= 1'b1;
      core_release_cycle = cycle;
      gain_sure[gain_count - 1] = cycle;
      last_valid_cycle = -1;
    end
  endtask

  // A reset asserted while the slave shows ready takes the place of the handshake at that edge,
  // and the master drops its valid signals with it.
  task automatic assert_ctrl_reset();
    s_axi_aresetn <= 1'b0;
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    s_axi_arvalid <= 1'b0;
    s_axi_bready <= 1'b1;
    s_axi_rready <= 1'b1;
  endtask

  task automatic ctrl_reset(input int release_reset);
    control_step();
    if (!release_reset)
      assert_ctrl_reset();
    else
      s_axi_aresetn <= 1'b1;
  endtask

  // START CHECKS
  // Software's start procedure on values read from EPOCH: count - swap is the number of strobes
  // since the last swap, and an arm was taken by the strobe meant for it when swap is one more
  // than the count read before the arming write.
  function automatic logic [15:0] since_swap(input int index);
    return capture_data[index][15:0] - capture_data[index][31:16];
  endfunction

  // Every control cycle between the offsets given must hold an accepted write. The map shows the
  // arming write (A) and the response (S or O) at each accept offset from the strobe.
  task automatic window_check(input int first, input int last, input int shown);
    string map;
    int missing;
    map = "";
    missing = 0;
    for (int offset = first - 8; offset <= shown; offset++)
      map = {map, window_outcome[offset + WINDOW_SPAN] == 0 ? "." : string'(window_outcome[offset + WINDOW_SPAN])};
    for (int offset = first; offset <= last; offset += 2)
      if (window_outcome[offset + WINDOW_SPAN] == 0 && window_outcome[offset + 1 + WINDOW_SPAN] == 0)
        missing++;
    $display("slot writes around the arm, by accept cycle from the strobe, %0d to %0d: %s", first - 8, shown, map);
    if (missing > 0)
      fail($sformatf("%0d control cycles from %0d to %0d with no write accepted", missing, first, last));
  endtask

  task automatic check_captures(input int check, input int first, input int second, input int expected);
    logic result;
    string text;
    if (!capture_taken[first] || !capture_taken[second]
        || capture_response[first] !== 2'd0 || capture_response[second] !== 2'd0) begin
      fail($sformatf("check %0d needs reads %0d and %0d, which were not both answered OKAY", check, first, second));
      return;
    end
    case (check)
      CHECK_SPLIT: begin
        result = since_swap(first) != since_swap(second);
        text = $sformatf("count - swap %0d and %0d", since_swap(first), since_swap(second));
        text = {text, result ? ": split start" : ": in step"};
      end
      CHECK_TAKEN: begin
        result = capture_data[second][31:16] != capture_data[first][15:0] + 16'd1;
        text = $sformatf("count %0d before arming, swap %0d", capture_data[first][15:0],
                         capture_data[second][31:16]);
        text = {text, result ? ": taken by another strobe" : ": taken as meant"};
      end
      default: begin
        fail($sformatf("unknown check %0d", check));
        return;
      end
    endcase
    $display("start check: %s", text);
    if (result != expected[0])
      fail($sformatf("start check %0d on reads %0d and %0d: %s, expected the other outcome", check, first,
                     second, text));
  endtask

  // COMMAND LIST
  task automatic run_commands();
    int pc;
    int op;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    logic [31:0] e;
    for (pc = 0; pc + COMMAND_WORDS <= MAX_COMMAND_WORDS; pc += COMMAND_WORDS) begin
      op = command_memory[pc];
      a = command_memory[pc + 1];
      b = command_memory[pc + 2];
      c = command_memory[pc + 3];
      d = command_memory[pc + 4];
      e = command_memory[pc + 5];
      if ($test$plusargs("trace"))
        $display("command %0d: %0d %h %h %h %h %h at cycle %0d", pc / COMMAND_WORDS, op, a, b, c, d, e, cycle);
      case (op)
        OP_END:
          return;
        OP_WRITE:
          axi_write(a[19:0], b, c, d, e);
        OP_READ:
          axi_read(a[19:0], b, c, d, e);
        OP_STROBE:
          schedule_strobe(a, b, c, d);
        OP_WAIT_SAMPLES: begin
          if (a == WAIT_MORE) begin
            int target;
            target = sample_count + b;
            while (sample_count < target)
              @(negedge clk);
          end else if (a == WAIT_SEGMENT) begin
            while (awaiting_first_sample || segment_first[segment_count - 1] < 0
                   || sample_count < segment_first[segment_count - 1] + b)
              @(negedge clk);
          end else begin
            while (cycle < last_strobe + b)
              @(negedge clk);
          end
        end
        OP_WAIT_CYCLES:
          repeat (a) @(negedge clk);
        OP_CORE_RESET:
          core_reset(a, b);
        OP_CTRL_RESET:
          ctrl_reset(a);
        OP_MARK: begin
          if (a == MARK_WINDOW_START)
            window_first = sample_count;
          else
            window_last = sample_count - 1;
        end
        OP_PAIR:
          axi_pair(a[19:0], b, c[19:0], d, e);
        OP_RESPOND:
          axi_respond();
        OP_TWIN: begin
          twin_mode = a;
          twin_cycles = b;
          twin_split = c;
          twin_shift = d;
          twin_from = e;
          twin_origin = -1;
          twin_compared = 0;
        end
        OP_EDGE:
          edge_access(a, b[19:0], c, d, e);
        OP_POLL:
          axi_poll(a[19:0], b, c, d, e);
        OP_PROBE:
          axi_probe(a[19:0], b, c, d, e);
        OP_CHECK: begin
          if (a == CHECK_WINDOW)
            window_check(b, c, d);
          else if (a == CHECK_PROBES)
            probe_check(b[19:0], c, d);
          else
            check_captures(a, b, c, e);
        end
        OP_VARIABLE: begin
          variable_id[variable_count] = a;
          variable_value[variable_count] = b;
          variable_cycle[variable_count] = cycle;
          variable_count++;
        end
        OP_CONFIG: begin
          watchdog_deadline = cycle + a;
          minimum_compared = b;
          tail_samples = c;
          saturation_required = d[0];
        end
        default: begin
          fail($sformatf("unknown command %0d at %0d", op, pc / COMMAND_WORDS));
          return;
        end
      endcase
    end
    fail("command list has no end");
  endtask

  // COMPARISON WITH THE MODEL
  function automatic int resolve_variable(input int identity, input int boundary);
    int value;
    value = -1;
    for (int index = 0; index < variable_count; index++)
      if (variable_id[index] == identity && variable_cycle[index] < boundary)
        value = variable_value[index];
    return value;
  endfunction

  function automatic logic [15:0] scale(input logic signed [31:0] sum, input int gain);
    logic signed [63:0] product;
    product = (64'(sum) * 64'(gain) + 64'sd8192) >>> 14;
    if (product > 64'sd32767)
      return 16'h7FFF;
    if (product < -64'sd32768)
      return 16'h8000;
    return product[15:0];
  endfunction

  function automatic logic gain_allows(input int index, input logic signed [31:0] sum_i,
                                       input logic signed [31:0] sum_q, input logic [31:0] word);
    int valid_cycle;
    int settled;
    valid_cycle = sample_cycle[index];
    settled = 0;
    for (int event_index = 0; event_index < gain_count; event_index++)
      if (gain_sure[event_index] <= valid_cycle)
        settled = event_index;
    for (int event_index = settled; event_index < gain_count; event_index++) begin
      if (event_index == settled || gain_maybe[event_index] <= valid_cycle)
        if ({scale(sum_i, gain_value[event_index]), scale(sum_q, gain_value[event_index])} === word)
          return 1'b1;
    end
    return 1'b0;
  endfunction

  // A variable set by a write that a control reset cut off before its response may hold either
  // value; the segment's samples choose it.
  function automatic int segment_end(input int segment);
    for (int next = segment + 1; next < segment_count; next++)
      if (segment_first[next] >= 0)
        return segment_first[next];
    return sample_count;
  endfunction

  function automatic int segment_mismatches(input int segment, input int combination);
    int kind;
    int offset;
    int count;
    logic signed [31:0] sum_i;
    logic signed [31:0] sum_q;
    kind = segment_kind[segment];
    offset = kind_memory[8 * kind + 4 + combination];
    count = 0;
    for (int index = segment_first[segment]; index < segment_end(segment) && index < MAX_SAMPLES; index++) begin
      if (index - segment_first[segment] >= kind_memory[8 * kind])
        break;
      {sum_i, sum_q} = vector_memory[offset + index - segment_first[segment]];
      count += !gain_allows(index, sum_i, sum_q, sample_word[index]);
    end
    return count;
  endfunction

  task automatic segment_combination(input int segment, input int index, output int combination);
    int kind;
    int value;
    int either;
    kind = segment_kind[segment];
    combination = 0;
    either = 0;
    for (int slot = 0; slot < kind_memory[8 * kind + 1]; slot++) begin
      value = resolve_variable(kind_memory[8 * kind + 2 + slot], sample_cycle[segment_first[segment]] - 24);
      if (value < 0) begin
        fail($sformatf("variable %0d has no value at sample %0d", kind_memory[8 * kind + 2 + slot], index));
        value = 0;
      end
      if (value == VALUE_EITHER)
        either |= 1 << slot;
      else
        combination |= value << slot;
    end
    if (either == 0)
      return;
    for (int trial = 0; trial < 4; trial++) begin
      if ((trial & ~either) == 0 && segment_mismatches(segment, combination | trial) == 0) begin
        for (int slot = 0; slot < kind_memory[8 * kind + 1]; slot++)
          if (either & (1 << slot))
            $display("variable %0d, left open by its write, is %0d in the samples from %0d on",
                     kind_memory[8 * kind + 2 + slot], (trial >> slot) & 1, segment_first[segment]);
        combination |= trial;
        return;
      end
    end
    $display("variable left open by its write: no value gives the samples from %0d on", segment_first[segment]);
  endtask

  task automatic compare_stream();
    int segment;
    int compared;
    int mismatches;
    int kind;
    int offset;
    int combination;
    int value;
    int position;
    int length;
    int saturated [4];
    logic signed [31:0] sum_i;
    logic signed [31:0] sum_q;
    compared = 0;
    mismatches = 0;
    saturated = '{0, 0, 0, 0};
    segment = -1;
    combination = 0;
    for (int index = 0; index < sample_count && index < MAX_SAMPLES; index++) begin
      int entered;
      entered = segment;
      while (segment + 1 < segment_count && segment_first[segment + 1] >= 0
             && segment_first[segment + 1] <= index)
        segment++;
      if (segment < 0 || !segment_open[segment] || segment_kind[segment] == NO_KIND)
        continue;
      kind = segment_kind[segment];
      length = kind_memory[8 * kind];
      position = index - segment_first[segment];
      if (position >= length) begin
        fail($sformatf("sample %0d is past the %0d expected sums of kind %0d", index, length, kind));
        break;
      end
      if (segment != entered || index == 0)
        segment_combination(segment, index, combination);
      offset = kind_memory[8 * kind + 4 + combination];
      {sum_i, sum_q} = vector_memory[offset + position];
      compared++;
      saturated[0] += sample_word[index][31:16] == 16'h7FFF;
      saturated[1] += sample_word[index][31:16] == 16'h8000;
      saturated[2] += sample_word[index][15:0] == 16'h7FFF;
      saturated[3] += sample_word[index][15:0] == 16'h8000;
      if (!gain_allows(index, sum_i, sum_q, sample_word[index])) begin
        mismatches++;
        fail($sformatf("sample %0d (kind %0d, %0d after its start, cycle %0d): got %h, expected sums %0d %0d",
                       index, kind, position, sample_cycle[index], sample_word[index], sum_i, sum_q));
      end
    end
    $display("compared %0d samples with the model, %0d mismatches", compared, mismatches);
    if (saturation_required) begin
      $display("saturated samples: I %0d high and %0d low, Q %0d high and %0d low", saturated[0], saturated[1],
               saturated[2], saturated[3]);
      if (saturated[0] == 0 || saturated[1] == 0 || saturated[2] == 0 || saturated[3] == 0)
        fail("the output did not saturate both ways in I and in Q");
    end
    if (compared < minimum_compared)
      fail($sformatf("only %0d samples compared, %0d expected", compared, minimum_compared));
  endtask

  // LIST STATE
  task automatic clear_list_state();
    watchdog_deadline = 0;
    saturation_required = 1'b0;
    sample_count = 0;
    last_valid_cycle = -1;
    last_valid_index = -1;
    stream_checked = 1'b0;
    core_assert_cycle = cycle;
    core_release_cycle = 0;
    engines_idle = 1'b1;
    start_sample_cycle = -1;
    awaiting_first_sample = 1'b0;
    segment_count = 0;
    maybe_segment = -1;
    maybe_taken = 1'b0;
    gain_count = 0;
    variable_count = 0;
    last_strobe = 0;
    window_first = -1;
    window_last = -1;
    twin_mode = 0;
    twin_origin = -1;
    twin_compared = 0;
    twin_from = 0;
    twin_split = 0;
    twin_shift = 0;
    start_strobe_cycle = 0;
    for (int index = 0; index < MAX_CAPTURES; index++)
      capture_taken[index] = 1'b0;
    for (int index = 0; index < 2 * WINDOW_SPAN; index++) begin
      window_outcome[index] = 0;
      probe_outcome[0][index] = 0;
      probe_outcome[1][index] = 0;
    end
    for (int slot = 0; slot < 4; slot++)
      strobe_cycle[slot] = -1;
    for (int tile = 0; tile < 8; tile++)
      tile_latency[tile] = -1;
    add_gain(0, 0, 'h4000);
    add_segment(0, NO_KIND, 1'b1);
  endtask

  // Both resets, held as at power-up, between two command lists of one run.
  task automatic reset_between_lists();
    control_step();
    assert_ctrl_reset();
    rst_n <= 1'b0;
    core_assert_cycle = cycle;
    repeat (RESET_SETTLE) @(negedge clk);
  endtask

  // ONE COMMAND LIST
  task automatic run_list();
    for (int index = 0; index < MAX_COMMAND_WORDS; index++)
      command_memory[index] = 32'hFFFFFFFF;
    $readmemh({CASES, test_name, ".cmd"}, command_memory);
    $readmemh({CASES, test_name, ".kind"}, kind_memory);
    $readmemh({CASES, test_name, ".vec"}, vector_memory);
    if (command_memory[0] !== OP_CONFIG) begin
      $display("ERROR: %s%s.cmd is missing or does not start with its limits", CASES, test_name);
      $display("BENCH FAIL");
      $finish;
    end
    $display("test %s from %s, clock period %0.3f ns", test_name, CASES, period_ns);

    run_commands();
    if (tail_samples > 0) begin
      int target;
      target = sample_count + tail_samples;
      while (sample_count < target)
        @(negedge clk);
    end
    watchdog_deadline = 0;
    compare_stream();
    if (twin_mode == TWIN_COMPARE) begin
      $display("compared %0d cycles with the recorded stream", twin_compared);
      if (twin_compared < twin_cycles - twin_from)
        fail($sformatf("only %0d of %0d cycles compared with the recorded stream", twin_compared,
                       twin_cycles - twin_from));
    end

    if (window_first >= 0 && window_last > window_first) begin
      real span_ns;
      span_ns = (sample_cycle[window_last] - sample_cycle[window_first]) * period_ns;
      $display("FIGURE output_msps %0.3f", (window_last - window_first) * 1000.0 / span_ns);
      $display("FIGURE stream_start_ns %0.1f", sample_cycle[window_first] * period_ns);
      $display("FIGURE stream_end_ns %0.1f", sample_cycle[window_last] * period_ns);
    end
  endtask

  // MAIN
  // A run names one command list, or several joined by '+', which run one after another, each
  // from both resets.
  initial begin
    int separator;
    errors = 0;
    axi_monitor_enable = 1'b0;
    clear_list_state();

    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    ctrl_clk_en = 1'b0;
    control_cycle = 1'b0;
    epoch_strobe = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_list)) begin
      $display("ERROR: no +test= given");
      $display("BENCH FAIL");
      $finish;
    end

    repeat (RESET_SETTLE) @(negedge clk);
    axi_monitor_enable = 1'b1;
    while (test_list.len() > 0) begin
      separator = 0;
      while (separator < test_list.len() && test_list.getc(separator) != "+")
        separator++;
      test_name = test_list.substr(0, separator - 1);
      test_list = separator < test_list.len() ? test_list.substr(separator + 1, test_list.len() - 1) : "";
      clear_list_state();
      run_list();
      if (test_list.len() > 0)
        reset_between_lists();
    end

    $display("FIGURE cycles %0d", cycle);
    if (errors == 0 && axi_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d bench errors, %0d port errors", errors, axi_errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
