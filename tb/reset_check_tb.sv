// Four-state check that no control output of lugenda_cst is unknown after both resets.
`timescale 1ns / 1ps
module reset_check_tb;

  localparam int RESET_CYCLES = 40;
  localparam int RUN_CYCLES = 400;

  // CLOCK
  real  period_ns;
  logic clk;
  int   cycle;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.888;
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial cycle = 0;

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

  // INPUTS
  // No bus traffic: every valid stays low and the response channels are ready.
  initial begin
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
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
  end

  // The control clock phase is high in every second core cycle, changed at the falling edge.
  always @(negedge clk)
    ctrl_clk_en <= (cycle % 2) == 1;

  // CHECK
  // Both resets are held, then released together at a falling edge. The outputs are sampled at every falling edge
  // after that, half a cycle after the registers have switched.
  string      names [8] = '{"sample_valid", "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_arready",
                            "s_axi_rvalid", "s_axi_bresp", "s_axi_rresp"};
  logic [1:0] values [8];
  int         errors;

  assign values[0] = {1'b0, sample_valid};
  assign values[1] = {1'b0, s_axi_awready};
  assign values[2] = {1'b0, s_axi_wready};
  assign values[3] = {1'b0, s_axi_bvalid};
  assign values[4] = {1'b0, s_axi_arready};
  assign values[5] = {1'b0, s_axi_rvalid};
  assign values[6] = s_axi_bresp;
  assign values[7] = s_axi_rresp;

  initial begin
    errors = 0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    for (int run = 1; run <= RUN_CYCLES; run++) begin
      @(negedge clk);
      foreach (names[index]) begin
        if ($isunknown(values[index])) begin
          errors++;
          if (errors <= 20)
            $display("ERROR: cycle %0d after the release: %s is %b", run, names[index], values[index]);
        end
      end
    end
    if (errors == 0)
      $display("RESET CHECK PASS: 8 control outputs known in %0d cycles after the release", RUN_CYCLES);
    else
      $error("RESET CHECK FAIL: %0d unknown values in %0d cycles after the release", errors, RUN_CYCLES);
    $finish;
  end

endmodule
