// Exchange reference model

package icx_ref_pkg;

  localparam int TILES = 8;
  localparam int LATENCY = 5;
  localparam int FIFO_DEPTH = 14;
  localparam int UCODE_DEPTH = 256;

  localparam logic [1:0] MODE_IDLE = 2'd0;
  localparam logic [1:0] MODE_PERM = 2'd1;
  localparam logic [1:0] MODE_BCAST = 2'd2;
  localparam logic [1:0] MODE_COND = 2'd3;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_PROG_START = 12'h00C;
  localparam logic [11:0] REG_PROG_END = 12'h010;
  localparam logic [11:0] REG_PROG_LOOPS = 12'h014;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h018;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h01C;
  localparam logic [11:0] REG_BIST_RESULT = 12'h020;
  localparam logic [11:0] REG_UCODE_BASE = 12'h400;

  localparam logic [31:0] ID_VALUE = 32'h4943_5801;
  localparam logic [31:0] STATUS_RESET = 32'h0000_FF40;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // status and interrupt bits
  localparam int STATUS_RUNNING = 0;
  localparam int STATUS_HOLDING = 1;
  localparam int STATUS_BIST_BUSY = 2;
  localparam int STATUS_BIST_DONE = 3;
  localparam int STATUS_BIST_FAIL = 4;
  localparam int STATUS_UCODE_LOADED = 5;
  localparam int STATUS_ALL_EMPTY = 6;
  localparam int IRQ_PROG_DONE = 0;
  localparam int IRQ_BIST_DONE = 1;
  localparam int IRQ_CMD_ERROR = 2;

  typedef struct {
    logic [127:0] data;
    int source;
    longint sent_edge;
  } word_t;

  // Build one microcode step
  function automatic logic [31:0] perm_step(input int sources[TILES]);
    logic [31:0] step;
    step = '0;
    step[1:0] = MODE_PERM;
    for (int d = 0; d < TILES; d++) begin
      step[3 * d + 2 +: 3] = sources[d][2:0];
    end
    return step;
  endfunction

  function automatic logic [31:0] bcast_step(input int source);
    logic [31:0] step;
    step = '0;
    step[1:0] = MODE_BCAST;
    step[4:2] = source[2:0];
    return step;
  endfunction

  function automatic logic [31:0] cond_step(input int base);
    logic [31:0] step;
    step = '0;
    step[1:0] = MODE_COND;
    step[4:2] = base[2:0];
    return step;
  endfunction

  // Decide the response to one register access
  function automatic logic [1:0] reg_response(input logic [11:0] addr, input bit write,
                                               input logic [31:0] data, input logic [3:0] strb,
                                               input logic [31:0] status);
    bit running;
    bit bist_busy;
    bit loaded;
    bit all_empty;
    int commands;
    running = status[STATUS_RUNNING];
    bist_busy = status[STATUS_BIST_BUSY];
    loaded = status[STATUS_UCODE_LOADED];
    all_empty = status[STATUS_ALL_EMPTY];

    if (addr >= REG_UCODE_BASE && addr < 12'h800) begin
      if (running || bist_busy) return RESP_SLVERR;
      if (write && strb != 4'hF) return RESP_SLVERR;
      return RESP_OKAY;
    end

    case (addr)
      REG_ID, REG_STATUS, REG_BIST_RESULT: return write ? RESP_SLVERR : RESP_OKAY;
      REG_PROG_START, REG_PROG_END, REG_PROG_LOOPS: return (write && running) ? RESP_SLVERR : RESP_OKAY;
      REG_IRQ_STATUS, REG_IRQ_ENABLE: return RESP_OKAY;
      REG_CTRL: begin
        if (!write) return RESP_OKAY;
        commands = int'(data[0]) + int'(data[1]) + int'(data[2]);
        if (commands > 1) return RESP_SLVERR;
        if (data[0] && (running || bist_busy || !loaded)) return RESP_SLVERR;
        if (data[2] && (running || bist_busy || !all_empty)) return RESP_SLVERR;
        return RESP_OKAY;
      end
      default: return RESP_DECERR;
    endcase
  endfunction

  class icx_ref;

    logic [31:0] ucode[UCODE_DEPTH];
    int prog_start;
    int prog_end;
    int prog_loops;

    // program cursor
    bit active;
    int pc;
    int pass;
    longint steps_applied;

    // expected words per destination, oldest first
    word_t queue[TILES][$];
    longint words_sent;
    longint words_expected;
    longint words_taken;
    longint words_spilled;

    function new();
      for (int i = 0; i < UCODE_DEPTH; i++) begin
        ucode[i] = '0;
      end
      prog_start = 0;
      prog_end = 0;
      prog_loops = 0;
      active = 0;
      steps_applied = 0;
      words_sent = 0;
      words_expected = 0;
      words_taken = 0;
      words_spilled = 0;
    endfunction

    function int program_length();
      return ((prog_end - prog_start) & 8'hFF) + 1;
    endfunction

    function int active_steps_per_pass();
      int count;
      count = 0;
      for (int i = 0; i < program_length(); i++) begin
        if (ucode[(prog_start + i) & 8'hFF][1:0] != MODE_IDLE) count++;
      end
      return count;
    endfunction

    // Predict the number of send edges of a finite program
    function longint total_steps();
      return longint'(prog_loops) * longint'(active_steps_per_pass());
    endfunction

    function void start();
      active = 1;
      pc = prog_start;
      pass = 0;
      steps_applied = 0;
    endfunction

    // Return the next non-idle step, or 0 when the program has none left
    function bit next_step(output logic [31:0] step);
      step = '0;
      if (!active) return 0;
      if (active_steps_per_pass() == 0) return 0;
      forever begin
        if (prog_loops != 0 && pass >= prog_loops) return 0;
        step = ucode[pc];
        if (pc == prog_end) begin
          pc = prog_start;
          pass++;
        end
        else begin
          pc = (pc + 1) & 8'hFF;
        end
        if (step[1:0] != MODE_IDLE) return 1;
      end
    endfunction

    // Route the words accepted at one send edge
    function string apply(input longint send_edge, input logic [7:0] valid, input logic [7:0] cond,
                          input logic [1023:0] data);
      logic [31:0] step;
      int source[TILES];
      bit delivers[TILES];
      int rank;
      word_t word;

      if (!next_step(step)) begin
        return $sformatf("clu_send_ready high at edge %0d with no program step left", send_edge);
      end
      steps_applied++;

      for (int d = 0; d < TILES; d++) begin
        source[d] = 0;
        delivers[d] = 0;
      end

      case (step[1:0])
        MODE_PERM: begin
          for (int d = 0; d < TILES; d++) begin
            source[d] = int'(step[3 * d + 2 +: 3]);
            delivers[d] = valid[source[d]];
          end
        end
        MODE_BCAST: begin
          for (int d = 0; d < TILES; d++) begin
            source[d] = int'(step[4:2]);
            delivers[d] = valid[source[d]];
          end
        end
        default: begin
          rank = 0;
          for (int s = 0; s < TILES; s++) begin
            if (valid[s] && cond[s]) begin
              source[(int'(step[4:2]) + rank) % TILES] = s;
              delivers[(int'(step[4:2]) + rank) % TILES] = 1;
              rank++;
            end
          end
        end
      endcase

      for (int s = 0; s < TILES; s++) begin
        if (valid[s]) words_sent++;
      end

      for (int d = 0; d < TILES; d++) begin
        if (delivers[d]) begin
          word.data = data[128 * source[d] +: 128];
          word.source = source[d];
          word.sent_edge = send_edge;
          queue[d].push_back(word);
          words_expected++;
        end
      end
      return "";
    endfunction

    // Check one word presented before an edge
    function string check_presented(input int dest, input longint at_edge, input logic [127:0] data);
      if (queue[dest].size() == 0) begin
        return $sformatf("cluster %0d: word %h presented before edge %0d, none expected",
                         dest, data, at_edge);
      end
      if (data !== queue[dest][0].data) begin
        return $sformatf("cluster %0d: edge %0d presents %h, expected %h from cluster %0d sent at edge %0d",
                         dest, at_edge, data, queue[dest][0].data, queue[dest][0].source,
                         queue[dest][0].sent_edge);
      end
      if (at_edge < queue[dest][0].sent_edge + LATENCY) begin
        return $sformatf("cluster %0d: word sent at edge %0d presented for edge %0d, under %0d cycles",
                         dest, queue[dest][0].sent_edge, at_edge, LATENCY);
      end
      return "";
    endfunction

    // Check the fixed latency of a word that found its path empty
    function string check_latency(input int dest, input longint at_edge, input bit valid);
      if (queue[dest].size() == 0) return "";
      if (queue[dest][0].sent_edge + LATENCY != at_edge) return "";
      if (valid) return "";
      return $sformatf("cluster %0d: word sent at edge %0d found its path empty but is not presented for edge %0d",
                       dest, queue[dest][0].sent_edge, at_edge);
    endfunction

    function void take(input int dest);
      void'(queue[dest].pop_front());
      words_taken++;
    endfunction

    // Count arrivals that find the port register and FIFO full
    function void count_spills(input longint at_edge);
      for (int d = 0; d < TILES; d++) begin
        for (int i = 0; i < queue[d].size(); i++) begin
          if (queue[d][i].sent_edge + LATENCY - 1 == at_edge && i >= FIFO_DEPTH + 1) begin
            words_spilled++;
          end
        end
      end
    endfunction

    function int pending();
      int count;
      count = 0;
      for (int d = 0; d < TILES; d++) begin
        count += queue[d].size();
      end
      return count;
    endfunction

    // Count words that a cluster ready at every edge should have taken by now
    function int overdue(input longint at_edge);
      int count;
      count = 0;
      for (int d = 0; d < TILES; d++) begin
        foreach (queue[d][i]) begin
          if (queue[d][i].sent_edge + LATENCY <= at_edge) count++;
        end
      end
      return count;
    endfunction

    function int pending_for(input int dest);
      return queue[dest].size();
    endfunction

    // Drop every queued word and stop the program, as rst_n does
    function void flush();
      for (int d = 0; d < TILES; d++) begin
        queue[d].delete();
      end
      active = 0;
    endfunction

    function void reset_registers();
      prog_start = 0;
      prog_end = 0;
      prog_loops = 0;
    endfunction

  endclass

endpackage
