// March C- BIST controller

module icx_bist (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       start,
  input  logic [8:0] collar_fail,

  // broadcast to the collars
  output logic       bist_active,
  output logic       bist_enable,
  output logic       bist_write,
  output logic [7:0] bist_address,
  output logic       bist_data,
  output logic       bist_clear,

  // result
  output logic       busy,
  output logic       done,
  output logic       done_flag,
  output logic [8:0] result
);

  typedef enum logic [1:0] {
    IDLE,
    MARCH,
    DRAIN
  } state_t;

  // The spill slices apply each march operation one cycle after the
  // broadcast, and every collar registers its group compares, so the drain
  // waits two cycles longer for the last compare.
  localparam int DRAIN_CYCLES = 5;

  logic       gated_clk;
  logic       gate_enable_q;
  state_t     state_q;
  logic [2:0] element_q;
  logic       second_q;
  logic [7:0] address_q;
  logic [2:0] drain_q;
  logic       finish;
  logic       element_down;
  logic       element_double;
  logic       op_write;
  logic       op_data;
  logic       last_op;
  logic       last_address;

  // Root gate, open for a start, a run or reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_enable_q <= 1'b1;
    end else begin
      gate_enable_q <= start | busy;
    end
  end

  icx_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (gate_enable_q),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Busy flag and results on the free clock
  assign finish = state_q == DRAIN && drain_q == 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      done_flag <= 1'b0;
      result <= '0;
    end else begin
      done <= 1'b0;
      if (start && !busy) begin
        busy <= 1'b1;
        done_flag <= 1'b0;
        result <= '0;
      end else if (finish) begin
        busy <= 1'b0;
        done <= 1'b1;
        done_flag <= 1'b1;
        result <= collar_fail;
      end
    end
  end

  assign bist_active = busy;

  // Decode the march element
  // Elements: 0 w0 up, 1 r0 w1 up, 2 r1 w0 up, 3 r0 w1 down, 4 r1 w0 down, 5 r0 down.
  assign element_down = element_q >= 3'd3;
  assign element_double = element_q != 3'd0 && element_q != 3'd5;
  assign op_write = element_q == 3'd0 || second_q;
  assign op_data = element_q == 3'd1 || element_q == 3'd3 ? second_q : element_q == 3'd2 || element_q == 3'd4 ? ~second_q : 1'b0;
  assign last_op = !element_double || second_q;
  assign last_address = element_down ? address_q == 8'd0 : address_q == 8'hFF;

  // Step through the elements
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      element_q <= 3'd0;
      second_q <= 1'b0;
      address_q <= 8'd0;
      drain_q <= 3'd0;
      bist_enable <= 1'b0;
      bist_write <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_clear <= 1'b0;
      case (state_q)
        IDLE: begin
          bist_enable <= 1'b0;
          if (busy) begin
            state_q <= MARCH;
            element_q <= 3'd0;
            second_q <= 1'b0;
            address_q <= 8'd0;
            bist_clear <= 1'b1;
          end
        end
        MARCH: begin
          bist_enable <= 1'b1;
          bist_write <= op_write;
          if (!last_op) begin
            second_q <= 1'b1;
          end else begin
            second_q <= 1'b0;
            if (!last_address) begin
              address_q <= element_down ? address_q - 8'd1 : address_q + 8'd1;
            end else if (element_q == 3'd5) begin
              state_q <= DRAIN;
              drain_q <= 3'(DRAIN_CYCLES - 1);
            end else begin
              element_q <= element_q + 3'd1;
              address_q <= element_q >= 3'd2 ? 8'hFF : 8'd0;
            end
          end
        end
        DRAIN: begin
          bist_enable <= 1'b0;
          bist_write <= 1'b0;
          if (drain_q != 3'd0) begin
            drain_q <= drain_q - 3'd1;
          end else begin
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Address and background registers
  always_ff @(posedge gated_clk) begin
    bist_address <= address_q;
    bist_data <= op_data;
  end

endmodule
