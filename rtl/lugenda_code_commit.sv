// Code word staging on the control clock and its commit into the code memories on the core clock.
module lugenda_code_commit (
  input  logic         clk,
  input  logic         ctrl_clk,
  input  logic         engine_running,   // low in core reset and while idle
  input  logic         rst_ctrl_n,
  input  logic         scan_en,

  input  logic         stage_write,
  input  logic         commit_request,
  input  logic [10:0]  bus_address,
  input  logic [31:0]  bus_write_data,

  input  logic [2:0]   slot,
  input  logic         memory_code,

  output logic         commit_write,
  output logic         commit_code,
  output logic [7:0]   commit_address,
  output logic [127:0] commit_data,
  output logic         commit_done,
  output logic         commit_error
);

  logic [1:0]       part;
  logic [2:0]       target_slot;
  logic [2:0][31:0] staging;
  logic             fire;
  logic             refuse;

  assign part = bus_address[1:0];
  assign target_slot = bus_address[9:7];

  // STAGING
  for (genvar index = 0; index < 3; index++) begin : g_part
    logic part_enable;
    logic part_clk;
    logic [31:0] part_data;

    assign part_enable = (stage_write && (part == index)) || !rst_ctrl_n;

    lugenda_clock_gate u_part_gate (
      .clk         (ctrl_clk),
      .enable      (part_enable),
      .test_enable (scan_en),
      .gated_clk   (part_clk)
    );

    always_ff @(posedge part_clk) begin
      if (!rst_ctrl_n) begin
        part_data <= '0;
      end else begin
        part_data <= bus_write_data;
      end
    end

    assign staging[index] = part_data;
  end

  // COMMIT
  // The request and the part-3 address and data are held by the bus until
  // the response, so the commit reads them straight from the bus.
  assign fire = commit_request && !commit_done && (!engine_running || (slot == target_slot));
  assign refuse = engine_running && memory_code;

  assign commit_write = fire && !refuse;
  assign commit_code = bus_address[10];
  assign commit_address = {target_slot, bus_address[6:2]};
  assign commit_data = {bus_write_data, staging};

  // The result is held until the control side drops its request, because a
  // core cycle without a control edge would lose a one-cycle pulse.
  always_ff @(posedge clk) begin
    commit_done <= commit_request && (commit_done || fire);
    if (fire) begin
      commit_error <= refuse;
    end
  end

endmodule
