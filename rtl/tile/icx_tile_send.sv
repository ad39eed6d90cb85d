// Send stage

module icx_tile_send
  import icx_pkg::*;
(
  input  logic                 clk,
  input  logic                 root_clk,
  input  logic                 scan_en,
  input  logic                 logic_reset,

  input  logic                 clu_send_ready,
  input  logic                 clu_send_valid,
  input  logic                 clu_send_cond,
  input  logic [WORD_BITS-1:0] clu_send_data,

  output logic                 spine_out_valid,
  output logic                 spine_out_cond,
  output logic [WORD_BITS-1:0] spine_out_data
);

  logic                 accept;
  logic                 send_valid_q;
  logic                 send_cond_q;
  logic [WORD_BITS-1:0] send_data_q;
  logic                 send_clk;

  assign accept = clu_send_ready && clu_send_valid;

  // Register valid and condition
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      send_valid_q <= 1'b0;
      send_cond_q <= 1'b0;
    end else begin
      send_valid_q <= accept;
      send_cond_q <= accept && clu_send_cond;
    end
  end

  // Gate the send register
  icx_clock_gate u_gate (
    .clk         (root_clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (send_clk)
  );

  always_ff @(posedge send_clk) begin
    send_data_q <= clu_send_data;
  end

  assign spine_out_valid = send_valid_q;
  assign spine_out_cond = send_cond_q;
  assign spine_out_data = send_data_q;

endmodule
