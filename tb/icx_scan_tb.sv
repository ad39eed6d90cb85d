// Scan shift testbench

module icx_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  parameter int CHAINS = 4;
  parameter int CYCLES = 64;

  localparam real HALF_PERIOD = 5.0;

  logic              clk;
  logic              scan_en;
  logic              scan_mode;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // Shift clk and aclk from one clock, as the tester does
`ifdef SCAN_TOP_LEVEL
  `SCAN_DUT dut (
    .clk       (clk),
    .aclk      (clk),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  `SCAN_DUT dut (
    .clk       (clk),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  int length [CHAINS];
  int parity [CHAINS];
  logic [30:0] pattern [CHAINS];
  logic [CHAINS-1:0] in_history [CYCLES];
  logic [CHAINS-1:0] out_history [CYCLES];

  // Read the traced length and inversion parity of each chain
  task automatic read_chains();
    string path;
    int file;
    int chain;
    int count;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("scan_shift: FAIL no +chains= file");
      $fatal(1);
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan_shift: FAIL cannot open %s", path);
      $fatal(1);
    end
    for (int c = 0; c < CHAINS; c++) begin
      count = $fscanf(file, "%d %d %d", chain, length[c], parity[c]);
      if (count != 3 || chain != c) begin
        $display("scan_shift: FAIL line %0d of %s", c + 1, path);
        $fatal(1);
      end
    end
    $fclose(file);
  endtask

  int failed;
  int first_known;
  int compared;
  int mismatches;
  logic expected;

  // Copy each history word before taking a bit, because Icarus 13 misreads bit selects of array words
  logic [CHAINS-1:0] in_row;
  logic [CHAINS-1:0] out_row;

  initial begin
    read_chains();
    for (int c = 0; c < CHAINS; c++) begin
      pattern[c] = 31'h2545_f491 ^ (31'(c) * 31'h0001_9e37);
    end

    // Shift a pseudo-random stream into every chain at once
    clk = 1'b0;
    scan_en = 1'b1;
    scan_mode = 1'b1;
    $display("scan_shift: shifting %0d cycles into %0d chains", CYCLES, CHAINS);
    $fflush();
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = pattern[c][0];
        pattern[c] = {pattern[c][29:0], pattern[c][30] ^ pattern[c][27]};
      end
      in_history[cycle] = scan_in;
      #(HALF_PERIOD);
      clk = 1'b1;
      #(HALF_PERIOD);
      clk = 1'b0;
      out_history[cycle] = scan_out;
      if ((cycle + 1) % 500 == 0) begin
        $display("scan_shift: %0d cycles shifted", cycle + 1);
        $fflush();
      end
    end

    // Compare each chain with its input delayed by its length
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] == 0) begin
        $display("scan_shift: chain %0d FAIL not traced, so not simulated", c);
        failed++;
        continue;
      end
      first_known = 0;
      for (int cycle = CYCLES - 1; cycle >= 0; cycle--) begin
        out_row = out_history[cycle];
        if (out_row[c] !== 1'b0 && out_row[c] !== 1'b1) begin
          first_known = cycle + 1;
          break;
        end
      end
      compared = 0;
      mismatches = 0;
      for (int cycle = length[c] - 1; cycle < CYCLES; cycle++) begin
        in_row = in_history[cycle - length[c] + 1];
        out_row = out_history[cycle];
        expected = in_row[c] ^ parity[c][0];
        compared++;
        if (out_row[c] !== expected) begin
          mismatches++;
        end
      end
      if (first_known + 1 == length[c] && mismatches == 0 && compared > length[c]) begin
        $display("scan_shift: chain %0d PASS %0d flops, output known after %0d shifts, %0d bits match",
                 c, length[c], first_known + 1, compared);
      end else begin
        $display("scan_shift: chain %0d FAIL %0d flops traced, output known after %0d shifts, %0d of %0d bits differ",
                 c, length[c], first_known + 1, mismatches, compared);
        failed++;
      end
    end

    if (failed > 0) begin
      $display("scan_shift: simulation FAIL %0d of %0d chains", failed, CHAINS);
      $fatal(1);
    end
    $display("scan_shift: simulation PASS %0d chains", CHAINS);
    $finish;
  end

endmodule
