// SRF lane stage

module icx_tile_srf
  import icx_pkg::*;
(
  input  logic                clk,
  input  logic                scan_en,
  input  logic                port_reset,

  input  logic                in_valid,
  input  logic [SRF_BITS-1:0] in_data,
  output logic                out_valid,
  output logic [SRF_BITS-1:0] out_data
);

  logic                lane_clk;
  logic                lane_valid_q;
  logic [SRF_BITS-1:0] lane_data_q;

  // Register the valid
  always_ff @(posedge clk) begin
    if (port_reset) begin
      lane_valid_q <= 1'b0;
    end else begin
      lane_valid_q <= in_valid;
    end
  end

  // Register the data on a beat
  icx_clock_gate u_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    lane_data_q <= in_data;
  end

  assign out_valid = lane_valid_q;
  assign out_data = lane_data_q;

endmodule
