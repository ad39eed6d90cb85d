// Spine capture

module icx_tile_capture
  import icx_pkg::*;
(
  input  logic                             clk,
  input  logic                             root_clk,
  input  logic                             scan_en,
  input  logic                             logic_reset,

  input  logic [TILES-1:0]                 slice_enable,
  input  logic [TILES-1:0]                 spine_in_valid,
  input  logic [TILES-1:0]                 spine_in_cond,
  input  logic [TILES*WORD_BITS-1:0]       spine_in_data,

  output logic [TILES-1:0]                 slice_valid,
  output logic [TILES-1:0]                 slice_cond,
  output logic [TILES-1:0][WORD_BITS-1:0]  slice_word
);

  // Capture valid and condition bits
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      slice_valid <= '0;
      slice_cond <= '0;
    end else begin
      slice_valid <= spine_in_valid;
      slice_cond <= spine_in_cond;
    end
  end

  // Capture the slices of the step
  for (genvar j = 0; j < TILES; j++) begin : slice
    logic                 slice_clk;
    logic [WORD_BITS-1:0] slice_data;

    icx_clock_gate u_gate (
      .clk         (root_clk),
      .enable      (slice_enable[j]),
      .test_enable (scan_en),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      slice_data <= spine_in_data[j*WORD_BITS +: WORD_BITS];
    end

    assign slice_word[j] = slice_data;
  end

endmodule
