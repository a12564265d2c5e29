// AXI4-Lite slave with the top registers and the control-bus request.
module lugenda_axi_slave
  import lugenda_pkg::*;
#(
  parameter int ENGINES = 3                // engines a tile, reported in CONFIG
) (
  input  logic         clk,
  input  logic         clk_ctrl,
  input  logic         scan_en,
  input  logic         s_axi_aresetn,     // raw port, forces the handshake outputs low
  input  logic         ctrl_reset_n,      // synchronized control reset
  input  logic         core_reset_n,      // synchronized core reset, as the tiles see it

  // AXI4-LITE
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [19:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [19:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [1:0]   s_axi_rresp,
  output logic [31:0]  s_axi_rdata,

  // CORE-DOMAIN REGISTERS
  input  logic         swap_pending,
  input  logic         swap_armed,
  input  logic         active_page,
  input  logic [15:0]  strobe_count,
  input  logic [15:0]  swap_strobe,
  output logic         arm_write,         // one control cycle
  output logic [15:0]  gain,

  // CONTROL BUS
  output logic         request,
  output logic [2:0]   request_tile,
  output logic         request_write,
  output logic [13:0]  request_addr,
  output logic [31:0]  request_wdata,
  input  logic         response_valid,
  input  logic         response_error
);

  localparam logic [31:0] ID_VALUE = 32'h4C43_0100;
  localparam logic [31:0] CONFIG_VALUE = {16'd0, 8'(TILES * ENGINES * SLOTS), 4'(ENGINES), 4'(TILES)};
  localparam logic [15:0] GAIN_RESET = 16'h4000;

  typedef enum logic [1:0] {
    IDLE,
    ACCEPT,
    WAIT,
    RESPOND
  } state_t;

  state_t       state;
  logic         awready_q;
  logic         wready_q;
  logic         arready_q;
  logic         bvalid_q;
  logic         rvalid_q;
  logic         slverr_q;          // SLVERR (2'b10) or OKAY (2'b00)
  logic [31:0]  rdata_q;
  logic         gain_write;

  // OUTPUTS
  // The raw reset clears the handshake outputs at once, because the
  // synchronized reset reaches the registers only some control cycles later.
  assign s_axi_awready = awready_q && s_axi_aresetn;
  assign s_axi_wready = wready_q && s_axi_aresetn;
  assign s_axi_arready = arready_q && s_axi_aresetn;
  assign s_axi_bvalid = bvalid_q && s_axi_aresetn;
  assign s_axi_rvalid = rvalid_q && s_axi_aresetn;
  assign s_axi_bresp = {slverr_q, 1'b0};
  assign s_axi_rresp = {slverr_q, 1'b0};
  assign s_axi_rdata = rdata_q;

  // REQUEST CAPTURE
  // Address and data are taken while valid is high in IDLE. The master holds
  // them until the handshake one cycle later, so they are the accepted ones.
  logic         capture;
  logic         capture_write;
  logic         request_clk;
  logic [19:2]  address;
  logic [3:0]   byte_offset_unused;  // whole words only

  assign byte_offset_unused = {s_axi_awaddr[1:0], s_axi_araddr[1:0]};

  assign capture_write = s_axi_awvalid && s_axi_wvalid;
  assign capture = state == IDLE && (capture_write || s_axi_arvalid);

  lugenda_clock_gate u_request_gate (
    .clk         (clk_ctrl),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= capture_write;
    address <= capture_write ? s_axi_awaddr[19:2] : s_axi_araddr[19:2];
    request_wdata <= s_axi_wdata;
  end

  assign request_tile = address[18:16];
  assign request_addr = address[15:2];

  // DECODE
  logic         top_access;
  logic         top_mapped;
  logic         core_register;
  logic         core_in_reset;
  logic         top_error;
  logic         slot_write;
  logic         refused;
  logic [31:0]  top_rdata;

  assign core_in_reset = !core_reset_n;
  assign top_access = !address[19];
  assign top_mapped = address[18:5] == '0 && address[4:2] <= 3'd5;
  assign core_register = address[4:2] >= 3'd3;
  assign top_error = !top_mapped || (core_register && core_in_reset);
  assign slot_write = request_write && !address[13];
  assign refused = !top_access && slot_write && swap_pending;

  always_comb begin
    case (address[4:2])
      3'd0:    top_rdata = ID_VALUE;
      3'd1:    top_rdata = CONFIG_VALUE;
      3'd2:    top_rdata = {31'd0, core_in_reset};
      3'd3:    top_rdata = {29'd0, swap_armed, active_page, swap_pending};
      3'd4:    top_rdata = {16'd0, gain};
      3'd5:    top_rdata = {swap_strobe, strobe_count};
      default: top_rdata = '0;
    endcase
  end

  // TRANSACTION CONTROL
  // A master drops its valid signals when s_axi_aresetn is asserted, and the
  // raw reset has then already forced ready low. A request is only carried
  // out if valid was still high at the ready edge.
  logic handshake;
  logic answer_at_once;

  assign handshake = request_write ? capture_write : s_axi_arvalid;
  assign answer_at_once = top_access || refused;

  always_ff @(posedge clk_ctrl) begin
    if (!ctrl_reset_n) begin
      state <= IDLE;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
      request <= 1'b0;
      gain_write <= 1'b0;
      arm_write <= 1'b0;
    end else begin
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
      request <= 1'b0;
      gain_write <= 1'b0;
      arm_write <= 1'b0;
      case (state)
        IDLE: begin
          if (capture_write) begin
            awready_q <= 1'b1;
            wready_q <= 1'b1;
            state <= ACCEPT;
          end else if (s_axi_arvalid) begin
            arready_q <= 1'b1;
            state <= ACCEPT;
          end
        end
        ACCEPT: begin
          if (!handshake) begin
            state <= IDLE;
          end else if (answer_at_once) begin
            bvalid_q <= request_write;
            rvalid_q <= !request_write;
            gain_write <= top_access && request_write && !top_error && address[4:2] == 3'd4;
            arm_write <= top_access && request_write && !top_error && address[4:2] == 3'd3 && request_wdata[0];
            state <= RESPOND;
          end else begin
            request <= 1'b1;
            state <= WAIT;
          end
        end
        WAIT: begin
          if (response_valid) begin
            bvalid_q <= request_write;
            rvalid_q <= !request_write;
            state <= RESPOND;
          end
        end
        default: begin
          if ((bvalid_q && s_axi_bready) || (rvalid_q && s_axi_rready)) begin
            bvalid_q <= 1'b0;
            rvalid_q <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // RESPONSE
  logic load_response;
  logic response_clk;

  assign load_response = (state == ACCEPT && handshake && answer_at_once) || (state == WAIT && response_valid) || !ctrl_reset_n;

  lugenda_clock_gate u_response_gate (
    .clk         (clk_ctrl),
    .enable      (load_response),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (!ctrl_reset_n) begin
      slverr_q <= 1'b0;
      rdata_q <= '0;
    end else if (state == ACCEPT) begin
      slverr_q <= top_error || refused;
      rdata_q <= (request_write || top_error) ? '0 : top_rdata;
    end else begin
      // Every tile register is write-only, so a tile read returns zero
      slverr_q <= response_error;
      rdata_q <= '0;
    end
  end

  // GAIN REGISTER
  // GAIN belongs to the core domain. The write strobe lasts one control
  // cycle, so the register may load the same word on two core edges.
  logic gain_clk;

  lugenda_clock_gate u_gain_gate (
    .clk         (clk),
    .enable      (gain_write || !core_reset_n),
    .test_enable (scan_en),
    .gated_clk   (gain_clk)
  );

  always_ff @(posedge gain_clk) begin
    if (!core_reset_n) begin
      gain <= GAIN_RESET;
    end else begin
      gain <= request_wdata[15:0];
    end
  end

endmodule
