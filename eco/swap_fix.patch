Swap-arm fix (R8-1): the slave registers an arming write of SWAP only while swap_pending reads 0 at
acceptance, and the bench's run r8_1_swap_arm writes SWAP at every control edge around the clearing of pending.

--- a/rtl/lugenda_axi_slave.sv
+++ b/rtl/lugenda_axi_slave.sv
@@ -187,7 +187,8 @@
             bvalid_q <= request_write;
             rvalid_q <= !request_write;
             gain_write <= top_access && request_write && !top_error && address[4:2] == 3'd4;
-            arm_write <= top_access && request_write && !top_error && address[4:2] == 3'd3 && request_wdata[0];
+            arm_write <= top_access && request_write && !top_error && address[4:2] == 3'd3 && request_wdata[0]
+                         && !swap_pending;
             state <= RESPOND;
           end else begin
             request <= 1'b1;
--- a/tb/lugenda_tb.sv
+++ b/tb/lugenda_tb.sv
@@ -1519,6 +1519,263 @@ module lugenda_tb;
     end
   endtask
 
+  // SWAP ARM WHILE PENDING
+  // Strobes fall on both core cycles of a control cycle, at fixed places on the rotation grid. Reads
+  // of SWAP accepted at each control edge after such a strobe find the first one at which pending
+  // reads 0, and an arming write accepted at the same edge sees the same pending as that read.
+  localparam logic [19:0] REG_STATUS = 20'h00008;
+  localparam logic [19:0] REG_SWAP = 20'h0000C;
+  localparam logic [19:0] REG_EPOCH = 20'h00014;
+  localparam int RELEASE_SETTLE = 24;
+  localparam int PENDING_LIMIT = 40;
+  localparam int PROBE_FIRST = 20;
+  localparam int PROBE_LAST = 48;
+  localparam int ARM_SPAN = 10;
+  localparam int STROBE_LEAD = 6;
+  localparam int FOLLOWING_STROBES = 2;
+
+  int  clear_offset [2];
+  byte arm_outcome [2][2 * WINDOW_SPAN];
+
+  function automatic int next_strobe(input int phase);
+    int strobe;
+    strobe = cycle + STROBE_LEAD;
+    strobe += ((start_strobe_cycle + phase - strobe) % 8 + 8) % 8;
+    return strobe;
+  endfunction
+
+  task automatic wait_until(input int target);
+    while (cycle < target)
+      @(negedge clk);
+  endtask
+
+  // The access is accepted at the control step two core cycles after valid rises, so the target
+  // must be the second core cycle of a control cycle.
+  task automatic access_at(input logic write, input logic [19:0] address, input logic [31:0] data,
+                           input int target, output logic [1:0] response, output logic [31:0] read_data);
+    int steps;
+    int accept;
+    response = 2'd3;
+    read_data = '0;
+    wait_until(target - 2);
+    if (cycle != target - 2 || (cycle % 2) != 1) begin
+      fail($sformatf("access to %h meant for cycle %0d cannot start at cycle %0d", address, target, cycle));
+      return;
+    end
+    if (write) begin
+      s_axi_awaddr <= address;
+      s_axi_wdata <= data;
+      s_axi_awvalid <= 1'b1;
+      s_axi_wvalid <= 1'b1;
+      s_axi_bready <= 1'b1;
+    end else begin
+      s_axi_araddr <= address;
+      s_axi_arvalid <= 1'b1;
+      s_axi_rready <= 1'b1;
+    end
+    steps = 1;
+    while (write ? !(s_axi_awready === 1'b1 && s_axi_wready === 1'b1) : s_axi_arready !== 1'b1) begin
+      control_step();
+      if (++steps > BUS_LIMIT) begin
+        fail($sformatf("access to %h not accepted", address));
+        return;
+      end
+    end
+    accept = cycle;
+    control_step();
+    s_axi_awvalid <= 1'b0;
+    s_axi_wvalid <= 1'b0;
+    s_axi_arvalid <= 1'b0;
+    while ((write ? s_axi_bvalid : s_axi_rvalid) !== 1'b1) begin
+      control_step();
+      if (++steps > BUS_LIMIT) begin
+        fail($sformatf("access to %h not answered within %0d control cycles", address, BUS_LIMIT));
+        return;
+      end
+    end
+    response = write ? s_axi_bresp : s_axi_rresp;
+    read_data = s_axi_rdata;
+    if (accept != target)
+      fail($sformatf("access to %h accepted at cycle %0d, meant for %0d", address, accept, target));
+  endtask
+
+  // The expected value is {armed, active page, pending}.
+  task automatic expect_swap(input logic [2:0] expected, input string moment, input string trial);
+    logic [1:0] response;
+    logic [31:0] data;
+    int sampled;
+    read_once(REG_SWAP, response, data, sampled);
+    if (response !== 2'd0 || data !== {29'd0, expected})
+      fail($sformatf("%s: SWAP %h resp %0d %s, expected %h", trial, data, response, moment, {29'd0, expected}));
+  endtask
+
+  task automatic swap_arm_trial(input int phase, input int offset, input logic probe, output logic pending_seen);
+    logic [1:0] response;
+    logic [31:0] data;
+    logic [31:0] swap_state;
+    logic [31:0] epoch_before;
+    logic [31:0] epoch_swapped;
+    logic [31:0] epoch_after;
+    logic [2:0] expected;
+    logic page;
+    logic while_pending;
+    int sampled;
+    int strobe;
+    int errors_before;
+    int strobes;
+    string trial;
+    pending_seen = 1'b0;
+
+    // START STATE
+    read_once(REG_SWAP, response, swap_state, sampled);
+    if (response !== 2'd0 || swap_state[0] !== 1'b0 || swap_state[2] !== 1'b0) begin
+      fail($sformatf("trial at offset %0d, phase %0d, starts with SWAP %h resp %0d", offset, phase,
+                     swap_state, response));
+      strobe = next_strobe(phase);
+      schedule_strobe(STROBE_NOW, strobe - cycle, NO_KIND, 0);
+      wait_until(strobe + PENDING_LIMIT + 8);
+      read_once(REG_SWAP, response, swap_state, sampled);
+    end
+    page = swap_state[1];
+    read_once(REG_EPOCH, response, epoch_before, sampled);
+
+    // ARM AND STROBE
+    axi_write(REG_SWAP, 32'h1, 0, 0, 0);
+    strobe = next_strobe(phase);
+    schedule_strobe(STROBE_NOW, strobe - cycle, NO_KIND, 0);
+
+    // READ OF PENDING
+    if (probe) begin
+      trial = $sformatf("SWAP read accepted %0d cycles after a strobe in phase %0d", offset, phase);
+      access_at(1'b0, REG_SWAP, '0, strobe + offset, response, swap_state);
+      pending_seen = swap_state[0] === 1'b1;
+      expected = {1'b0, swap_state[0] ? page : !page, swap_state[0]};
+      if (response !== 2'd0 || swap_state !== {29'd0, expected})
+        fail($sformatf("%s: %h resp %0d, the page must change with pending and the arm be gone", trial,
+                       swap_state, response));
+      wait_until(strobe + PENDING_LIMIT + 8);
+      expect_swap({1'b0, !page, 1'b0}, "once the swap has cleared", trial);
+      return;
+    end
+
+    // ARMING WRITE
+    while_pending = offset < clear_offset[phase];
+    trial = $sformatf("SWAP write accepted %0d cycles after a strobe in phase %0d, %0d from the first read of pending 0, %0s",
+                      offset, phase, offset - clear_offset[phase], while_pending ? "while pending" : "after pending");
+    errors_before = errors;
+    access_at(1'b1, REG_SWAP, 32'h1, strobe + offset, response, data);
+    if (response !== 2'd0)
+      fail($sformatf("%s: bresp %0d, expected OKAY", trial, response));
+    read_once(REG_SWAP, response, swap_state, sampled);
+    if (while_pending && swap_state[2] !== 1'b0)
+      fail($sformatf("%s: SWAP %h after the write, armed", trial, swap_state));
+    if (!while_pending && swap_state !== {29'd0, 1'b1, !page, 1'b1})
+      fail($sformatf("%s: SWAP %h after the write, not armed", trial, swap_state));
+
+    wait_until(strobe + PENDING_LIMIT + 8);
+    expect_swap(while_pending ? {1'b0, !page, 1'b0} : {1'b1, !page, 1'b1}, "once the first swap has cleared", trial);
+    read_once(REG_EPOCH, response, epoch_swapped, sampled);
+    if (epoch_swapped[15:0] !== epoch_before[15:0] + 16'd1 || epoch_swapped[31:16] !== epoch_before[15:0] + 16'd1)
+      fail($sformatf("%s: EPOCH %h after the strobe that took the arm, %h before it", trial, epoch_swapped,
+                     epoch_before));
+
+    // FOLLOWING STROBES
+    strobes = while_pending ? FOLLOWING_STROBES : 1;
+    for (int index = 1; index <= strobes; index++) begin
+      strobe = next_strobe(phase);
+      schedule_strobe(STROBE_NOW, strobe - cycle, NO_KIND, 0);
+      wait_until(strobe + 8);
+      expect_swap(while_pending ? {1'b0, !page, 1'b0} : {1'b0, !page, 1'b1},
+                  $sformatf("8 cycles after following strobe %0d", index), trial);
+      wait_until(strobe + PENDING_LIMIT + 8);
+      expect_swap(while_pending ? {1'b0, !page, 1'b0} : {1'b0, page, 1'b0},
+                  $sformatf("%0d cycles after following strobe %0d", PENDING_LIMIT + 8, index), trial);
+    end
+    read_once(REG_EPOCH, response, epoch_after, sampled);
+    if (while_pending && (epoch_after[15:0] !== epoch_swapped[15:0] + 16'(strobes)
+                          || epoch_after[31:16] !== epoch_swapped[31:16]))
+      fail($sformatf("%s: EPOCH %h after %0d following strobes, %h before them", trial, epoch_after, strobes,
+                     epoch_swapped));
+    if (!while_pending && (epoch_after[15:0] !== epoch_swapped[15:0] + 16'd1
+                           || epoch_after[31:16] !== epoch_swapped[15:0] + 16'd1))
+      fail($sformatf("%s: EPOCH %h after the strobe that took the arm, %h before it", trial, epoch_after,
+                     epoch_swapped));
+
+    if (errors != errors_before)
+      arm_outcome[phase][offset + WINDOW_SPAN] = "X";
+    else
+      arm_outcome[phase][offset + WINDOW_SPAN] = while_pending ? "p" : "a";
+    if ($test$plusargs("trace"))
+      $display("%s: %0d errors", trial, errors - errors_before);
+  endtask
+
+  task automatic swap_arm_test();
+    logic pending_seen;
+    int last_pending;
+    string map;
+    $display("test %s, clock period %0.3f ns", test_name, period_ns);
+    watchdog_deadline = cycle + 40000;
+    for (int index = 0; index < 2 * WINDOW_SPAN; index++) begin
+      arm_outcome[0][index] = 0;
+      arm_outcome[1][index] = 0;
+    end
+
+    // START FROM BOTH RESETS
+    repeat (RESET_SETTLE) @(negedge clk);
+    ctrl_reset(1);
+    axi_read(REG_STATUS, 32'h1, 0, 32'hFFFFFFFF, 0);
+    core_reset(1, 0);
+    repeat (RELEASE_SETTLE) @(negedge clk);
+    axi_write(REG_SWAP, 32'h1, 0, 0, 0);
+
+    // No stream is compared in this test, so the starting segment's kind is never read.
+    schedule_strobe(STROBE_START, 40 + cycle % 2, 0, 0);
+    wait_until(last_strobe + PENDING_LIMIT + 8);
+    expect_swap(3'b010, "after the starting swap", "start");
+
+    // CLEARING OF PENDING
+    for (int phase = 0; phase < 2; phase++) begin
+      clear_offset[phase] = -1;
+      last_pending = -1;
+      map = "";
+      for (int offset = PROBE_FIRST; offset <= PROBE_LAST; offset++) begin
+        if ((start_strobe_cycle + phase + offset) % 2 != 1)
+          continue;
+        swap_arm_trial(phase, offset, 1'b1, pending_seen);
+        map = {map, pending_seen ? "1" : "0"};
+        if (pending_seen)
+          last_pending = offset;
+        else if (clear_offset[phase] < 0)
+          clear_offset[phase] = offset;
+      end
+      $display("SWAP.pending read after a strobe in phase %0d, every control edge from %0d to %0d: %s",
+               phase, PROBE_FIRST + (start_strobe_cycle + phase + PROBE_FIRST + 1) % 2, PROBE_LAST, map);
+      if (clear_offset[phase] < 0 || last_pending < 0 || last_pending > clear_offset[phase]) begin
+        fail($sformatf("phase %0d: no single clearing of pending between %0d and %0d cycles after the strobe",
+                       phase, PROBE_FIRST, PROBE_LAST));
+        clear_offset[phase] = -1;
+      end else if (last_pending >= PENDING_LIMIT) begin
+        fail($sformatf("phase %0d: pending still read 1 at %0d cycles after the strobe", phase, last_pending));
+      end
+    end
+    $display("first read of pending 0: %0d cycles after a strobe in phase 0, %0d in phase 1", clear_offset[0],
+             clear_offset[1]);
+
+    // ARMING WRITES AROUND THE CLEARING
+    for (int phase = 0; phase < 2; phase++) begin
+      if (clear_offset[phase] < 0)
+        continue;
+      for (int offset = clear_offset[phase] - ARM_SPAN; offset < clear_offset[phase] + ARM_SPAN; offset += 2)
+        swap_arm_trial(phase, offset, 1'b0, pending_seen);
+      map = "";
+      for (int offset = clear_offset[phase] - ARM_SPAN; offset < clear_offset[phase] + ARM_SPAN; offset += 2)
+        map = {map, string'(arm_outcome[phase][offset + WINDOW_SPAN])};
+      $display("arming writes after a strobe in phase %0d, every control edge from %0d to %0d: %s", phase,
+               clear_offset[phase] - ARM_SPAN, clear_offset[phase] + ARM_SPAN - 2, map);
+    end
+    watchdog_deadline = 0;
+  endtask
+
   // MAIN
   // A run names one command list, or several joined by '+', which run one after another, each
   // from both resets.
@@ -1559,7 +1816,10 @@ module lugenda_tb;
       test_name = test_list.substr(0, separator - 1);
       test_list = separator < test_list.len() ? test_list.substr(separator + 1, test_list.len() - 1) : "";
       clear_list_state();
-      run_list();
+      if (test_name == "r8_1_swap_arm")
+        swap_arm_test();
+      else
+        run_list();
       if (test_list.len() > 0)
         reset_between_lists();
     end
