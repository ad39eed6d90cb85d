// Core reset pipeline

module icx_reset
  import icx_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  output logic [TILES-1:0] tile_rst_n,
  output logic             handshake_rst_n,
  output logic             sequencer_rst_n,
  output logic             regs_rst_n,
  output logic             bist_rst_n,
  output logic [TILES-1:0] slice_rst_n,
  output logic             core_in_reset
);

  logic entry_q;
  logic stage1_q;
  logic stage2_q;

  // Register the reset where it enters
  always_ff @(posedge clk) begin
    entry_q <= rst_n;
  end

  // Feed the tiles from the entry register
  // The tile registers the reset once more for its port registers, which then clear at the second edge after entry.
  assign tile_rst_n = {TILES{entry_q}};

  // Delay the top's own stages
  always_ff @(posedge clk) begin
    stage1_q <= entry_q;
    stage2_q <= stage1_q;
  end

  // Assert the clk-side handshake a stage early and release it with the logic behind it
  always_ff @(posedge clk) begin
    handshake_rst_n <= stage1_q & stage2_q;
  end

  // Release the sequencer last, after the tiles
  always_ff @(posedge clk) begin
    sequencer_rst_n <= stage2_q;
    regs_rst_n <= stage2_q;
    bist_rst_n <= stage2_q;
    slice_rst_n <= {TILES{stage2_q}};
  end

  // Report reset from the entry register until the last stage has released
  assign core_in_reset = ~(entry_q & stage1_q & stage2_q & sequencer_rst_n);

endmodule
