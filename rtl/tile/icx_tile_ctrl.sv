// Tile control

module icx_tile_ctrl
  import icx_pkg::*;
#(
  parameter int SPINE_STAGES = 1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [2:0]              tile_id,

  input  logic                    ctl_step_valid,
  input  logic [1:0]              ctl_step_mode,
  input  logic [2:0]              ctl_step_src,
  input  logic                    ctl_en,
  output logic                    ctl_empty,
  input  logic                    receive_busy,

  output logic                    root_clk,
  output logic                    logic_reset,
  output logic                    port_reset,
  output logic                    clu_send_ready,

  output logic [TILES-1:0]        slice_enable,
  output logic                    capture_valid,
  output logic [TILES-1:0]        capture_select,
  output logic [TILES-1:0]        capture_rank,
  output logic [SPINE_STAGES+2:0] step_valid
);

  localparam int STAGES = SPINE_STAGES + 1;

  logic reset_stage_q;
  logic logic_reset_q;
  logic port_reset_q;

  // Stage the local reset. The port registers enter reset one edge before
  // the logic behind them and leave it at the same edge.
  always_ff @(posedge clk) begin
    reset_stage_q <= !rst_n;
    logic_reset_q <= reset_stage_q;
    port_reset_q <= !rst_n || reset_stage_q;
  end

  assign logic_reset = logic_reset_q;
  assign port_reset = port_reset_q;

  // Register the control inputs
  logic       ctl_valid_q;
  logic [1:0] ctl_mode_q;
  logic [2:0] ctl_src_q;
  logic [2:0] tile_id_q;
  logic       send_ready_q;

  always_ff @(posedge clk) begin
    if (logic_reset_q) begin
      ctl_valid_q <= 1'b0;
      ctl_mode_q <= MODE_IDLE;
      ctl_src_q <= '0;
    end else begin
      ctl_valid_q <= ctl_step_valid;
      ctl_mode_q <= ctl_step_mode;
      ctl_src_q <= ctl_step_src;
    end
  end

  always_ff @(posedge clk) begin
    tile_id_q <= tile_id;
  end

  always_ff @(posedge clk) begin
    if (port_reset_q) begin
      send_ready_q <= 1'b0;
    end else begin
      send_ready_q <= ctl_step_valid;
    end
  end

  assign clu_send_ready = send_ready_q;

  // Decode the step
  logic [TILES-1:0] decode_select;
  logic [TILES-1:0] decode_slices;
  logic             decode_cond;
  logic [TILES-1:0] decode_rank;

  always_comb begin
    decode_select = '0;
    if (ctl_valid_q && (ctl_mode_q == MODE_PERM || ctl_mode_q == MODE_BCAST)) begin
      decode_select[ctl_src_q] = 1'b1;
    end
  end

  assign decode_cond = ctl_valid_q && ctl_mode_q == MODE_COND;
  assign decode_slices = decode_cond ? '1 : decode_select;
  assign decode_rank = decode_cond ? TILES'(1) << (tile_id_q - ctl_src_q) : '0;

  // Carry the step to the capture edge. Stage 0 is the send edge and each
  // further stage matches one spine register at the top.
  logic [STAGES-1:0]            stage_valid_q;
  logic [STAGES-1:0][TILES-1:0] stage_select_q;
  logic [STAGES-1:0][TILES-1:0] stage_slices_q;
  logic [STAGES-1:0][TILES-1:0] stage_rank_q;

  always_ff @(posedge clk) begin
    if (logic_reset_q) begin
      stage_valid_q <= '0;
      stage_select_q <= '0;
      stage_slices_q <= '0;
      stage_rank_q <= '0;
    end else begin
      stage_valid_q[0] <= ctl_valid_q;
      stage_select_q[0] <= decode_select;
      stage_slices_q[0] <= decode_slices;
      stage_rank_q[0] <= decode_rank;
      for (int s = 1; s < STAGES; s++) begin
        stage_valid_q[s] <= stage_valid_q[s-1];
        stage_select_q[s] <= stage_select_q[s-1];
        stage_slices_q[s] <= stage_slices_q[s-1];
        stage_rank_q[s] <= stage_rank_q[s-1];
      end
    end
  end

  assign slice_enable = stage_slices_q[STAGES-1];

  // Hold the step for the selector
  logic             capture_valid_q;
  logic [TILES-1:0] capture_select_q;
  logic [TILES-1:0] capture_rank_q;

  always_ff @(posedge clk) begin
    if (logic_reset_q) begin
      capture_valid_q <= 1'b0;
      capture_select_q <= '0;
      capture_rank_q <= '0;
    end else begin
      capture_valid_q <= stage_valid_q[STAGES-1];
      capture_select_q <= stage_select_q[STAGES-1];
      capture_rank_q <= stage_rank_q[STAGES-1];
    end
  end

  assign capture_valid = capture_valid_q;
  assign capture_select = capture_select_q;
  assign capture_rank = capture_rank_q;

  assign step_valid = {capture_valid_q, stage_valid_q, ctl_valid_q};

  // Report an empty tile
  logic step_busy;
  logic empty_q;

  assign step_busy = ctl_valid_q || (|stage_valid_q) || capture_valid_q;

  always_ff @(posedge clk) begin
    if (logic_reset_q) begin
      empty_q <= 1'b1;
    end else begin
      empty_q <= !step_busy && !receive_busy;
    end
  end

  assign ctl_empty = empty_q;

  // Gate the exchange clock. The enable register is placed beside the gate
  // because the gate sees its clock edge early.
  logic root_enable_q;

  always_ff @(posedge clk) begin
    root_enable_q <= ctl_en || ctl_step_valid || step_busy || receive_busy || !rst_n || logic_reset_q;
  end

  icx_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (root_enable_q),
    .test_enable (scan_en),
    .gated_clk   (root_clk)
  );

endmodule
