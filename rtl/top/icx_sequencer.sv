// Microcode sequencer

module icx_sequencer
  import icx_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // commands and program
  input  logic                         start,
  input  logic                         stop,
  input  logic [7:0]                   prog_start,
  input  logic [7:0]                   prog_end,
  input  logic [15:0]                  prog_loops,
  output logic                         running,
  output logic                         holding,
  output logic                         done,
  output logic                         pipe_busy,

  // microcode load path
  input  logic                         ucode_enable,
  input  logic                         ucode_write,
  input  logic [7:0]                   ucode_address,
  input  logic [31:0]                  ucode_write_data,
  output logic [31:0]                  ucode_read_data,

  // march broadcast
  input  logic                         bist_active,
  input  logic                         bist_enable,
  input  logic                         bist_write,
  input  logic [7:0]                   bist_address,
  input  logic                         bist_data,
  input  logic                         bist_clear,
  output logic                         bist_fail,

  // tile control
  output logic [TILES-1:0]             ctl_step_valid,
  output logic [2*TILES-1:0]           ctl_step_mode,
  output logic [3*TILES-1:0]           ctl_step_src,
  output logic [TILES-1:0]             ctl_en,
  output logic                         centre_step_valid,
  output logic [1:0]                   centre_step_mode,
  output logic [3*TILES-1:0]           centre_step_src,
  input  logic [HOLD_BITS*TILES-1:0]   ctl_hold
);

  // Exchange latency L, which sets the enable tail: four edges and the
  // spine centre register
  localparam int LATENCY = 5;

  // Hold loop delay K: three edges from the decision to the tile's control input registers, and three from the
  // tile's hold register through the collection and maximum registers to the decision.
  localparam int HOLD_WINDOW = 6;

  localparam int COUNT_BITS = 3;

  // fetch and decision state
  logic                 run_q;
  logic                 fetch_q;
  logic [7:0]           pc_q;
  logic [15:0]          passes_left_q;
  logic                 forever_q;
  logic                 fetched_valid_q;
  logic                 fetched_last_q;
  logic [7:0]           fetched_address_q;
  logic                 step_valid_q;
  logic                 step_last_q;
  logic [25:0]          step_q;
  logic [2:0]           tail_q;
  logic [1:0]           shadow_q;

  // decision register
  logic                 decision_valid_q;
  logic                 decision_en_q;
  logic [25:0]          decision_word_q;

  // per-tile stage
  logic [TILES-1:0]     stage_valid_q;
  logic [TILES-1:0]     stage_en_q;
  logic                 output_valid_q;
  logic [1:0]           stage_mode_q [TILES];
  logic [2:0]           stage_src_q [TILES];

  // hold collection
  logic [TILES-1:0][HOLD_BITS-1:0] hold_in_q;
  logic [TILES-1:0]     hold_high_q;
  logic [TILES-1:0][COUNT_BITS-1:0] hold_low_q;
  logic [TILES-1:0]     hold_over;
  logic [HOLD_WINDOW-1:0] not_ready_q;
  logic [COUNT_BITS-1:0] not_ready_count;

  // SRAM path
  logic                 func_enable;
  logic                 func_write;
  logic [7:0]           func_address;
  logic                 sram_enable;
  logic                 sram_write;
  logic [7:0]           sram_address;
  logic [31:0]          sram_write_data;
  logic [31:0]          sram_read_data;

  logic                 hold_needed;
  logic                 go;
  logic                 issue;
  logic                 finish;
  logic                 step_load;
  logic                 fetch_advance;
  logic                 at_end;
  logic                 last_fetch;

  // leaf clocks
  logic [TILES-1:0]     hold_pending;
  logic [TILES-1:0]     hold_enable;
  logic [TILES-1:0]     hold_clk;
  logic                 program_enable;
  logic                 program_clk;
  logic                 decision_load;
  logic                 decision_clk;
  logic                 stage_enable;
  logic                 stage_clk;
  logic [TILES-1:0]     tile_reset_q;
  logic [TILES-1:0]     output_enable;
  logic [TILES-1:0]     output_clk;

  // Gate the collection registers, one gate for each tile
  // A tile's collection register changes only while its ctl_hold or the
  // register itself is nonzero, so the gate is open exactly then, and in
  // reset. Every term comes from the tile's hold register or from registers
  // beside the gate: a term from the centre of the top reached the gate's
  // enable after its early clock edge. The split registers load every cycle
  // on the free clock, so that they can stand by the decision, which reads
  // them, while the collection registers stand by the ports.
  for (genvar k = 0; k < TILES; k++) begin : g_hold
    logic hold_reset_q;

    always_ff @(posedge clk) begin
      hold_reset_q <= !rst_n;
    end
    assign tile_reset_q[k] = hold_reset_q;

    assign hold_pending[k] = |hold_in_q[k];
    assign hold_enable[k] = hold_reset_q | (|ctl_hold[HOLD_BITS*k +: HOLD_BITS]) | hold_pending[k];

    icx_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (hold_enable[k]),
      .test_enable (scan_en),
      .gated_clk   (hold_clk[k])
    );

    always_ff @(posedge hold_clk[k]) begin
      if (hold_reset_q) begin
        hold_in_q[k] <= '0;
      end else begin
        hold_in_q[k] <= ctl_hold[HOLD_BITS*k +: HOLD_BITS];
      end
    end
  end

  // Split the hold requests
  // The largest request exceeds the count exactly when some request does,
  // so each request is compared alone and no maximum is formed. The count is
  // at most HOLD_WINDOW, so a request is split into its bits above the
  // count's width, kept as one flag, and its low bits.
  for (genvar k = 0; k < TILES; k++) begin : g_split
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hold_low_q[k] <= '0;
        hold_high_q[k] <= 1'b0;
      end else begin
        hold_high_q[k] <= |hold_in_q[k][HOLD_BITS-1:COUNT_BITS];
        hold_low_q[k] <= hold_in_q[k][COUNT_BITS-1:0];
      end
    end
  end

  // Count the not-ready cycles issued within the loop delay
  always_comb begin
    not_ready_count = '0;
    for (int i = 0; i < HOLD_WINDOW; i++) begin
      not_ready_count = not_ready_count + COUNT_BITS'(not_ready_q[i]);
    end
  end

  always_comb begin
    for (int k = 0; k < TILES; k++) begin
      hold_over[k] = hold_high_q[k] | (hold_low_q[k] > not_ready_count);
    end
  end

  assign hold_needed = |hold_over;

  // Decide the step
  assign go = run_q & step_valid_q & ~hold_needed & ~stop;
  assign issue = go & (step_q[1:0] != MODE_IDLE);
  assign finish = run_q & (stop | (go & step_last_q));
  assign step_load = ~step_valid_q | go;
  assign fetch_advance = ~fetched_valid_q | step_load;
  assign at_end = pc_q == prog_end;
  assign last_fetch = at_end & ~forever_q & (passes_left_q == 16'd1);

  // Run state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_q <= 1'b0;
      fetch_q <= 1'b0;
      fetched_valid_q <= 1'b0;
      step_valid_q <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= finish;
      if (start && !run_q) begin
        run_q <= 1'b1;
        fetch_q <= 1'b1;
        fetched_valid_q <= 1'b0;
        step_valid_q <= 1'b0;
      end else if (finish) begin
        run_q <= 1'b0;
        fetch_q <= 1'b0;
        fetched_valid_q <= 1'b0;
        step_valid_q <= 1'b0;
      end else if (run_q) begin
        if (fetch_advance) begin
          fetched_valid_q <= fetch_q;
        end
        if (fetch_advance && last_fetch) begin
          fetch_q <= 1'b0;
        end
        if (step_load) begin
          step_valid_q <= fetched_valid_q;
        end
      end
    end
  end

  // Gate the fetch registers from a start or a run
  assign program_enable = start | run_q;

  icx_clock_gate u_program_gate (
    .clk         (clk),
    .enable      (program_enable),
    .test_enable (scan_en),
    .gated_clk   (program_clk)
  );

  // Program counter and passes
  always_ff @(posedge program_clk) begin
    if (start && !run_q) begin
      pc_q <= prog_start;
      passes_left_q <= prog_loops;
      forever_q <= prog_loops == 16'd0;
    end else if (run_q && fetch_q && fetch_advance) begin
      pc_q <= at_end ? prog_start : pc_q + 8'd1;
      if (at_end && !forever_q) begin
        passes_left_q <= passes_left_q - 16'd1;
      end
    end
  end

  // Fetched word and step held for the decision
  always_ff @(posedge program_clk) begin
    if (run_q && fetch_advance) begin
      fetched_address_q <= pc_q;
      fetched_last_q <= last_fetch;
    end
    if (run_q && step_load) begin
      step_q <= sram_read_data[25:0];
      step_last_q <= fetched_last_q;
    end
  end

  // Read the held step again while the decision waits, because the macro output is lost after a disabled edge
  assign func_enable = run_q | ucode_enable;
  assign func_write = ~run_q & ucode_write;
  assign func_address = !run_q ? ucode_address : fetch_advance ? pc_q : fetched_address_q;

  icx_bist_collar #(
    .WIDTH (32)
  ) u_collar (
    .clk             (clk),
    .rst_n           (rst_n),
    .bist_active     (bist_active),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_data       (bist_data),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail),
    .func_enable     (func_enable),
    .func_write      (func_write),
    .func_address    (func_address),
    .func_write_data (ucode_write_data),
    .sram_enable     (sram_enable),
    .sram_write      (sram_write),
    .sram_address    (sram_address),
    .sram_write_data (sram_write_data),
    .sram_read_data  (sram_read_data)
  );

  icx_sram_ucode u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (sram_read_data)
  );

  assign ucode_read_data = sram_read_data;

  // Decision register and enable tail
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_valid_q <= 1'b0;
      decision_en_q <= 1'b0;
      tail_q <= '0;
      not_ready_q <= '1;
      shadow_q <= '0;
    end else begin
      decision_valid_q <= issue;
      decision_en_q <= run_q | (tail_q != '0);
      not_ready_q <= {not_ready_q[HOLD_WINDOW-2:0], ~issue};
      shadow_q <= {shadow_q[0], output_valid_q};
      if (run_q) begin
        tail_q <= 3'(LATENCY);
      end else if (tail_q != '0) begin
        tail_q <= tail_q - 3'd1;
      end
    end
  end

  // Gate the decision word from a held step that is not idle
  assign decision_load = run_q & step_valid_q & (step_q[1:0] != MODE_IDLE);

  icx_clock_gate u_decision_gate (
    .clk         (clk),
    .enable      (decision_load),
    .test_enable (scan_en),
    .gated_clk   (decision_clk)
  );

  always_ff @(posedge decision_clk) begin
    if (issue) begin
      decision_word_q <= step_q;
    end
  end

  // Per-tile control pipeline
  // Mode and source are forced to zero with the valid low, so that no tile decodes a stale step.
  // The output valids stand by their tiles, so the sequencer reads its own
  // copy of their OR, which equals it in every cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= '0;
      stage_en_q <= '0;
      output_valid_q <= 1'b0;
    end else begin
      output_valid_q <= |stage_valid_q;
      for (int k = 0; k < TILES; k++) begin
        stage_valid_q[k] <= decision_valid_q;
        stage_en_q[k] <= decision_en_q;
      end
    end
  end

  // Gate the stage fields and the centre's copy
  // Every field is zero unless its valid is set, so a stage copy can change
  // only while the decision or a stage valid is set, and the centre's copy
  // only while a stage valid or its own valid is set.
  assign stage_enable = !rst_n | decision_valid_q | (|stage_valid_q) | output_valid_q;

  icx_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      centre_step_mode <= MODE_IDLE;
      centre_step_src <= '0;
      for (int k = 0; k < TILES; k++) begin
        stage_mode_q[k] <= MODE_IDLE;
        stage_src_q[k] <= '0;
      end
    end else begin
      // The step as the tiles' control inputs see it, for the spine centre
      centre_step_mode <= stage_mode_q[0];
      for (int k = 0; k < TILES; k++) begin
        centre_step_src[3*k +: 3] <= stage_src_q[k];
      end
      for (int k = 0; k < TILES; k++) begin
        stage_mode_q[k] <= decision_valid_q ? decision_word_q[1:0] : MODE_IDLE;
        if (!decision_valid_q) begin
          stage_src_q[k] <= '0;
        end else if (decision_word_q[1:0] == MODE_PERM) begin
          stage_src_q[k] <= decision_word_q[3*k+2 +: 3];
        end else begin
          stage_src_q[k] <= decision_word_q[4:2];
        end
      end
    end
  end

  // Each tile's output copy
  // The copy stands by the tile's control pins, so it is reset by the term
  // registered beside the tile's hold gate rather than by the sequencer's
  // reset, from the second cycle of a reset of at least 16 cycles until one
  // cycle after it; the stage copies hold zeros then, so it loads the same.
  // Its fields change only while its own stage or output valid is set, so
  // each tile has a gate of its own, whose every term comes from registers
  // of that tile.
  for (genvar k = 0; k < TILES; k++) begin : g_control
    always_ff @(posedge clk) begin
      if (tile_reset_q[k]) begin
        ctl_step_valid[k] <= 1'b0;
        ctl_en[k] <= 1'b0;
      end else begin
        ctl_step_valid[k] <= stage_valid_q[k];
        ctl_en[k] <= stage_en_q[k];
      end
    end

    assign output_enable[k] = tile_reset_q[k] | stage_valid_q[k] | ctl_step_valid[k];

    icx_clock_gate u_output_gate (
      .clk         (clk),
      .enable      (output_enable[k]),
      .test_enable (scan_en),
      .gated_clk   (output_clk[k])
    );

    always_ff @(posedge output_clk[k]) begin
      if (tile_reset_q[k]) begin
        ctl_step_mode[2*k +: 2] <= '0;
        ctl_step_src[3*k +: 3] <= '0;
      end else begin
        ctl_step_mode[2*k +: 2] <= stage_mode_q[k];
        ctl_step_src[3*k +: 3] <= stage_src_q[k];
      end
    end
  end

  assign centre_step_valid = output_valid_q;

  // Status
  assign running = run_q;
  assign holding = run_q & hold_needed;
  assign pipe_busy = decision_valid_q | (|stage_valid_q) | output_valid_q | (|shadow_q);

endmodule
