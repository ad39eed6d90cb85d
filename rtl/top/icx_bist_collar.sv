// BIST collar for one SRAM

module icx_bist_collar #(
  parameter int WIDTH = 128,
  parameter bit TAKE_PINS = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,

  // march broadcast
  input  logic             bist_active,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             bist_enable,
  input  logic             bist_write,
  input  logic [7:0]       bist_address,
  input  logic             bist_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             bist_clear,
  output logic             bist_fail,

  // functional side
  input  logic             func_enable,
  input  logic             func_write,
  input  logic [7:0]       func_address,
  input  logic [WIDTH-1:0] func_write_data,

  // SRAM pins
  output logic             sram_enable,
  output logic             sram_write,
  output logic [7:0]       sram_address,
  output logic [WIDTH-1:0] sram_write_data,
  input  logic [WIDTH-1:0] sram_read_data
);

  localparam int GROUP_BITS = 16;
  localparam int GROUPS = WIDTH / GROUP_BITS;

  logic              check_q;
  logic              expect_q;
  logic [GROUPS-1:0] group_mismatch_q;

  // Take the SRAM pins while BIST runs
  // Without TAKE_PINS the owner loads the march into its own request
  // registers, one cycle after the broadcast, and the collar only checks.
  if (TAKE_PINS) begin : g_take
    assign sram_enable = bist_active ? bist_enable : func_enable;
    assign sram_write = bist_active ? bist_write : func_write;
    assign sram_address = bist_active ? bist_address : func_address;
    assign sram_write_data = bist_active ? {WIDTH{bist_data}} : func_write_data;
  end else begin : g_pass
    assign sram_enable = func_enable;
    assign sram_write = func_write;
    assign sram_address = func_address;
    assign sram_write_data = func_write_data;
  end

  // Track the read at the SRAM pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_q <= 1'b0;
    end else begin
      check_q <= bist_active & sram_enable & ~sram_write;
    end
  end

  always_ff @(posedge clk) begin
    expect_q <= sram_write_data[0];
  end

  // Compare the read word with the background in groups of 16 bits
  // The word is reduced at the SRAM and the group results are registered,
  // because the SRAM's read and a 128-bit reduction together take most of
  // the cycle.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [GROUP_BITS-1:0] group_data;

    assign group_data = sram_read_data[g*GROUP_BITS +: GROUP_BITS];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        group_mismatch_q[g] <= 1'b0;
      end else if (bist_clear) begin
        group_mismatch_q[g] <= 1'b0;
      end else begin
        group_mismatch_q[g] <= check_q & (expect_q ? ~&group_data : |group_data);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (|group_mismatch_q) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
