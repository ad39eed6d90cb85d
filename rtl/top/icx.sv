// Inter-cluster exchange unit

module icx
  import icx_pkg::*;
(
  input  logic                      clk,
  input  logic                      aclk,
  input  logic                      rst_n,
  input  logic                      aresetn,

  // cluster send
  input  logic [TILES-1:0]          clu_send_valid,
  input  logic [TILES-1:0]          clu_send_cond,
  input  logic [TILES*WORD_BITS-1:0] clu_send_data,
  output logic [TILES-1:0]          clu_send_ready,

  // cluster receive
  output logic [TILES-1:0]          clu_recv_valid,
  output logic [TILES*WORD_BITS-1:0] clu_recv_data,
  input  logic [TILES-1:0]          clu_recv_ready,

  // SRF lanes
  input  logic [TILES-1:0]          srf_rd_in_valid,
  input  logic [TILES*SRF_BITS-1:0] srf_rd_in_data,
  output logic [TILES-1:0]          srf_rd_out_valid,
  output logic [TILES*SRF_BITS-1:0] srf_rd_out_data,
  input  logic [TILES-1:0]          srf_wr_in_valid,
  input  logic [TILES*SRF_BITS-1:0] srf_wr_in_data,
  output logic [TILES-1:0]          srf_wr_out_valid,
  output logic [TILES*SRF_BITS-1:0] srf_wr_out_data,

  // register port
  input  logic                      s_axi_awvalid,
  output logic                      s_axi_awready,
  input  logic [11:0]               s_axi_awaddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]                s_axi_awprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                      s_axi_wvalid,
  output logic                      s_axi_wready,
  input  logic [31:0]               s_axi_wdata,
  input  logic [3:0]                s_axi_wstrb,
  output logic                      s_axi_bvalid,
  input  logic                      s_axi_bready,
  output logic [1:0]                s_axi_bresp,
  input  logic                      s_axi_arvalid,
  output logic                      s_axi_arready,
  input  logic [11:0]               s_axi_araddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]                s_axi_arprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                      s_axi_rvalid,
  input  logic                      s_axi_rready,
  output logic [31:0]               s_axi_rdata,
  output logic [1:0]                s_axi_rresp,
  output logic                      irq,

  // test
  input  logic                      scan_en,
  input  logic                      scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0]               scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0]               scan_out
);

  // reset pipeline
  logic [TILES-1:0]           tile_rst_n;
  logic                       handshake_rst_n;
  logic                       sequencer_rst_n;
  logic                       regs_rst_n;
  logic                       bist_rst_n;
  logic [TILES-1:0]           slice_rst_n;
  logic                       core_in_reset;

  // spine, from the send registers and from the centre register
  logic [TILES-1:0]           send_valid;
  logic [TILES-1:0]           send_cond;
  logic [TILES*WORD_BITS-1:0] send_data;
  logic [TILES-1:0]           spine_valid;
  logic [TILES-1:0]           spine_cond;
  logic [TILES*WORD_BITS-1:0] spine_data;

  // spill
  logic [TILES-1:0]           spill_req_valid;
  logic [TILES-1:0]           spill_req_write;
  logic [TILES*8-1:0]         spill_req_addr;
  logic [TILES*WORD_BITS-1:0] spill_req_data;
  logic [TILES-1:0]           spill_rsp_valid;
  logic [TILES*WORD_BITS-1:0] spill_rsp_data;

  // tile control
  logic [TILES-1:0]           ctl_step_valid;
  logic [2*TILES-1:0]         ctl_step_mode;
  logic [3*TILES-1:0]         ctl_step_src;
  logic                       centre_step_valid;
  logic [1:0]                 centre_step_mode;
  logic [3*TILES-1:0]         centre_step_src;
  logic [TILES-1:0]           ctl_en;
  logic [HOLD_BITS*TILES-1:0] ctl_hold;
  logic [TILES-1:0]           ctl_empty;
  logic [TILES-1:0]           tile_empty_q;
  logic [TILES-1:0]           tile_empty;

  // sequencer and registers
  logic                       seq_start;
  logic                       seq_stop;
  logic [7:0]                 prog_start;
  logic [7:0]                 prog_end;
  logic [15:0]                prog_loops;
  logic                       seq_running;
  logic                       seq_holding;
  logic                       seq_done;
  logic                       seq_pipe_busy;
  logic                       ucode_enable;
  logic                       ucode_write;
  logic [7:0]                 ucode_address;
  logic [31:0]                ucode_write_data;
  logic [31:0]                ucode_read_data;

  // BIST
  logic                       bist_start;
  logic                       bist_active;
  logic                       bist_enable;
  logic                       bist_write;
  logic [7:0]                 bist_address;
  logic                       bist_data;
  logic                       bist_clear;
  logic [8:0]                 collar_fail;
  logic                       bist_busy;
  logic                       bist_done;
  logic                       bist_done_flag;
  logic [8:0]                 bist_result;

  // register crossing
  logic                       reg_req;
  logic                       reg_write;
  logic [11:2]                reg_address;
  logic [31:0]                reg_write_data;
  logic [3:0]                 reg_write_strobe;
  logic                       reg_ack;
  logic [1:0]                 reg_resp;
  logic [31:0]                reg_read_data;
  logic                       irq_level;

  icx_reset u_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .tile_rst_n      (tile_rst_n),
    .handshake_rst_n (handshake_rst_n),
    .sequencer_rst_n (sequencer_rst_n),
    .regs_rst_n      (regs_rst_n),
    .bist_rst_n      (bist_rst_n),
    .slice_rst_n     (slice_rst_n),
    .core_in_reset   (core_in_reset)
  );

  // Tiles
  // Each tile drives its own slice of the spine to the centre register and
  // receives the whole spine from it.
  icx_tile u_tile0 (
    .clk              (clk),
    .rst_n            (tile_rst_n[0]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[0 +: 4]),
    .scan_out         (scan_out[0 +: 4]),
    .tile_id          (3'd0),
    .clu_send_valid   (clu_send_valid[0]),
    .clu_send_cond    (clu_send_cond[0]),
    .clu_send_data    (clu_send_data[0 +: 128]),
    .clu_send_ready   (clu_send_ready[0]),
    .clu_recv_valid   (clu_recv_valid[0]),
    .clu_recv_data    (clu_recv_data[0 +: 128]),
    .clu_recv_ready   (clu_recv_ready[0]),
    .srf_rd_in_valid  (srf_rd_in_valid[0]),
    .srf_rd_in_data   (srf_rd_in_data[0 +: 256]),
    .srf_rd_out_valid (srf_rd_out_valid[0]),
    .srf_rd_out_data  (srf_rd_out_data[0 +: 256]),
    .srf_wr_in_valid  (srf_wr_in_valid[0]),
    .srf_wr_in_data   (srf_wr_in_data[0 +: 256]),
    .srf_wr_out_valid (srf_wr_out_valid[0]),
    .srf_wr_out_data  (srf_wr_out_data[0 +: 256]),
    .spine_out_valid  (send_valid[0]),
    .spine_out_cond   (send_cond[0]),
    .spine_out_data   (send_data[0 +: 128]),
    .spine_in_valid   (spine_valid),
    .spine_in_cond    (spine_cond),
    .spine_in_data    (spine_data),
    .spill_req_valid  (spill_req_valid[0]),
    .spill_req_write  (spill_req_write[0]),
    .spill_req_addr   (spill_req_addr[0 +: 8]),
    .spill_req_data   (spill_req_data[0 +: 128]),
    .spill_rsp_valid  (spill_rsp_valid[0]),
    .spill_rsp_data   (spill_rsp_data[0 +: 128]),
    .ctl_step_valid   (ctl_step_valid[0]),
    .ctl_step_mode    (ctl_step_mode[0 +: 2]),
    .ctl_step_src     (ctl_step_src[0 +: 3]),
    .ctl_en           (ctl_en[0]),
    .ctl_hold         (ctl_hold[0 +: 9]),
    .ctl_empty        (ctl_empty[0])
  );

  icx_tile u_tile1 (
    .clk              (clk),
    .rst_n            (tile_rst_n[1]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[4 +: 4]),
    .scan_out         (scan_out[4 +: 4]),
    .tile_id          (3'd1),
    .clu_send_valid   (clu_send_valid[1]),
    .clu_send_cond    (clu_send_cond[1]),
    .clu_send_data    (clu_send_data[128 +: 128]),
    .clu_send_ready   (clu_send_ready[1]),
    .clu_recv_valid   (clu_recv_valid[1]),
    .clu_recv_data    (clu_recv_data[128 +: 128]),
    .clu_recv_ready   (clu_recv_ready[1]),
    .srf_rd_in_valid  (srf_rd_in_valid[1]),
    .srf_rd_in_data   (srf_rd_in_data[256 +: 256]),
    .srf_rd_out_valid (srf_rd_out_valid[1]),
    .srf_rd_out_data  (srf_rd_out_data[256 +: 256]),
    .srf_wr_in_valid  (srf_wr_in_valid[1]),
    .srf_wr_in_data   (srf_wr_in_data[256 +: 256]),
    .srf_wr_out_valid (srf_wr_out_valid[1]),
    .srf_wr_out_data  (srf_wr_out_data[256 +: 256]),
    .spine_out_valid  (send_valid[1]),
    .spine_out_cond   (send_cond[1]),
    .spine_out_data   (send_data[128 +: 128]),
    .spine_in_valid   (spine_valid),
    .spine_in_cond    (spine_cond),
    .spine_in_data    (spine_data),
    .spill_req_valid  (spill_req_valid[1]),
    .spill_req_write  (spill_req_write[1]),
    .spill_req_addr   (spill_req_addr[8 +: 8]),
    .spill_req_data   (spill_req_data[128 +: 128]),
    .spill_rsp_valid  (spill_rsp_valid[1]),
    .spill_rsp_data   (spill_rsp_data[128 +: 128]),
    .ctl_step_valid   (ctl_step_valid[1]),
    .ctl_step_mode    (ctl_step_mode[2 +: 2]),
    .ctl_step_src     (ctl_step_src[3 +: 3]),
    .ctl_en           (ctl_en[1]),
    .ctl_hold         (ctl_hold[9 +: 9]),
    .ctl_empty        (ctl_empty[1])
  );

  icx_tile u_tile2 (
    .clk              (clk),
    .rst_n            (tile_rst_n[2]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[8 +: 4]),
    .scan_out         (scan_out[8 +: 4]),
    .tile_id          (3'd2),
    .clu_send_valid   (clu_send_valid[2]),
    .clu_send_cond    (clu_send_cond[2]),
    .clu_send_data    (clu_send_data[256 +: 128]),
    .clu_send_ready   (clu_send_ready[2]),
    .clu_recv_valid   (clu_recv_valid[2]),
    .clu_recv_data    (clu_recv_data[256 +: 128]),
    .clu_recv_ready   (clu_recv_ready[2]),
    .srf_rd_in_valid  (srf_rd_in_valid[2]),
    .srf_rd_in_data   (srf_rd_in_data[512 +: 256]),
    .srf_rd_out_valid (srf_rd_out_valid[2]),
    .srf_rd_out_data  (srf_rd_out_data[512 +: 256]),
    .srf_wr_in_valid  (srf_wr_in_valid[2]),
    .srf_wr_in_data   (srf_wr_in_data[512 +: 256]),
    .srf_wr_out_valid (srf_wr_out_valid[2]),
    .srf_wr_out_data  (srf_wr_out_data[512 +: 256]),
    .spine_out_valid  (send_valid[2]),
    .spine_out_cond   (send_cond[2]),
    .spine_out_data   (send_data[256 +: 128]),
    .spine_in_valid   (spine_valid),
    .spine_in_cond    (spine_cond),
    .spine_in_data    (spine_data),
    .spill_req_valid  (spill_req_valid[2]),
    .spill_req_write  (spill_req_write[2]),
    .spill_req_addr   (spill_req_addr[16 +: 8]),
    .spill_req_data   (spill_req_data[256 +: 128]),
    .spill_rsp_valid  (spill_rsp_valid[2]),
    .spill_rsp_data   (spill_rsp_data[256 +: 128]),
    .ctl_step_valid   (ctl_step_valid[2]),
    .ctl_step_mode    (ctl_step_mode[4 +: 2]),
    .ctl_step_src     (ctl_step_src[6 +: 3]),
    .ctl_en           (ctl_en[2]),
    .ctl_hold         (ctl_hold[18 +: 9]),
    .ctl_empty        (ctl_empty[2])
  );

  icx_tile u_tile3 (
    .clk              (clk),
    .rst_n            (tile_rst_n[3]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[12 +: 4]),
    .scan_out         (scan_out[12 +: 4]),
    .tile_id          (3'd3),
    .clu_send_valid   (clu_send_valid[3]),
    .clu_send_cond    (clu_send_cond[3]),
    .clu_send_data    (clu_send_data[384 +: 128]),
    .clu_send_ready   (clu_send_ready[3]),
    .clu_recv_valid   (clu_recv_valid[3]),
    .clu_recv_data    (clu_recv_data[384 +: 128]),
    .clu_recv_ready   (clu_recv_ready[3]),
    .srf_rd_in_valid  (srf_rd_in_valid[3]),
    .srf_rd_in_data   (srf_rd_in_data[768 +: 256]),
    .srf_rd_out_valid (srf_rd_out_valid[3]),
    .srf_rd_out_data  (srf_rd_out_data[768 +: 256]),
    .srf_wr_in_valid  (srf_wr_in_valid[3]),
    .srf_wr_in_data   (srf_wr_in_data[768 +: 256]),
    .srf_wr_out_valid (srf_wr_out_valid[3]),
    .srf_wr_out_data  (srf_wr_out_data[768 +: 256]),
    .spine_out_valid  (send_valid[3]),
    .spine_out_cond   (send_cond[3]),
    .spine_out_data   (send_data[384 +: 128]),
    .spine_in_valid   (spine_valid),
    .spine_in_cond    (spine_cond),
    .spine_in_data    (spine_data),
    .spill_req_valid  (spill_req_valid[3]),
    .spill_req_write  (spill_req_write[3]),
    .spill_req_addr   (spill_req_addr[24 +: 8]),
    .spill_req_data   (spill_req_data[384 +: 128]),
    .spill_rsp_valid  (spill_rsp_valid[3]),
    .spill_rsp_data   (spill_rsp_data[384 +: 128]),
    .ctl_step_valid   (ctl_step_valid[3]),
    .ctl_step_mode    (ctl_step_mode[6 +: 2]),
    .ctl_step_src     (ctl_step_src[9 +: 3]),
    .ctl_en           (ctl_en[3]),
    .ctl_hold         (ctl_hold[27 +: 9]),
    .ctl_empty        (ctl_empty[3])
  );

  icx_tile u_tile4 (
    .clk              (clk),
    .rst_n            (tile_rst_n[4]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[16 +: 4]),
    .scan_out         (scan_out[16 +: 4]),
    .tile_id          (3'd4),
    .clu_send_valid   (clu_send_valid[4]),
    .clu_send_cond    (clu_send_cond[4]),
    .clu_send_data    (clu_send_data[512 +: 128]),
    .clu_send_ready   (clu_send_ready[4]),
    .clu_recv_valid   (clu_recv_valid[4]),
    .clu_recv_data    (clu_recv_data[512 +: 128]),
    .clu_recv_ready   (clu_recv_ready[4]),
    .srf_rd_in_valid  (srf_rd_in_valid[4]),
    .srf_rd_in_data   (srf_rd_in_data[1024 +: 256]),
    .srf_rd_out_valid (srf_rd_out_valid[4]),
    .srf_rd_out_data  (srf_rd_out_data[1024 +: 256]),
    .srf_wr_in_valid  (srf_wr_in_valid[4]),
    .srf_wr_in_data   (srf_wr_in_data[1024 +: 256]),
    .srf_wr_out_valid (srf_wr_out_valid[4]),
    .srf_wr_out_data  (srf_wr_out_data[1024 +: 256]),
    .spine_out_valid  (send_valid[4]),
    .spine_out_cond   (send_cond[4]),
    .spine_out_data   (send_data[512 +: 128]),
    .spine_in_valid   (spine_valid),
    .spine_in_cond    (spine_cond),
    .spine_in_data    (spine_data),
    .spill_req_valid  (spill_req_valid[4]),
    .spill_req_write  (spill_req_write[4]),
    .spill_req_addr   (spill_req_addr[32 +: 8]),
    .spill_req_data   (spill_req_data[512 +: 128]),
    .spill_rsp_valid  (spill_rsp_valid[4]),
    .spill_rsp_data   (spill_rsp_data[512 +: 128]),
    .ctl_step_valid   (ctl_step_valid[4]),
    .ctl_step_mode    (ctl_step_mode[8 +: 2]),
    .ctl_step_src     (ctl_step_src[12 +: 3]),
    .ctl_en           (ctl_en[4]),
    .ctl_hold         (ctl_hold[36 +: 9]),
    .ctl_empty        (ctl_empty[4])
  );

  icx_tile u_tile5 (
    .clk              (clk),
    .rst_n            (tile_rst_n[5]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[20 +: 4]),
    .scan_out         (scan_out[20 +: 4]),
    .tile_id          (3'd5),
    .clu_send_valid   (clu_send_valid[5]),
    .clu_send_cond    (clu_send_cond[5]),
    .clu_send_data    (clu_send_data[640 +: 128]),
    .clu_send_ready   (clu_send_ready[5]),
    .clu_recv_valid   (clu_recv_valid[5]),
    .clu_recv_data    (clu_recv_data[640 +: 128]),
    .clu_recv_ready   (clu_recv_ready[5]),
    .srf_rd_in_valid  (srf_rd_in_valid[5]),
    .srf_rd_in_data   (srf_rd_in_data[1280 +: 256]),
    .srf_rd_out_valid (srf_rd_out_valid[5]),
    .srf_rd_out_data  (srf_rd_out_data[1280 +: 256]),
    .srf_wr_in_valid  (srf_wr_in_valid[5]),
    .srf_wr_in_data   (srf_wr_in_data[1280 +: 256]),
    .srf_wr_out_valid (srf_wr_out_valid[5]),
    .srf_wr_out_data  (srf_wr_out_data[1280 +: 256]),
    .spine_out_valid  (send_valid[5]),
    .spine_out_cond   (send_cond[5]),
    .spine_out_data   (send_data[640 +: 128]),
    .spine_in_valid   (spine_valid),
    .spine_in_cond    (spine_cond),
    .spine_in_data    (spine_data),
    .spill_req_valid  (spill_req_valid[5]),
    .spill_req_write  (spill_req_write[5]),
    .spill_req_addr   (spill_req_addr[40 +: 8]),
    .spill_req_data   (spill_req_data[640 +: 128]),
    .spill_rsp_valid  (spill_rsp_valid[5]),
    .spill_rsp_data   (spill_rsp_data[640 +: 128]),
    .ctl_step_valid   (ctl_step_valid[5]),
    .ctl_step_mode    (ctl_step_mode[10 +: 2]),
    .ctl_step_src     (ctl_step_src[15 +: 3]),
    .ctl_en           (ctl_en[5]),
    .ctl_hold         (ctl_hold[45 +: 9]),
    .ctl_empty        (ctl_empty[5])
  );

  icx_tile u_tile6 (
    .clk              (clk),
    .rst_n            (tile_rst_n[6]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[24 +: 4]),
    .scan_out         (scan_out[24 +: 4]),
    .tile_id          (3'd6),
    .clu_send_valid   (clu_send_valid[6]),
    .clu_send_cond    (clu_send_cond[6]),
    .clu_send_data    (clu_send_data[768 +: 128]),
    .clu_send_ready   (clu_send_ready[6]),
    .clu_recv_valid   (clu_recv_valid[6]),
    .clu_recv_data    (clu_recv_data[768 +: 128]),
    .clu_recv_ready   (clu_recv_ready[6]),
    .srf_rd_in_valid  (srf_rd_in_valid[6]),
    .srf_rd_in_data   (srf_rd_in_data[1536 +: 256]),
    .srf_rd_out_valid (srf_rd_out_valid[6]),
    .srf_rd_out_data  (srf_rd_out_data[1536 +: 256]),
    .srf_wr_in_valid  (srf_wr_in_valid[6]),
    .srf_wr_in_data   (srf_wr_in_data[1536 +: 256]),
    .srf_wr_out_valid (srf_wr_out_valid[6]),
    .srf_wr_out_data  (srf_wr_out_data[1536 +: 256]),
    .spine_out_valid  (send_valid[6]),
    .spine_out_cond   (send_cond[6]),
    .spine_out_data   (send_data[768 +: 128]),
    .spine_in_valid   (spine_valid),
    .spine_in_cond    (spine_cond),
    .spine_in_data    (spine_data),
    .spill_req_valid  (spill_req_valid[6]),
    .spill_req_write  (spill_req_write[6]),
    .spill_req_addr   (spill_req_addr[48 +: 8]),
    .spill_req_data   (spill_req_data[768 +: 128]),
    .spill_rsp_valid  (spill_rsp_valid[6]),
    .spill_rsp_data   (spill_rsp_data[768 +: 128]),
    .ctl_step_valid   (ctl_step_valid[6]),
    .ctl_step_mode    (ctl_step_mode[12 +: 2]),
    .ctl_step_src     (ctl_step_src[18 +: 3]),
    .ctl_en           (ctl_en[6]),
    .ctl_hold         (ctl_hold[54 +: 9]),
    .ctl_empty        (ctl_empty[6])
  );

  icx_tile u_tile7 (
    .clk              (clk),
    .rst_n            (tile_rst_n[7]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[28 +: 4]),
    .scan_out         (scan_out[28 +: 4]),
    .tile_id          (3'd7),
    .clu_send_valid   (clu_send_valid[7]),
    .clu_send_cond    (clu_send_cond[7]),
    .clu_send_data    (clu_send_data[896 +: 128]),
    .clu_send_ready   (clu_send_ready[7]),
    .clu_recv_valid   (clu_recv_valid[7]),
    .clu_recv_data    (clu_recv_data[896 +: 128]),
    .clu_recv_ready   (clu_recv_ready[7]),
    .srf_rd_in_valid  (srf_rd_in_valid[7]),
    .srf_rd_in_data   (srf_rd_in_data[1792 +: 256]),
    .srf_rd_out_valid (srf_rd_out_valid[7]),
    .srf_rd_out_data  (srf_rd_out_data[1792 +: 256]),
    .srf_wr_in_valid  (srf_wr_in_valid[7]),
    .srf_wr_in_data   (srf_wr_in_data[1792 +: 256]),
    .srf_wr_out_valid (srf_wr_out_valid[7]),
    .srf_wr_out_data  (srf_wr_out_data[1792 +: 256]),
    .spine_out_valid  (send_valid[7]),
    .spine_out_cond   (send_cond[7]),
    .spine_out_data   (send_data[896 +: 128]),
    .spine_in_valid   (spine_valid),
    .spine_in_cond    (spine_cond),
    .spine_in_data    (spine_data),
    .spill_req_valid  (spill_req_valid[7]),
    .spill_req_write  (spill_req_write[7]),
    .spill_req_addr   (spill_req_addr[56 +: 8]),
    .spill_req_data   (spill_req_data[896 +: 128]),
    .spill_rsp_valid  (spill_rsp_valid[7]),
    .spill_rsp_data   (spill_rsp_data[896 +: 128]),
    .ctl_step_valid   (ctl_step_valid[7]),
    .ctl_step_mode    (ctl_step_mode[14 +: 2]),
    .ctl_step_src     (ctl_step_src[21 +: 3]),
    .ctl_en           (ctl_en[7]),
    .ctl_hold         (ctl_hold[63 +: 9]),
    .ctl_empty        (ctl_empty[7])
  );
  // Spill slices
  for (genvar k = 0; k < TILES; k++) begin : g_slice
    icx_spill_slice u_slice (
      .clk             (clk),
      .rst_n           (slice_rst_n[k]),
      .scan_en         (scan_en),
      .spill_req_valid (spill_req_valid[k]),
      .spill_req_write (spill_req_write[k]),
      .spill_req_addr  (spill_req_addr[8*k +: 8]),
      .spill_req_data  (spill_req_data[WORD_BITS*k +: WORD_BITS]),
      .spill_rsp_valid (spill_rsp_valid[k]),
      .spill_rsp_data  (spill_rsp_data[WORD_BITS*k +: WORD_BITS]),
      .bist_active     (bist_active),
      .bist_enable     (bist_enable),
      .bist_write      (bist_write),
      .bist_address    (bist_address),
      .bist_data       (bist_data),
      .bist_clear      (bist_clear),
      .bist_fail       (collar_fail[k])
    );
  end

  // Spine centre register
  // One register bank at the middle of the spine, so each spine wire crosses
  // half the row in its cycle and every tile pair sees latency five.
  icx_spine_centre u_spine_centre (
    .clk            (clk),
    .scan_en        (scan_en),
    .ctl_step_valid ({TILES{centre_step_valid}}),
    .ctl_step_mode  ({TILES{centre_step_mode}}),
    .ctl_step_src   (centre_step_src),
    .send_valid     (send_valid),
    .send_cond      (send_cond),
    .send_data      (send_data),
    .spine_valid    (spine_valid),
    .spine_cond     (spine_cond),
    .spine_data     (spine_data)
  );

  // Empty flags
  // A step still in the top's control pipeline counts against every tile.
  always_ff @(posedge clk) begin
    if (!regs_rst_n) begin
      tile_empty_q <= '1;
    end else begin
      tile_empty_q <= ctl_empty;
    end
  end

  assign tile_empty = tile_empty_q & ~{TILES{seq_pipe_busy}};

  // Sequencer
  icx_sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (sequencer_rst_n),
    .scan_en          (scan_en),
    .start            (seq_start),
    .stop             (seq_stop),
    .prog_start       (prog_start),
    .prog_end         (prog_end),
    .prog_loops       (prog_loops),
    .running          (seq_running),
    .holding          (seq_holding),
    .done             (seq_done),
    .pipe_busy        (seq_pipe_busy),
    .ucode_enable     (ucode_enable),
    .ucode_write      (ucode_write),
    .ucode_address    (ucode_address),
    .ucode_write_data (ucode_write_data),
    .ucode_read_data  (ucode_read_data),
    .bist_active      (bist_active),
    .bist_enable      (bist_enable),
    .bist_write       (bist_write),
    .bist_address     (bist_address),
    .bist_data        (bist_data),
    .bist_clear       (bist_clear),
    .bist_fail        (collar_fail[8]),
    .ctl_step_valid   (ctl_step_valid),
    .ctl_step_mode    (ctl_step_mode),
    .ctl_step_src     (ctl_step_src),
    .ctl_en           (ctl_en),
    .centre_step_valid (centre_step_valid),
    .centre_step_mode (centre_step_mode),
    .centre_step_src  (centre_step_src),
    .ctl_hold         (ctl_hold)
  );

  // BIST
  icx_bist u_bist (
    .clk          (clk),
    .rst_n        (bist_rst_n),
    .scan_en      (scan_en),
    .start        (bist_start),
    .collar_fail  (collar_fail),
    .bist_active  (bist_active),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_clear   (bist_clear),
    .busy         (bist_busy),
    .done         (bist_done),
    .done_flag    (bist_done_flag),
    .result       (bist_result)
  );

  // Registers
  icx_regs u_regs (
    .clk              (clk),
    .rst_n            (regs_rst_n),
    .handshake_rst_n  (handshake_rst_n),
    .core_in_reset    (core_in_reset),
    .scan_en          (scan_en),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_address      (reg_address),
    .reg_write_data   (reg_write_data),
    .reg_write_strobe (reg_write_strobe),
    .reg_ack          (reg_ack),
    .reg_resp         (reg_resp),
    .reg_read_data    (reg_read_data),
    .seq_start        (seq_start),
    .seq_stop         (seq_stop),
    .prog_start       (prog_start),
    .prog_end         (prog_end),
    .prog_loops       (prog_loops),
    .seq_running      (seq_running),
    .seq_holding      (seq_holding),
    .seq_done         (seq_done),
    .ucode_enable     (ucode_enable),
    .ucode_write      (ucode_write),
    .ucode_address    (ucode_address),
    .ucode_write_data (ucode_write_data),
    .ucode_read_data  (ucode_read_data),
    .bist_start       (bist_start),
    .bist_busy        (bist_busy),
    .bist_done        (bist_done),
    .bist_done_flag   (bist_done_flag),
    .bist_result      (bist_result),
    .tile_empty       (tile_empty),
    .irq_level        (irq_level)
  );

  // AXI4-Lite port
  icx_axi_port u_axi_port (
    .aclk             (aclk),
    .aresetn          (aresetn),
    .scan_en          (scan_en),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .irq              (irq),
    .core_in_reset    (core_in_reset),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_address      (reg_address),
    .reg_write_data   (reg_write_data),
    .reg_write_strobe (reg_write_strobe),
    .reg_ack          (reg_ack),
    .reg_resp         (reg_resp),
    .reg_read_data    (reg_read_data),
    .irq_level        (irq_level)
  );

  // Top chains are stitched after synthesis
  assign scan_out[TILES*TILE_SCAN_CHAINS +: TOP_SCAN_CHAINS] = '0;

endmodule
