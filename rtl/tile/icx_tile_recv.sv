// Receive FIFO, spill store and hold

module icx_tile_recv
  import icx_pkg::*;
#(
  parameter int FIFO_DEPTH = 14,
  parameter int LATENCY = 4
) (
  input  logic                   clk,
  input  logic                   root_clk,
  input  logic                   scan_en,
  input  logic                   logic_reset,
  input  logic                   port_reset,

  input  logic                   recv_valid,
  input  logic [WORD_BITS-1:0]   recv_data,
  input  logic [LATENCY-2:0]     step_valid,

  output logic                   clu_recv_valid,
  output logic [WORD_BITS-1:0]   clu_recv_data,
  input  logic                   clu_recv_ready,

  output logic                   spill_req_valid,
  output logic                   spill_req_write,
  output logic [7:0]             spill_req_addr,
  output logic [WORD_BITS-1:0]   spill_req_data,
  input  logic                   spill_rsp_valid,
  input  logic [WORD_BITS-1:0]   spill_rsp_data,

  output logic [HOLD_BITS-1:0]   ctl_hold,
  output logic                   receive_busy
);

  localparam int INDEX_BITS = $clog2(FIFO_DEPTH);
  localparam int COUNT_BITS = $clog2(FIFO_DEPTH + 1);
  localparam int ADDRESS_BITS = $clog2(SPILL_DEPTH);
  localparam int STORE_BITS = $clog2(SPILL_DEPTH + 1);
  localparam int READ_LATENCY = 4;
  localparam int IDLE_BITS = $clog2(LATENCY + 1);

  // Near full must leave room for every word placed before a hold reaches
  // this tile. That is LATENCY steps in its own stages, plus the steps that
  // the sequencer decides before it sees the request, which takes
  // TOP_DOWN_EDGES from its decision to the control input registers and
  // TOP_UP_EDGES from ctl_hold back to the decision. Two words are kept
  // spare, so the margin is L + 8, or 12 at L = 4.
  localparam int TOP_DOWN_EDGES = 3;
  localparam int TOP_UP_EDGES = 3;
  localparam int TOP_LOOP_CYCLES = TOP_DOWN_EDGES + TOP_UP_EDGES + 2;
  localparam int HOLD_MARGIN = LATENCY + TOP_LOOP_CYCLES;
  localparam int HOLD_THRESHOLD = SPILL_DEPTH - HOLD_MARGIN;

  logic                    port_valid_q;
  logic [WORD_BITS-1:0]    port_data_q;
  logic                    port_clk;

  logic [COUNT_BITS-1:0]   fifo_count_q;
  logic                    fifo_empty_q;
  logic [INDEX_BITS-1:0]   fifo_tail_q;
  logic [FIFO_DEPTH-1:0]   fifo_read_select_q;
  logic [FIFO_DEPTH-1:0]   fifo_filled_q;
  logic [WORD_BITS-1:0]    fifo_head;
  logic [FIFO_DEPTH-1:0]   fifo_write_select;
  logic [FIFO_DEPTH-1:0]   fifo_fill_select;

  logic [STORE_BITS-1:0]   store_count_q;
  logic [ADDRESS_BITS-1:0] store_write_address_q;
  logic [ADDRESS_BITS-1:0] store_read_address_q;
  logic [READ_LATENCY-1:0] read_pipe_q;
  logic [READ_LATENCY-1:0][INDEX_BITS-1:0] read_entry_q;

  logic                    spill_valid_q;
  logic                    spill_write_q;
  logic [ADDRESS_BITS-1:0] spill_address_q;
  logic [WORD_BITS-1:0]    spill_data_q;
  logic                    spill_clk;

  logic                    ready_q;
  logic [HOLD_BITS-1:0]    hold_q;

  // Decode occupancy. The FIFO count includes entries reserved by reads in
  // flight, and its empty flag has its own register because it selects
  // every bit of the port register.
  logic                  fifo_empty;
  logic                  fifo_full;
  logic                  store_empty;
  logic                  head_filled;
  logic [FIFO_DEPTH-1:0] tail_select;

  assign fifo_empty = fifo_empty_q;
  assign fifo_full = fifo_count_q == COUNT_BITS'(FIFO_DEPTH);
  assign store_empty = store_count_q == '0;
  assign head_filled = |(fifo_filled_q & fifo_read_select_q);
  assign tail_select = FIFO_DEPTH'(1) << fifo_tail_q;

  // Place the arriving word. FIFO room is judged before this edge's pop,
  // which keeps the cluster's ready out of the spill request path.
  logic queue_open;
  logic to_queue;
  logic to_store;
  logic bypass;
  logic has_source;

  assign queue_open = store_empty && !fifo_full;
  assign to_queue = recv_valid && queue_open;
  assign to_store = recv_valid && !queue_open;
  assign bypass = to_queue && fifo_empty;
  assign has_source = head_filled || bypass;

  // Issue a refill read in a cycle without an arrival. The read reserves
  // the tail entry now and its response fills that entry later.
  logic read_issue;
  logic response_due;
  logic response_fill;

  assign read_issue = !recv_valid && !store_empty && !fifo_full;
  assign response_due = read_pipe_q[READ_LATENCY-1];
  assign response_fill = response_due && spill_rsp_valid;

  // Precompute both outcomes of the cluster's ready, which arrives late and
  // only selects between them.
  logic                  pop_if_taken;
  logic                  pop_if_kept;
  logic                  push_if_taken;
  logic                  push_if_kept;
  logic                  advance_if_taken;
  logic                  advance_if_kept;
  logic [COUNT_BITS-1:0] count_if_taken;
  logic [COUNT_BITS-1:0] count_if_kept;
  logic [INDEX_BITS-1:0] tail_next;
  logic                  pop;
  logic                  push;
  logic                  advance;
  logic                  port_load;

  assign pop_if_taken = head_filled;
  assign pop_if_kept = head_filled && !port_valid_q;
  assign push_if_taken = to_queue && !fifo_empty;
  assign push_if_kept = to_queue && (!fifo_empty || port_valid_q);
  assign advance_if_taken = push_if_taken || read_issue;
  assign advance_if_kept = push_if_kept || read_issue;
  assign count_if_taken = fifo_count_q + COUNT_BITS'(advance_if_taken) - COUNT_BITS'(pop_if_taken);
  assign count_if_kept = fifo_count_q + COUNT_BITS'(advance_if_kept) - COUNT_BITS'(pop_if_kept);
  assign tail_next = (fifo_tail_q == INDEX_BITS'(FIFO_DEPTH - 1)) ? '0 : fifo_tail_q + 1'b1;

  assign pop = clu_recv_ready ? pop_if_taken : pop_if_kept;
  assign push = clu_recv_ready ? push_if_taken : push_if_kept;
  assign advance = clu_recv_ready ? advance_if_taken : advance_if_kept;
  assign port_load = has_source && (clu_recv_ready || !port_valid_q);

  // Update the FIFO pointers and filled bits
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      fifo_count_q <= '0;
      fifo_empty_q <= 1'b1;
      fifo_tail_q <= '0;
      fifo_read_select_q <= FIFO_DEPTH'(1);
      fifo_filled_q <= '0;
    end else begin
      fifo_count_q <= clu_recv_ready ? count_if_taken : count_if_kept;
      fifo_empty_q <= clu_recv_ready ? count_if_taken == '0 : count_if_kept == '0;
      if (advance) begin
        fifo_tail_q <= tail_next;
      end
      if (pop) begin
        fifo_read_select_q <= {fifo_read_select_q[FIFO_DEPTH-2:0], fifo_read_select_q[FIFO_DEPTH-1]};
      end
      fifo_filled_q <= (fifo_filled_q & ~(pop ? fifo_read_select_q : '0)) | (push ? tail_select : '0) | (response_fill ? fifo_fill_select : '0);
    end
  end

  // Write the entries. The tail is written whenever the arrival might be
  // pushed, which is harmless because the tail entry is free.
  // The reserved entry is written in the cycle its response is due, from the
  // read pipe alone, because the response valid arrives half a cycle late
  // for a clock-gate enable. Only a response that came marks the entry filled.
  assign fifo_write_select = push_if_kept ? tail_select : '0;
  assign fifo_fill_select = response_due ? FIFO_DEPTH'(1) << read_entry_q[READ_LATENCY-1] : '0;

  icx_tile_fifo #(
    .FIFO_DEPTH (FIFO_DEPTH)
  ) u_fifo (
    .root_clk     (root_clk),
    .scan_en      (scan_en),
    .write_select (fifo_write_select),
    .write_data   (recv_data),
    .fill_select  (fifo_fill_select),
    .fill_data    (spill_rsp_data),
    .read_select  (fifo_read_select_q),
    .head_data    (fifo_head)
  );

  // Load the port register
  always_ff @(posedge clk) begin
    if (port_reset) begin
      port_valid_q <= 1'b0;
    end else begin
      port_valid_q <= clu_recv_ready ? has_source : (port_valid_q || has_source);
    end
  end

  icx_clock_gate u_port_gate (
    .clk         (root_clk),
    .enable      (port_load),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data_q <= fifo_empty ? recv_data : fifo_head;
  end

  assign clu_recv_valid = port_valid_q;
  assign clu_recv_data = port_data_q;

  // Update the store pointers and the read pipe
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      store_count_q <= '0;
      store_write_address_q <= '0;
      store_read_address_q <= '0;
      read_pipe_q <= '0;
      read_entry_q <= '0;
    end else begin
      store_count_q <= store_count_q + STORE_BITS'(to_store) - STORE_BITS'(read_issue);
      if (to_store) begin
        store_write_address_q <= store_write_address_q + 1'b1;
      end
      if (read_issue) begin
        store_read_address_q <= store_read_address_q + 1'b1;
      end
      read_pipe_q <= {read_pipe_q[READ_LATENCY-2:0], read_issue};
      read_entry_q <= {read_entry_q[READ_LATENCY-2:0], fifo_tail_q};
    end
  end

  // Register the spill request
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      spill_valid_q <= 1'b0;
      spill_write_q <= 1'b0;
      spill_address_q <= '0;
    end else begin
      spill_valid_q <= to_store || read_issue;
      spill_write_q <= to_store;
      spill_address_q <= to_store ? store_write_address_q : store_read_address_q;
    end
  end

  icx_clock_gate u_spill_gate (
    .clk         (root_clk),
    .enable      (to_store),
    .test_enable (scan_en),
    .gated_clk   (spill_clk)
  );

  always_ff @(posedge spill_clk) begin
    spill_data_q <= recv_data;
  end

  assign spill_req_valid = spill_valid_q;
  assign spill_req_write = spill_write_q;
  assign spill_req_addr = spill_address_q;
  assign spill_req_data = spill_data_q;

  // Count the backlog and the idle steps already on their way
  logic [HOLD_BITS-1:0] backlog;
  logic [IDLE_BITS-1:0] idle_steps;
  logic                 near_full;
  logic [HOLD_BITS-1:0] hold_next;

  assign backlog = HOLD_BITS'(fifo_count_q) + HOLD_BITS'(store_count_q);
  assign near_full = store_count_q >= STORE_BITS'(HOLD_THRESHOLD);

  always_comb begin
    idle_steps = IDLE_BITS'(!recv_valid);
    for (int s = 0; s < LATENCY - 1; s++) begin
      idle_steps = idle_steps + IDLE_BITS'(!step_valid[s]);
    end
  end

  always_comb begin
    hold_next = '0;
    if (near_full) begin
      hold_next = '1;
    end else if (ready_q && backlog > HOLD_BITS'(idle_steps)) begin
      hold_next = backlog - HOLD_BITS'(idle_steps);
    end
  end

  // Register the hold request
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      ready_q <= 1'b0;
      hold_q <= '0;
    end else begin
      ready_q <= clu_recv_ready;
      hold_q <= hold_next;
    end
  end

  assign ctl_hold = hold_q;

  assign receive_busy = recv_valid || !fifo_empty || !store_empty || port_valid_q || spill_valid_q;

endmodule
