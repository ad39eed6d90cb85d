// Exchange tile

module icx_tile
  import icx_pkg::*;
#(
  parameter int FIFO_DEPTH = 14,
  parameter int SPINE_STAGES = 1
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                           scan_mode,
  input  logic [TILE_SCAN_CHAINS-1:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TILE_SCAN_CHAINS-1:0]    scan_out,
  input  logic [2:0]                     tile_id,

  input  logic                           clu_send_valid,
  input  logic                           clu_send_cond,
  input  logic [WORD_BITS-1:0]           clu_send_data,
  output logic                           clu_send_ready,
  output logic                           clu_recv_valid,
  output logic [WORD_BITS-1:0]           clu_recv_data,
  input  logic                           clu_recv_ready,

  input  logic                           srf_rd_in_valid,
  input  logic [SRF_BITS-1:0]            srf_rd_in_data,
  output logic                           srf_rd_out_valid,
  output logic [SRF_BITS-1:0]            srf_rd_out_data,
  input  logic                           srf_wr_in_valid,
  input  logic [SRF_BITS-1:0]            srf_wr_in_data,
  output logic                           srf_wr_out_valid,
  output logic [SRF_BITS-1:0]            srf_wr_out_data,

  output logic                           spine_out_valid,
  output logic                           spine_out_cond,
  output logic [WORD_BITS-1:0]           spine_out_data,
  input  logic [TILES-1:0]               spine_in_valid,
  input  logic [TILES-1:0]               spine_in_cond,
  input  logic [TILES*WORD_BITS-1:0]     spine_in_data,

  output logic                           spill_req_valid,
  output logic                           spill_req_write,
  output logic [7:0]                     spill_req_addr,
  output logic [WORD_BITS-1:0]           spill_req_data,
  input  logic                           spill_rsp_valid,
  input  logic [WORD_BITS-1:0]           spill_rsp_data,

  input  logic                           ctl_step_valid,
  input  logic [1:0]                     ctl_step_mode,
  input  logic [2:0]                     ctl_step_src,
  input  logic                           ctl_en,
  output logic [HOLD_BITS-1:0]           ctl_hold,
  output logic                           ctl_empty
);

  localparam int LATENCY = 4 + SPINE_STAGES;

  // Tie off scan_out until the chains are stitched
  assign scan_out = '0;

  logic                            root_clk;
  logic                            logic_reset;
  logic                            port_reset;
  logic                            receive_busy;
  logic [TILES-1:0]                slice_enable;
  logic                            capture_valid;
  logic [TILES-1:0]                capture_select;
  logic [TILES-1:0]                capture_rank;
  logic [LATENCY-2:0]              step_valid;
  logic [TILES-1:0]                slice_valid;
  logic [TILES-1:0]                slice_cond;
  logic [TILES-1:0][WORD_BITS-1:0] slice_word;
  logic                            recv_valid;
  logic [WORD_BITS-1:0]            recv_data;

  icx_tile_ctrl #(
    .SPINE_STAGES (SPINE_STAGES)
  ) u_ctrl (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .tile_id        (tile_id),
    .ctl_step_valid (ctl_step_valid),
    .ctl_step_mode  (ctl_step_mode),
    .ctl_step_src   (ctl_step_src),
    .ctl_en         (ctl_en),
    .ctl_empty      (ctl_empty),
    .receive_busy   (receive_busy),
    .root_clk       (root_clk),
    .logic_reset    (logic_reset),
    .port_reset     (port_reset),
    .clu_send_ready (clu_send_ready),
    .slice_enable   (slice_enable),
    .capture_valid  (capture_valid),
    .capture_select (capture_select),
    .capture_rank   (capture_rank),
    .step_valid     (step_valid)
  );

  icx_tile_send u_send (
    .clk             (clk),
    .root_clk        (root_clk),
    .scan_en         (scan_en),
    .logic_reset     (logic_reset),
    .clu_send_ready  (clu_send_ready),
    .clu_send_valid  (clu_send_valid),
    .clu_send_cond   (clu_send_cond),
    .clu_send_data   (clu_send_data),
    .spine_out_valid (spine_out_valid),
    .spine_out_cond  (spine_out_cond),
    .spine_out_data  (spine_out_data)
  );

  icx_tile_capture u_capture (
    .clk            (clk),
    .root_clk       (root_clk),
    .scan_en        (scan_en),
    .logic_reset    (logic_reset),
    .slice_enable   (slice_enable),
    .spine_in_valid (spine_in_valid),
    .spine_in_cond  (spine_in_cond),
    .spine_in_data  (spine_in_data),
    .slice_valid    (slice_valid),
    .slice_cond     (slice_cond),
    .slice_word     (slice_word)
  );

  icx_tile_select u_select (
    .clk            (clk),
    .root_clk       (root_clk),
    .scan_en        (scan_en),
    .logic_reset    (logic_reset),
    .slice_valid    (slice_valid),
    .slice_cond     (slice_cond),
    .slice_word     (slice_word),
    .capture_valid  (capture_valid),
    .capture_select (capture_select),
    .capture_rank   (capture_rank),
    .recv_valid     (recv_valid),
    .recv_data      (recv_data)
  );

  icx_tile_recv #(
    .FIFO_DEPTH (FIFO_DEPTH),
    .LATENCY    (LATENCY)
  ) u_recv (
    .clk             (clk),
    .root_clk        (root_clk),
    .scan_en         (scan_en),
    .logic_reset     (logic_reset),
    .port_reset      (port_reset),
    .recv_valid      (recv_valid),
    .recv_data       (recv_data),
    .step_valid      (step_valid),
    .clu_recv_valid  (clu_recv_valid),
    .clu_recv_data   (clu_recv_data),
    .clu_recv_ready  (clu_recv_ready),
    .spill_req_valid (spill_req_valid),
    .spill_req_write (spill_req_write),
    .spill_req_addr  (spill_req_addr),
    .spill_req_data  (spill_req_data),
    .spill_rsp_valid (spill_rsp_valid),
    .spill_rsp_data  (spill_rsp_data),
    .ctl_hold        (ctl_hold),
    .receive_busy    (receive_busy)
  );

  icx_tile_srf u_srf_rd (
    .clk        (clk),
    .scan_en    (scan_en),
    .port_reset (port_reset),
    .in_valid   (srf_rd_in_valid),
    .in_data    (srf_rd_in_data),
    .out_valid  (srf_rd_out_valid),
    .out_data   (srf_rd_out_data)
  );

  icx_tile_srf u_srf_wr (
    .clk        (clk),
    .scan_en    (scan_en),
    .port_reset (port_reset),
    .in_valid   (srf_wr_in_valid),
    .in_data    (srf_wr_in_data),
    .out_valid  (srf_wr_out_valid),
    .out_data   (srf_wr_out_data)
  );

endmodule
