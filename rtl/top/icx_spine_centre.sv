// Spine centre register

module icx_spine_centre
  import icx_pkg::*;
(
  input  logic                       clk,
  input  logic                       scan_en,

  // step, as the tiles' control inputs see it
  input  logic [TILES-1:0]           ctl_step_valid,
  input  logic [2*TILES-1:0]         ctl_step_mode,
  input  logic [3*TILES-1:0]         ctl_step_src,

  // from the send registers
  input  logic [TILES-1:0]           send_valid,
  input  logic [TILES-1:0]           send_cond,
  input  logic [TILES*WORD_BITS-1:0] send_data,

  // to the capture registers
  output logic [TILES-1:0]           spine_valid,
  output logic [TILES-1:0]           spine_cond,
  output logic [TILES*WORD_BITS-1:0] spine_data
);

  // No register here has a reset. Each one loads every cycle from registers
  // that reset: the sequencer's step outputs and the tiles' send registers,
  // so each is known one edge after them, and a reset net from the
  // sequencer would cross the top to reach the bank.

  // Register the step with the tiles' control input registers
  logic [TILES-1:0]   step_valid_q;
  logic [2*TILES-1:0] step_mode_q;
  logic [3*TILES-1:0] step_src_q;

  always_ff @(posedge clk) begin
    step_valid_q <= ctl_step_valid;
    step_mode_q <= ctl_step_mode;
    step_src_q <= ctl_step_src;
  end

  // Decode the slices that some tile takes
  // A permutation or broadcast step reads its source's slice; a conditional
  // step reads every slice.
  logic [TILES-1:0] decode_slices;

  always_comb begin
    decode_slices = '0;
    for (int t = 0; t < TILES; t++) begin
      if (step_valid_q[t]) begin
        if (step_mode_q[2*t +: 2] == MODE_COND) begin
          decode_slices = '1;
        end else if (step_mode_q[2*t +: 2] != MODE_IDLE) begin
          decode_slices[step_src_q[3*t +: 3]] = 1'b1;
        end
      end
    end
  end

  // Hold the slice enables for the centre edge, one edge after the send
  logic [TILES-1:0] slice_enable_q;

  always_ff @(posedge clk) begin
    slice_enable_q <= decode_slices;
  end

  // Register valid and condition bits ungated
  always_ff @(posedge clk) begin
    spine_valid <= send_valid;
    spine_cond <= send_cond;
  end

  // Register each slice behind its own gate
  for (genvar j = 0; j < TILES; j++) begin : g_slice
    logic                 slice_clk;
    logic [WORD_BITS-1:0] slice_q;

    icx_clock_gate u_gate (
      .clk         (clk),
      .enable      (slice_enable_q[j]),
      .test_enable (scan_en),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      slice_q <= send_data[j*WORD_BITS +: WORD_BITS];
    end

    assign spine_data[j*WORD_BITS +: WORD_BITS] = slice_q;
  end

endmodule
