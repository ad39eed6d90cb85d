// Register file on the core clock

module icx_regs
  import icx_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             handshake_rst_n,
  input  logic             core_in_reset,
  input  logic             scan_en,

  // request from the aclk side
  input  logic             reg_req,
  input  logic             reg_write,
  input  logic [11:2]      reg_address,
  input  logic [31:0]      reg_write_data,
  input  logic [3:0]       reg_write_strobe,
  output logic             reg_ack,
  output logic [1:0]       reg_resp,
  output logic [31:0]      reg_read_data,

  // sequencer
  output logic             seq_start,
  output logic             seq_stop,
  output logic [7:0]       prog_start,
  output logic [7:0]       prog_end,
  output logic [15:0]      prog_loops,
  input  logic             seq_running,
  input  logic             seq_holding,
  input  logic             seq_done,

  // microcode load path
  output logic             ucode_enable,
  output logic             ucode_write,
  output logic [7:0]       ucode_address,
  output logic [31:0]      ucode_write_data,
  input  logic [31:0]      ucode_read_data,

  // BIST
  output logic             bist_start,
  input  logic             bist_busy,
  input  logic             bist_done,
  input  logic             bist_done_flag,
  input  logic [8:0]       bist_result,

  // tiles
  input  logic [TILES-1:0] tile_empty,
  output logic             irq_level
);

  typedef enum logic [1:0] {
    IDLE,
    UCODE_ACCESS,
    UCODE_DATA,
    ANSWER
  } state_t;

  localparam logic [11:2] WORD_ID = REG_ID[11:2];
  localparam logic [11:2] WORD_CTRL = REG_CTRL[11:2];
  localparam logic [11:2] WORD_STATUS = REG_STATUS[11:2];
  localparam logic [11:2] WORD_PROG_START = REG_PROG_START[11:2];
  localparam logic [11:2] WORD_PROG_END = REG_PROG_END[11:2];
  localparam logic [11:2] WORD_PROG_LOOPS = REG_PROG_LOOPS[11:2];
  localparam logic [11:2] WORD_IRQ_STATUS = REG_IRQ_STATUS[11:2];
  localparam logic [11:2] WORD_IRQ_ENABLE = REG_IRQ_ENABLE[11:2];
  localparam logic [11:2] WORD_BIST_RESULT = REG_BIST_RESULT[11:2];

  state_t      state_q;
  logic        ucode_loaded_q;
  logic [2:0]  irq_status_q;
  logic [2:0]  irq_enable_q;
  logic        all_empty;
  logic [31:0] status_word;
  logic        accept;
  logic        ucode_hit;
  logic        ucode_refused;
  logic        write_hit;
  logic        write_refused;
  logic [2:0]  command;
  logic        command_many;
  logic        command_refused;
  logic        command_error;
  logic        irq_clear_write;
  logic        read_decoded;
  logic [31:0] read_word;
  logic [1:0]  register_resp;
  logic        strobe_all;
  logic        response_load;
  logic        response_clk;
  logic        host_write;
  logic        start_write;
  logic        end_write;
  logic        loops_write;
  logic        irq_enable_write;
  logic        start_clk;
  logic        end_clk;
  logic        loops_clk;
  logic        irq_enable_clk;

  // Decode the access
  assign accept = state_q == IDLE && reg_req && !reg_ack && !core_in_reset;
  assign ucode_hit = reg_address[11:10] == REG_UCODE_BASE[11:10];
  assign strobe_all = reg_write_strobe == 4'hF;
  assign ucode_refused = seq_running | bist_busy | (reg_write & ~strobe_all);
  assign all_empty = &tile_empty;
  assign command = reg_write_strobe[0] ? reg_write_data[2:0] : 3'b000;
  assign command_many = (command[0] & command[1]) | (command[0] & command[2]) | (command[1] & command[2]);

  always_comb begin
    command_refused = command_many;
    if (command[0] && (seq_running || bist_busy || !ucode_loaded_q)) begin
      command_refused = 1'b1;
    end
    if (command[2] && (seq_running || bist_busy || !all_empty)) begin
      command_refused = 1'b1;
    end
  end

  assign status_word = {16'h0000, tile_empty, 1'b0, all_empty, ucode_loaded_q, |bist_result, bist_done_flag, bist_busy,
                        seq_holding, seq_running};

  always_comb begin
    read_decoded = 1'b1;
    read_word = 32'h0000_0000;
    case (reg_address)
      WORD_ID: read_word = ID_VALUE;
      WORD_CTRL: read_word = 32'h0000_0000;
      WORD_STATUS: read_word = status_word;
      WORD_PROG_START: read_word = {24'h000000, prog_start};
      WORD_PROG_END: read_word = {24'h000000, prog_end};
      WORD_PROG_LOOPS: read_word = {16'h0000, prog_loops};
      WORD_IRQ_STATUS: read_word = {29'h0, irq_status_q};
      WORD_IRQ_ENABLE: read_word = {29'h0, irq_enable_q};
      WORD_BIST_RESULT: read_word = {23'h0, bist_result};
      default: read_decoded = 1'b0;
    endcase
  end

  always_comb begin
    write_hit = 1'b1;
    write_refused = 1'b0;
    case (reg_address)
      WORD_ID: write_refused = 1'b1;
      WORD_CTRL: write_refused = command_refused;
      WORD_STATUS: write_refused = 1'b1;
      WORD_PROG_START: write_refused = seq_running;
      WORD_PROG_END: write_refused = seq_running;
      WORD_PROG_LOOPS: write_refused = seq_running;
      WORD_IRQ_STATUS: write_refused = 1'b0;
      WORD_IRQ_ENABLE: write_refused = 1'b0;
      WORD_BIST_RESULT: write_refused = 1'b1;
      default: write_hit = 1'b0;
    endcase
  end

  always_comb begin
    if (reg_write ? !write_hit : !read_decoded) begin
      register_resp = RESP_DECERR;
    end else if (reg_write && write_refused) begin
      register_resp = RESP_SLVERR;
    end else begin
      register_resp = RESP_OKAY;
    end
  end

  // Serve one access per request level
  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      state_q <= IDLE;
      reg_ack <= 1'b0;
      ucode_enable <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (accept && ucode_hit && !ucode_refused) begin
            state_q <= UCODE_ACCESS;
            ucode_enable <= !reg_write;
          end else if (accept) begin
            state_q <= ANSWER;
            reg_ack <= 1'b1;
          end
        end
        // Enable a microcode write only at the edge after the accept, and
        // drop it if the core is in reset by then, because the aclk side
        // answers such an access SLVERR without waiting for the acknowledge.
        UCODE_ACCESS: begin
          if (ucode_write && core_in_reset) begin
            state_q <= ANSWER;
            ucode_enable <= 1'b0;
          end else begin
            state_q <= UCODE_DATA;
            ucode_enable <= ucode_write;
          end
        end
        UCODE_DATA: begin
          state_q <= ANSWER;
          ucode_enable <= 1'b0;
          reg_ack <= 1'b1;
        end
        ANSWER: begin
          if (!reg_req) begin
            state_q <= IDLE;
            reg_ack <= 1'b0;
          end
        end
        default: begin
          state_q <= IDLE;
          reg_ack <= 1'b0;
        end
      endcase
    end
  end

  // Response word, clocked for an accepted access and for the microcode read data
  assign response_load = accept || state_q == UCODE_DATA;

  icx_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_load),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (accept && ucode_hit) begin
      reg_resp <= ucode_refused ? RESP_SLVERR : RESP_OKAY;
      reg_read_data <= 32'h0000_0000;
      ucode_write <= reg_write;
      ucode_address <= reg_address[9:2];
    end else if (accept) begin
      reg_resp <= register_resp;
      reg_read_data <= reg_write || register_resp != RESP_OKAY ? 32'h0000_0000 : read_word;
    end else if (state_q == UCODE_DATA && !ucode_write) begin
      reg_read_data <= ucode_read_data;
    end
  end

  // Write data is held by the aclk side for the whole request
  assign ucode_write_data = reg_write_data;

  // Registers written by the host
  assign irq_clear_write = accept && !ucode_hit && reg_write && reg_address == WORD_IRQ_STATUS && reg_write_strobe[0];

  // Gate each word by its write strobe, and open every gate in reset
  // A refused write also opens its gate and the word keeps its value, which
  // keeps the refusal decode out of the enable.
  assign host_write = accept && !ucode_hit && reg_write;
  assign start_write = host_write && reg_address == WORD_PROG_START && reg_write_strobe[0];
  assign end_write = host_write && reg_address == WORD_PROG_END && reg_write_strobe[0];
  assign loops_write = host_write && reg_address == WORD_PROG_LOOPS && (reg_write_strobe[0] || reg_write_strobe[1]);
  assign irq_enable_write = host_write && reg_address == WORD_IRQ_ENABLE && reg_write_strobe[0];

  icx_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (start_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  icx_clock_gate u_end_gate (
    .clk         (clk),
    .enable      (end_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (end_clk)
  );

  icx_clock_gate u_loops_gate (
    .clk         (clk),
    .enable      (loops_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (loops_clk)
  );

  icx_clock_gate u_irq_enable_gate (
    .clk         (clk),
    .enable      (irq_enable_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (irq_enable_clk)
  );

  always_ff @(posedge start_clk) begin
    if (!rst_n) begin
      prog_start <= 8'h00;
    end else if (start_write && !write_refused) begin
      prog_start <= reg_write_data[7:0];
    end
  end

  always_ff @(posedge end_clk) begin
    if (!rst_n) begin
      prog_end <= 8'h00;
    end else if (end_write && !write_refused) begin
      prog_end <= reg_write_data[7:0];
    end
  end

  always_ff @(posedge loops_clk) begin
    if (!rst_n) begin
      prog_loops <= 16'h0000;
    end else if (loops_write && !write_refused) begin
      if (reg_write_strobe[0]) begin
        prog_loops[7:0] <= reg_write_data[7:0];
      end
      if (reg_write_strobe[1]) begin
        prog_loops[15:8] <= reg_write_data[15:8];
      end
    end
  end

  always_ff @(posedge irq_enable_clk) begin
    if (!rst_n) begin
      irq_enable_q <= 3'b000;
    end else if (irq_enable_write && !write_refused) begin
      irq_enable_q <= reg_write_data[2:0];
    end
  end

  // Commands
  assign command_error = accept && !ucode_hit && reg_write && reg_address == WORD_CTRL && command_refused;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_start <= 1'b0;
      seq_stop <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      seq_start <= 1'b0;
      seq_stop <= 1'b0;
      bist_start <= 1'b0;
      if (accept && !ucode_hit && reg_write && reg_address == WORD_CTRL && !command_refused) begin
        seq_start <= command[0];
        seq_stop <= command[1];
        bist_start <= command[2];
      end
    end
  end

  // Microcode flag
  // A microcode write sets it once the SRAM has taken the word, and a BIST start or core reset clears it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ucode_loaded_q <= 1'b0;
    end else if (bist_start) begin
      ucode_loaded_q <= 1'b0;
    end else if (state_q == UCODE_DATA && ucode_write) begin
      ucode_loaded_q <= 1'b1;
    end
  end

  // Interrupt status, where a new event wins over a clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status_q <= 3'b000;
      irq_level <= 1'b0;
    end else begin
      irq_status_q <= (irq_status_q & ~(irq_clear_write ? reg_write_data[2:0] : 3'b000)) | {command_error, bist_done, seq_done};
      irq_level <= |(irq_status_q & irq_enable_q);
    end
  end

endmodule
