// Spill SRAM simulation model

// Stuck-at fault hook, set by the testbench
package fakeram_256x128_fault_pkg;
  int stuck_instance = -1;
  int stuck_bit = 0;
  logic stuck_value = 1'b0;
endpackage

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];
  int instance_index;

  // Number the instance by its innermost generate index
  // The index sits in the instance path in RTL and in a flattened netlist
  // alike (g_slice[k]). An instance outside a loop is number 0.
  initial begin
    string path;
    string digits;
    int open;
    instance_index = 0;
    path = $sformatf("%m");
    open = -1;
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] == "[") open = i;
      if (path[i] == "]" && open >= 0) begin
        digits = path.substr(open + 1, i - 1);
        instance_index = digits.atoi();
        open = -1;
      end
    end
  end

  // Force the stuck bit in every word that a faulty instance reads
  function automatic logic [127:0] sense(input logic [127:0] word);
    logic [127:0] result;
    result = word;
    if (fakeram_256x128_fault_pkg::stuck_instance == instance_index) begin
      result[fakeram_256x128_fault_pkg::stuck_bit] = fakeram_256x128_fault_pkg::stuck_value;
    end
    return result;
  endfunction

  // A write returns the old word on rd_out, and a disabled edge leaves rd_out unknown
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= sense(memory[addr_in]);
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
