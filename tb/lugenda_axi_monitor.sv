// Port rules of the AXI4-Lite slave, checked against the bench's own control clock.
module lugenda_axi_monitor (
  input  logic        clk,
  input  logic        enable,
  input  logic        control_cycle,  // bench model: this core cycle ends at a control edge
  input  logic        s_axi_aresetn,
  input  logic        s_axi_awvalid,
  input  logic        s_axi_wvalid,
  input  logic        s_axi_bready,
  input  logic        s_axi_arvalid,
  input  logic        s_axi_rready,
  input  logic        s_axi_awready,
  input  logic        s_axi_wready,
  input  logic        s_axi_bvalid,
  input  logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arready,
  input  logic        s_axi_rvalid,
  input  logic [1:0]  s_axi_rresp,
  input  logic [31:0] s_axi_rdata,
  output int          errors
);

  // Sampled just before every rising edge of clk. The bench changes its inputs only in core
  // cycles that end at a control edge, so an output that changed during a cycle that did not
  // start at a control edge either moved at a wrong core edge or followed an input.

  localparam int NONE = 0;
  localparam int WRITE = 1;
  localparam int READ = 2;

  logic [40:0] outputs;
  logic [40:0] previous_outputs;
  logic        previous_reset_n;
  logic        started_at_control_edge;
  logic        primed;
  int          outstanding;
  logic        held_bvalid;
  logic        held_rvalid;
  logic [1:0]  held_bresp;
  logic [1:0]  held_rresp;
  logic [31:0] held_rdata;

  initial begin
    errors = 0;
    primed = 1'b0;
    outstanding = NONE;
    held_bvalid = 1'b0;
    held_rvalid = 1'b0;
  end

  function automatic logic [40:0] outputs_now();
    return {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid,
            s_axi_rresp, s_axi_rdata};
  endfunction

  function automatic logic handshake_outputs_low();
    return s_axi_awready === 1'b0 && s_axi_wready === 1'b0 && s_axi_arready === 1'b0
           && s_axi_bvalid === 1'b0 && s_axi_rvalid === 1'b0;
  endfunction

  task automatic fault(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR: %0t: AXI: %s", $time, text);
  endtask

  always @(posedge clk) begin
    outputs = outputs_now();
    if ($test$plusargs("trace_axi"))
      $display("%0t reset_n %b control %b outputs %h", $time, s_axi_aresetn, control_cycle, outputs);
    if (enable && s_axi_aresetn !== 1'b1 && !handshake_outputs_low())
      fault($sformatf("ready or valid high in a cycle in which s_axi_aresetn is low (%h)", outputs));
    if (enable && primed && s_axi_aresetn === 1'b1 && previous_reset_n === 1'b1
        && outputs !== previous_outputs && !started_at_control_edge)
      fault($sformatf("outputs changed in a core cycle that did not start at a control edge (%h to %h)",
                      previous_outputs, outputs));
    if (enable && s_axi_aresetn === 1'b1 && control_cycle)
      check_handshakes();
    if (s_axi_aresetn !== 1'b1) begin
      outstanding = NONE;
      held_bvalid = 1'b0;
      held_rvalid = 1'b0;
    end
    previous_outputs = outputs;
    previous_reset_n = s_axi_aresetn;
    started_at_control_edge = control_cycle;
    primed = 1'b1;
  end

  // HANDSHAKES AT A CONTROL EDGE
  task automatic check_handshakes();
    if (s_axi_awready !== s_axi_wready)
      fault("awready and wready differ");
    if (s_axi_awready === 1'b1 && !(s_axi_awvalid === 1'b1 && s_axi_wvalid === 1'b1))
      fault("awready without a write waiting with awvalid and wvalid");
    if (s_axi_arready === 1'b1 && s_axi_arvalid !== 1'b1)
      fault("arready without arvalid");
    if (s_axi_awready === 1'b1 && s_axi_arready === 1'b1)
      fault("write and read accepted together");
    if (held_bvalid && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== held_bresp))
      fault("bvalid or bresp changed before bready");
    if (held_rvalid && (s_axi_rvalid !== 1'b1 || s_axi_rresp !== held_rresp || s_axi_rdata !== held_rdata))
      fault("rvalid, rresp or rdata changed before rready");
    if (s_axi_bvalid === 1'b1 && outstanding != WRITE)
      fault("bvalid without an accepted write");
    if (s_axi_rvalid === 1'b1 && outstanding != READ)
      fault("rvalid without an accepted read");
    if (s_axi_bvalid === 1'b1 && s_axi_bresp != 2'd0 && s_axi_bresp != 2'd2)
      fault($sformatf("bresp %0d", s_axi_bresp));
    if (s_axi_rvalid === 1'b1 && s_axi_rresp != 2'd0 && s_axi_rresp != 2'd2)
      fault($sformatf("rresp %0d", s_axi_rresp));
    if ((s_axi_awready === 1'b1 || s_axi_arready === 1'b1) && outstanding != NONE)
      fault("new transaction accepted before the previous response handshake");

    held_bvalid = s_axi_bvalid === 1'b1 && s_axi_bready !== 1'b1;
    held_rvalid = s_axi_rvalid === 1'b1 && s_axi_rready !== 1'b1;
    held_bresp = s_axi_bresp;
    held_rresp = s_axi_rresp;
    held_rdata = s_axi_rdata;
    if (s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1)
      outstanding = NONE;
    if (s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1)
      outstanding = NONE;
    if (s_axi_awready === 1'b1 && s_axi_awvalid === 1'b1 && s_axi_wvalid === 1'b1)
      outstanding = WRITE;
    if (s_axi_arready === 1'b1 && s_axi_arvalid === 1'b1)
      outstanding = READ;
  endtask

endmodule
