// Spill slice

module icx_spill_slice
  import icx_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // tile request and response
  input  logic                 spill_req_valid,
  input  logic                 spill_req_write,
  input  logic [7:0]           spill_req_addr,
  input  logic [WORD_BITS-1:0] spill_req_data,
  output logic                 spill_rsp_valid,
  output logic [WORD_BITS-1:0] spill_rsp_data,

  // march broadcast
  input  logic                 bist_active,
  input  logic                 bist_enable,
  input  logic                 bist_write,
  input  logic [7:0]           bist_address,
  input  logic                 bist_data,
  input  logic                 bist_clear,
  output logic                 bist_fail
);

  logic                 request_load;
  logic                 request_clk;
  logic                 root_clk;
  logic                 response_clk;
  logic                 collar_clk;
  logic [1:0]           bist_tail_q;
  logic                 collar_enable;
  logic                 root_enable_q;
  logic                 request_valid_q;
  logic                 request_write_q;
  logic [7:0]           request_address_q;
  logic [WORD_BITS-1:0] request_data_q;
  logic                 read_pending_q;
  logic                 sram_enable;
  logic                 sram_write;
  logic [7:0]           sram_address;
  logic [WORD_BITS-1:0] sram_write_data;
  logic [WORD_BITS-1:0] sram_read_data;

  // Request registers
  // The request gate hangs ahead of the root gate, because the tile's request gives no cycle of warning.
  // Under BIST the same registers load the march request, so the SRAM pins
  // come from registers beside the macro and not from the BIST controller.
  assign request_load = spill_req_valid | bist_enable;

  icx_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_load),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (bist_active) begin
      request_write_q <= bist_write;
      request_address_q <= bist_address;
      request_data_q <= {WORD_BITS{bist_data}};
    end else begin
      request_write_q <= spill_req_write;
      request_address_q <= spill_req_addr;
      request_data_q <= spill_req_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid_q <= 1'b0;
    end else begin
      request_valid_q <= request_load;
    end
  end

  // Root gate for the SRAM and response
  // Keep it open in reset so that every gated register sees the reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      root_enable_q <= 1'b1;
    end else begin
      root_enable_q <= spill_req_valid | request_valid_q | read_pending_q | bist_active;
    end
  end

  icx_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (root_enable_q),
    .test_enable (scan_en),
    .gated_clk   (root_clk)
  );

  // Collar gate, open for BIST, two cycles after it and in reset
  // The collar marks a read at the next edge, registers its compares at the
  // edge after and sets the fail flag one edge later still, so its registers
  // can change only up to two cycles after bist_active. Its background bit
  // is read only for a marked read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_tail_q <= '0;
    end else begin
      bist_tail_q <= {bist_tail_q[0], bist_active};
    end
  end

  assign collar_enable = !rst_n | bist_active | bist_clear | (|bist_tail_q);

  icx_clock_gate u_collar_gate (
    .clk         (clk),
    .enable      (collar_enable),
    .test_enable (scan_en),
    .gated_clk   (collar_clk)
  );

  // SRAM behind its collar
  // The collar leaves the pins to the request registers and checks the reads.
  icx_bist_collar #(
    .WIDTH     (WORD_BITS),
    .TAKE_PINS (1'b0)
  ) u_collar (
    .clk             (collar_clk),
    .rst_n           (rst_n),
    .bist_active     (bist_active),
    .bist_enable     (1'b0),
    .bist_write      (1'b0),
    .bist_address    (8'd0),
    .bist_data       (1'b0),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail),
    .func_enable     (request_valid_q),
    .func_write      (request_write_q),
    .func_address    (request_address_q),
    .func_write_data (request_data_q),
    .sram_enable     (sram_enable),
    .sram_write      (sram_write),
    .sram_address    (sram_address),
    .sram_write_data (sram_write_data),
    .sram_read_data  (sram_read_data)
  );

  icx_sram_spill u_sram (
    .clk        (root_clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (sram_read_data)
  );

  // Response register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending_q <= 1'b0;
      spill_rsp_valid <= 1'b0;
    end else begin
      read_pending_q <= request_valid_q & ~request_write_q & ~bist_active;
      spill_rsp_valid <= read_pending_q;
    end
  end

  icx_clock_gate u_response_gate (
    .clk         (root_clk),
    .enable      (read_pending_q),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    spill_rsp_data <= sram_read_data;
  end

endmodule
