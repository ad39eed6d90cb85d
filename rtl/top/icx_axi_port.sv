// AXI4-Lite port on aclk

module icx_axi_port
  import icx_pkg::*;
(
  input  logic        aclk,
  input  logic        aresetn,
  input  logic        scan_en,

  // AXI4-Lite slave
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        irq,

  // request to the clk side
  input  logic        core_in_reset,
  output logic        reg_req,
  output logic        reg_write,
  output logic [11:2] reg_address,
  output logic [31:0] reg_write_data,
  output logic [3:0]  reg_write_strobe,
  input  logic        reg_ack,
  input  logic [1:0]  reg_resp,
  input  logic [31:0] reg_read_data,
  input  logic        irq_level
);

  typedef enum logic [2:0] {
    IDLE,
    WRITE_ACCEPT,
    READ_ACCEPT,
    REQUEST,
    WRITE_RESPONSE,
    READ_RESPONSE
  } state_t;

  logic   reset_n_q;
  logic   port_reset;
  state_t state_q;
  logic   accept;
  logic   request_load;
  logic   request_clk;
  logic   write_load;
  logic   write_clk;

  // Register the reset where it enters
  always_ff @(posedge aclk) begin
    reset_n_q <= aresetn;
  end

  // Clear the handshake outputs at the first edge that samples the reset,
  // because AXI wants VALID low during reset, and release them with the
  // registered copy.
  assign port_reset = !aresetn || !reset_n_q;

  // Take a new access only with the core out of reset and the last acknowledge gone
  assign accept = !core_in_reset && !reg_ack;

  // Access state machine
  always_ff @(posedge aclk) begin
    if (port_reset) begin
      state_q <= IDLE;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
      reg_req <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (accept && s_axi_awvalid && s_axi_wvalid) begin
            state_q <= WRITE_ACCEPT;
            s_axi_awready <= 1'b1;
            s_axi_wready <= 1'b1;
          end else if (accept && !s_axi_awvalid && s_axi_arvalid) begin
            state_q <= READ_ACCEPT;
            s_axi_arready <= 1'b1;
          end
        end
        WRITE_ACCEPT: begin
          state_q <= REQUEST;
          s_axi_awready <= 1'b0;
          s_axi_wready <= 1'b0;
          reg_req <= 1'b1;
        end
        READ_ACCEPT: begin
          state_q <= REQUEST;
          s_axi_arready <= 1'b0;
          reg_req <= 1'b1;
        end
        REQUEST: begin
          if (reg_ack || core_in_reset) begin
            state_q <= reg_write ? WRITE_RESPONSE : READ_RESPONSE;
            s_axi_bvalid <= reg_write;
            s_axi_rvalid <= ~reg_write;
            reg_req <= 1'b0;
          end
        end
        WRITE_RESPONSE: begin
          if (s_axi_bready) begin
            state_q <= IDLE;
            s_axi_bvalid <= 1'b0;
          end
        end
        READ_RESPONSE: begin
          if (s_axi_rready) begin
            state_q <= IDLE;
            s_axi_rvalid <= 1'b0;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Hold the access for the clk side
  // The gates open from the accept states, which are registered one edge after the valids are seen, so no AXI input reaches an enable.
  assign request_load = state_q == WRITE_ACCEPT || state_q == READ_ACCEPT;
  assign write_load = state_q == WRITE_ACCEPT;

  icx_clock_gate u_request_gate (
    .clk         (aclk),
    .enable      (request_load),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  icx_clock_gate u_write_gate (
    .clk         (aclk),
    .enable      (write_load),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge request_clk) begin
    if (state_q == WRITE_ACCEPT) begin
      reg_write <= 1'b1;
      reg_address <= s_axi_awaddr[11:2];
    end else if (state_q == READ_ACCEPT) begin
      reg_write <= 1'b0;
      reg_address <= s_axi_araddr[11:2];
    end
  end

  always_ff @(posedge write_clk) begin
    if (state_q == WRITE_ACCEPT) begin
      reg_write_data <= s_axi_wdata;
      reg_write_strobe <= s_axi_wstrb;
    end
  end

  // Response, SLVERR when the core was reset before it answered
  // These stay on the free clock, because they clear at the first edge that
  // samples aresetn low, and a gate would need the late aresetn pin in its
  // enable.
  always_ff @(posedge aclk) begin
    if (port_reset) begin
      s_axi_bresp <= RESP_OKAY;
      s_axi_rresp <= RESP_OKAY;
      s_axi_rdata <= 32'h0000_0000;
    end else if (state_q == REQUEST && reg_ack) begin
      s_axi_bresp <= reg_resp;
      s_axi_rresp <= reg_resp;
      s_axi_rdata <= reg_read_data;
    end else if (state_q == REQUEST && core_in_reset) begin
      s_axi_bresp <= RESP_SLVERR;
      s_axi_rresp <= RESP_SLVERR;
      s_axi_rdata <= 32'h0000_0000;
    end
  end

  // Interrupt
  always_ff @(posedge aclk) begin
    if (port_reset) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_level;
    end
  end

endmodule
