// Receive selector

module icx_tile_select
  import icx_pkg::*;
(
  input  logic                            clk,
  input  logic                            root_clk,
  input  logic                            scan_en,
  input  logic                            logic_reset,

  input  logic [TILES-1:0]                slice_valid,
  input  logic [TILES-1:0]                slice_cond,
  input  logic [TILES-1:0][WORD_BITS-1:0] slice_word,

  input  logic                            capture_valid,
  input  logic [TILES-1:0]                capture_select,
  input  logic [TILES-1:0]                capture_rank,

  output logic                            recv_valid,
  output logic [WORD_BITS-1:0]            recv_data
);

  logic [TILES-1:0]     cond_bits;
  logic [TILES-1:0]     rank_hit;
  logic [TILES-1:0]     select;
  logic                 select_valid;
  logic [WORD_BITS-1:0] select_data;
  logic                 recv_valid_q;
  logic [WORD_BITS-1:0] recv_data_q;
  logic                 recv_clk;

  assign cond_bits = slice_valid & slice_cond;

  // Rank the conditional sources. Each half of the sources is ranked on its
  // own and the upper half is offset by the lower half's count, which keeps
  // the rank logic shallow ahead of the 128-bit select.
  localparam int HALF = TILES / 2;

  logic [HALF-1:0][HALF:0]   below_low;
  logic [HALF:0]             count_low;
  logic [HALF-1:0][HALF-1:0] below_high;

  assign below_low[0] = (HALF + 1)'(1);
  assign below_high[0] = HALF'(1);
  assign count_low = cond_bits[HALF-1] ? below_low[HALF-1] << 1 : below_low[HALF-1];

  for (genvar i = 1; i < HALF; i++) begin : count
    assign below_low[i] = cond_bits[i-1] ? below_low[i-1] << 1 : below_low[i-1];
    assign below_high[i] = cond_bits[HALF+i-1] ? below_high[i-1] << 1 : below_high[i-1];
  end

  for (genvar i = 0; i < HALF; i++) begin : rank
    logic [HALF:0] offset_match;

    for (genvar a = 0; a <= HALF; a++) begin : offset
      assign offset_match[a] = count_low[a] && |(below_high[i] & capture_rank[a +: HALF]);
    end

    assign rank_hit[i] = cond_bits[i] && |(below_low[i] & capture_rank[HALF:0]);
    assign rank_hit[HALF+i] = cond_bits[HALF+i] && |offset_match;
  end

  assign select = capture_select | rank_hit;
  assign select_valid = |(select & slice_valid);

  // Select the word
  always_comb begin
    select_data = '0;
    for (int i = 0; i < TILES; i++) begin
      select_data = select_data | (slice_word[i] & {WORD_BITS{select[i]}});
    end
  end

  // Load the receive register
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      recv_valid_q <= 1'b0;
    end else begin
      recv_valid_q <= select_valid;
    end
  end

  icx_clock_gate u_gate (
    .clk         (root_clk),
    .enable      (capture_valid),
    .test_enable (scan_en),
    .gated_clk   (recv_clk)
  );

  always_ff @(posedge recv_clk) begin
    recv_data_q <= select_data;
  end

  assign recv_valid = recv_valid_q;
  assign recv_data = recv_data_q;

endmodule
