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

  logic check_q;
  logic expect_q;
  logic any_one;
  logic all_one;
  logic mismatch;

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

  // Compare the read word with the background
  // The word is reduced at the SRAM before the expect bit selects the
  // result, so the expect register drives one select instead of a compare
  // on every read bit.
  assign any_one = |sram_read_data;
  assign all_one = &sram_read_data;
  assign mismatch = expect_q ? ~all_one : any_one;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (check_q & mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
