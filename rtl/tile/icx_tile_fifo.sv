// Receive FIFO storage

module icx_tile_fifo
  import icx_pkg::*;
#(
  parameter int FIFO_DEPTH = 14
) (
  input  logic                  root_clk,
  input  logic                  scan_en,
  input  logic [FIFO_DEPTH-1:0] write_select,
  input  logic [WORD_BITS-1:0]  write_data,
  input  logic [FIFO_DEPTH-1:0] fill_select,
  input  logic [WORD_BITS-1:0]  fill_data,
  input  logic [FIFO_DEPTH-1:0] read_select,
  output logic [WORD_BITS-1:0]  head_data
);

  logic [FIFO_DEPTH-1:0][WORD_BITS-1:0] entry_data;

  // Gate each entry. An arrival and a read response can land in the same
  // cycle, always in different entries, so each entry picks its own source.
  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : entry
    logic                 entry_clk;
    logic [WORD_BITS-1:0] fifo_data;

    icx_clock_gate u_gate (
      .clk         (root_clk),
      .enable      (write_select[i] || fill_select[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      fifo_data <= fill_select[i] ? fill_data : write_data;
    end

    assign entry_data[i] = fifo_data;
  end

  // Select the head
  always_comb begin
    head_data = '0;
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      head_data = head_data | (entry_data[i] & {WORD_BITS{read_select[i]}});
    end
  end

endmodule
