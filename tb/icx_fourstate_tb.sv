// Four-state reset testbench

module icx_fourstate_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import icx_pkg::*;

  localparam real HALF_PERIOD = 0.4069;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXI_RESET_CYCLES = 4;
  localparam int HELD_RESET_CYCLES = 200;
  localparam int CHECK_CYCLES = 400;
  localparam int REPORT_LIMIT = 20;

  logic clk;
  logic aclk;
  logic rst_n;
  logic aresetn;

  logic [TILES-1:0]           clu_send_valid;
  logic [TILES-1:0]           clu_send_cond;
  logic [TILES*WORD_BITS-1:0] clu_send_data;
  logic [TILES-1:0]           clu_send_ready;
  logic [TILES-1:0]           clu_recv_valid;
  logic [TILES*WORD_BITS-1:0] clu_recv_data;
  logic [TILES-1:0]           clu_recv_ready;

  logic [TILES-1:0]           srf_rd_in_valid;
  logic [TILES*SRF_BITS-1:0]  srf_rd_in_data;
  logic [TILES-1:0]           srf_rd_out_valid;
  logic [TILES*SRF_BITS-1:0]  srf_rd_out_data;
  logic [TILES-1:0]           srf_wr_in_valid;
  logic [TILES*SRF_BITS-1:0]  srf_wr_in_data;
  logic [TILES-1:0]           srf_wr_out_valid;
  logic [TILES*SRF_BITS-1:0]  srf_wr_out_data;

  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic [2:0]  s_axi_awprot;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic [2:0]  s_axi_arprot;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        irq;

  logic        scan_en;
  logic        scan_mode;
  logic [35:0] scan_in;
  logic [35:0] scan_out;

  icx dut (.*);

  // Generate clk and aclk with coincident rising edges
  initial begin
    clk = 1'b0;
    aclk = 1'b0;
    forever begin
      #(HALF_PERIOD);
      clk = 1'b1;
      aclk = !aclk;
      #(HALF_PERIOD);
      clk = 1'b0;
    end
  end

  // Hold every input at its idle value
  initial begin
    rst_n = 1'b0;
    aresetn = 1'b0;
    clu_send_valid = '0;
    clu_send_cond = '0;
    clu_send_data = '0;
    clu_recv_ready = '1;
    srf_rd_in_valid = '0;
    srf_rd_in_data = '0;
    srf_wr_in_valid = '0;
    srf_wr_in_data = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_awprot = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_arprot = '0;
    s_axi_rready = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
  end

  // Count clk edges and the edges that sample each reset low
  int clk_edge;
  int core_low_edges;
  int core_reset_edge;
  int core_clear_edge;
  int axi_clear_edge;

  initial begin
    clk_edge = 0;
    core_low_edges = 0;
    core_reset_edge = -1;
    core_clear_edge = -1;
    axi_clear_edge = -1;
  end

  always @(posedge clk) begin
    clk_edge <= clk_edge + 1;
    core_low_edges <= rst_n ? 0 : core_low_edges + 1;
    if (!rst_n && core_reset_edge < 0) begin
      core_reset_edge <= clk_edge + 1;
    end
    if (!rst_n && core_low_edges + 1 == CORE_RESET_CYCLES && core_clear_edge < 0) begin
      core_clear_edge <= clk_edge + 1;
    end
  end

  always @(posedge aclk) begin
    if (!aresetn && axi_clear_edge < 0) begin
      axi_clear_edge <= clk_edge + 1;
    end
  end

  // Close a read once the port takes it
  int reads_taken;
  int read_responses;

  initial begin
    reads_taken = 0;
    read_responses = 0;
  end

  logic [31:0] read_data;
  logic [1:0]  read_resp;

  always @(posedge aclk) begin
    if (s_axi_arvalid && s_axi_arready) begin
      s_axi_arvalid <= 1'b0;
      reads_taken++;
    end
    if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
      read_responses++;
      read_data <= s_axi_rdata;
      read_resp <= s_axi_rresp;
      $display("fourstate: edge %0d: read response %b, data %h", clk_edge, s_axi_rresp, s_axi_rdata);
    end
  end

  // Close a write's address and data once the port takes each
  int write_responses;
  int write_edge;
  logic [1:0] write_resp;

  initial begin
    write_responses = 0;
    write_edge = -1;
  end

  always @(posedge aclk) begin
    if (s_axi_awvalid && s_axi_awready) begin
      s_axi_awvalid <= 1'b0;
    end
    if (s_axi_wvalid && s_axi_wready) begin
      s_axi_wvalid <= 1'b0;
    end
    if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
      write_responses++;
      write_edge <= clk_edge;
      write_resp <= s_axi_bresp;
    end
  end

  // Sample at the falling edge of clk
  int failures;
  int samples;
  bit check_core_ports;
  bit check_core;
  bit check_axi;

  initial begin
    failures = 0;
    samples = 0;
  end

  // Test for X or Z with a reduction, because Icarus 13 gives wrong $isunknown results on selects
  function automatic bit unknown(input logic [SRF_BITS-1:0] value);
    return ^value === 1'bx;
  endfunction

  task automatic report(input string name, input string value);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("fourstate: edge %0d: %s is %s", clk_edge, name, value);
    end
  endtask

  // Report a wrong register word, response, irq or length, always printed
  task automatic mismatch(input string name, input string value);
    failures++;
    $display("fourstate: edge %0d: %s is %s", clk_edge, name, value);
  endtask

  always @(negedge clk) begin
    samples++;

    // Handshake ports, low from the second edge after rst_n is sampled low
    check_core_ports = core_reset_edge > 0 && clk_edge >= core_reset_edge + 2;
    if (check_core_ports) begin
      if (unknown(clu_send_ready)) report("clu_send_ready", $sformatf("%b", clu_send_ready));
      if (unknown(clu_recv_valid)) report("clu_recv_valid", $sformatf("%b", clu_recv_valid));
      if (unknown(srf_rd_out_valid)) report("srf_rd_out_valid", $sformatf("%b", srf_rd_out_valid));
      if (unknown(srf_wr_out_valid)) report("srf_wr_out_valid", $sformatf("%b", srf_wr_out_valid));
    end

    // Core outputs and the tile boundary once rst_n has been low for its minimum
    check_core = core_clear_edge > 0 && clk_edge >= core_clear_edge;
    if (check_core) begin
      for (int k = 0; k < TILES; k++) begin
        if (clu_recv_valid[k] === 1'b1 && unknown(clu_recv_data[WORD_BITS*k +: WORD_BITS])) begin
          report($sformatf("clu_recv_data[%0d] with valid high", k), "unknown");
        end
        if (srf_rd_out_valid[k] === 1'b1 && unknown(srf_rd_out_data[SRF_BITS*k +: SRF_BITS])) begin
          report($sformatf("srf_rd_out_data[%0d] with valid high", k), "unknown");
        end
        if (srf_wr_out_valid[k] === 1'b1 && unknown(srf_wr_out_data[SRF_BITS*k +: SRF_BITS])) begin
          report($sformatf("srf_wr_out_data[%0d] with valid high", k), "unknown");
        end
        if (dut.spine_valid[k] === 1'b1 && unknown(dut.spine_cond[k])) begin
          report($sformatf("spine_out_cond of tile %0d with valid high", k), $sformatf("%b", dut.spine_cond[k]));
        end
        if (dut.spill_req_valid[k] === 1'b1 && unknown({dut.spill_req_write[k], dut.spill_req_addr[8*k +: 8]})) begin
          report($sformatf("spill_req_write and addr of tile %0d with valid high", k),
                 $sformatf("%b", {dut.spill_req_write[k], dut.spill_req_addr[8*k +: 8]}));
        end
      end
      if (unknown(dut.spine_valid)) report("spine_out_valid", $sformatf("%b", dut.spine_valid));
      if (unknown(dut.spill_req_valid)) report("spill_req_valid", $sformatf("%b", dut.spill_req_valid));
      if (unknown(dut.spill_rsp_valid)) report("spill_rsp_valid", $sformatf("%b", dut.spill_rsp_valid));
      if (unknown(dut.ctl_step_valid)) report("ctl_step_valid", $sformatf("%b", dut.ctl_step_valid));
      if (unknown(dut.ctl_step_mode)) report("ctl_step_mode", $sformatf("%b", dut.ctl_step_mode));
      if (unknown(dut.ctl_step_src)) report("ctl_step_src", $sformatf("%b", dut.ctl_step_src));
      if (unknown(dut.ctl_en)) report("ctl_en", $sformatf("%b", dut.ctl_en));
      if (unknown(dut.ctl_hold)) report("ctl_hold", $sformatf("%b", dut.ctl_hold));
      if (unknown(dut.ctl_empty)) report("ctl_empty", $sformatf("%b", dut.ctl_empty));
      if (unknown(dut.core_in_reset)) report("core_in_reset", $sformatf("%b", dut.core_in_reset));
      if (unknown(dut.reg_ack)) report("reg_ack", $sformatf("%b", dut.reg_ack));
    end

    // Register port from the first aclk edge that samples aresetn low
    check_axi = axi_clear_edge > 0 && clk_edge >= axi_clear_edge;
    if (check_axi) begin
      if (unknown(s_axi_awready)) report("s_axi_awready", $sformatf("%b", s_axi_awready));
      if (unknown(s_axi_wready)) report("s_axi_wready", $sformatf("%b", s_axi_wready));
      if (unknown(s_axi_bvalid)) report("s_axi_bvalid", $sformatf("%b", s_axi_bvalid));
      if (unknown(s_axi_bresp)) report("s_axi_bresp", $sformatf("%b", s_axi_bresp));
      if (unknown(s_axi_arready)) report("s_axi_arready", $sformatf("%b", s_axi_arready));
      if (unknown(s_axi_rvalid)) report("s_axi_rvalid", $sformatf("%b", s_axi_rvalid));
      if (unknown(s_axi_rresp)) report("s_axi_rresp", $sformatf("%b", s_axi_rresp));
      if (unknown(s_axi_rdata)) report("s_axi_rdata", $sformatf("%b", s_axi_rdata));
      if (unknown(dut.reg_req)) report("reg_req", $sformatf("%b", dut.reg_req));
    end

    // irq needs the port reset and the registers behind it
    if (check_axi && check_core && unknown(irq)) report("irq", $sformatf("%b", irq));

    // scan_out is tied low before scan insertion
    if (unknown(scan_out)) report("scan_out", $sformatf("%b", scan_out));
  end

  // Hold a reset low for a number of its clock edges and release it at a falling clk edge
  task automatic hold_core_reset(input int cycles);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic hold_axi_reset(input int cycles);
    aresetn = 1'b0;
    repeat (cycles) @(posedge aclk);
    @(negedge clk);
    aresetn = 1'b1;
  endtask

  // Start a STATUS read at a falling edge of clk
  task automatic start_read();
    @(negedge clk);
    s_axi_araddr = REG_STATUS;
    s_axi_arvalid = 1'b1;
  endtask

  // Read a register and wait for its response
  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    int answered;
    answered = read_responses;
    @(negedge clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    while (read_responses == answered) @(posedge aclk);
    @(negedge clk);
    if (read_resp !== 2'b00) begin
      mismatch($sformatf("response to the read of 0x%03h", address), $sformatf("%b", read_resp));
    end
    data = read_data;
  endtask

  // Write a register and wait for its response
  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    int answered;
    answered = write_responses;
    @(negedge clk);
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    while (write_responses == answered) @(posedge aclk);
    @(negedge clk);
    if (write_resp !== 2'b00) begin
      mismatch($sformatf("response to the write of %h to 0x%03h", data, address), $sformatf("%b", write_resp));
    end
  endtask

  // Check a register's whole word
  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_register(address, data);
    $display("fourstate: edge %0d: %s reads %h", clk_edge, what, data);
    if (data !== expected) begin
      mismatch(what, $sformatf("%h, expected %h", data, expected));
    end
  endtask

  // Run BIST with irq on BIST_DONE alone and return the edges from the CTRL write's response to irq
  localparam logic [31:0] STATUS_AFTER_RESET = 32'h0000_FF40;
  localparam logic [31:0] STATUS_AFTER_BIST = 32'h0000_FF48;
  localparam int BIST_LIMIT = 4000;

  task automatic run_bist(output int length, input string what);
    int start;
    write_register(REG_IRQ_STATUS, 32'h7);
    write_register(REG_IRQ_ENABLE, 32'h2);
    if (irq !== 1'b0) mismatch($sformatf("irq before %s", what), $sformatf("%b", irq));
    write_register(REG_CTRL, 32'h4);
    start = write_edge;
    while (irq !== 1'b1 && clk_edge < start + BIST_LIMIT) @(posedge clk);
    length = clk_edge - start;
    $display("fourstate: edge %0d: irq after %s, %0d edges after the CTRL write's response", clk_edge, what, length);
    if (irq !== 1'b1) mismatch($sformatf("irq within %0d edges of %s", BIST_LIMIT, what), $sformatf("%b", irq));
    expect_register(REG_STATUS, STATUS_AFTER_BIST, $sformatf("STATUS after %s", what));
    expect_register(REG_BIST_RESULT, 32'h0, $sformatf("BIST_RESULT after %s", what));
    write_register(REG_IRQ_ENABLE, 32'h0);
  endtask

  // Hold the BIST with its root gate closed on the last drain cycle of a run
  // A flop may power up in any state; this one is the state whose finish flag
  // reaches STATUS at once if the BIST's reset does not act. The other BIST
  // registers start unknown, as in every case. The state is held
  // until the BIST's own reset, a register of the reset block, is known low,
  // since the unknown reset before it would give the gated clock an X edge.
  task automatic preset_bist();
    force dut.u_bist.gate_enable_q = 1'b0;
    force dut.u_bist.state_q = dut.u_bist.DRAIN;
    force dut.u_bist.drain_q = 3'd0;
    wait (dut.u_bist.rst_n === 1'b0);
    @(negedge clk);
    release dut.u_bist.gate_enable_q;
    release dut.u_bist.state_q;
    release dut.u_bist.drain_q;
  endtask

  task automatic run(input int cycles, input string label);
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(posedge clk);
      if (cycle % 100 == 0) begin
        $display("fourstate: %s, %0d cycles, edge %0d, %0d failed checks", label, cycle, clk_edge, failures);
        $fflush();
      end
    end
  endtask

  string test_case;

  initial begin
    if (!$value$plusargs("case=%s", test_case)) begin
      test_case = "both";
    end
    $display("fourstate: case %s, every register starts unknown", test_case);

    // Choose the case by if, because Icarus matches string case items wrongly
    if (test_case == "both") begin
      fork
        hold_core_reset(CORE_RESET_CYCLES);
        hold_axi_reset(AXI_RESET_CYCLES);
      join
      $display("fourstate: both resets released at edge %0d", clk_edge);
      run(CHECK_CYCLES, "both released");
    end else if (test_case == "core") begin
      hold_core_reset(CORE_RESET_CYCLES);
      $display("fourstate: rst_n released at edge %0d, aresetn held low", clk_edge);
      run(HELD_RESET_CYCLES, "aresetn held");
      @(negedge clk);
      aresetn = 1'b1;
      $display("fourstate: aresetn released at edge %0d", clk_edge);
      run(CHECK_CYCLES, "both released");
    end else if (test_case == "axi") begin
      hold_axi_reset(AXI_RESET_CYCLES);
      $display("fourstate: aresetn released at edge %0d, rst_n held low", clk_edge);
      run(HELD_RESET_CYCLES, "rst_n held");
      @(negedge clk);
      rst_n = 1'b1;
      $display("fourstate: rst_n released at edge %0d", clk_edge);
      run(CHECK_CYCLES, "both released");
    end else if (test_case == "pulse") begin
      fork
        hold_core_reset(CORE_RESET_CYCLES);
        hold_axi_reset(AXI_RESET_CYCLES);
      join
      run(100, "both released");
      start_read();
      repeat (3) @(posedge aclk);
      $display("fourstate: rst_n alone at edge %0d, a STATUS read open", clk_edge);
      hold_core_reset(CORE_RESET_CYCLES);
      run(CHECK_CYCLES, "rst_n released");
      start_read();
      repeat (2) @(posedge aclk);

      // Drop the request with the reset, as a master in reset must
      $display("fourstate: aresetn alone at edge %0d, a STATUS read open", clk_edge);
      s_axi_arvalid = 1'b0;
      hold_axi_reset(AXI_RESET_CYCLES);
      run(CHECK_CYCLES, "aresetn released");
    end else if (test_case == "bist") begin
      int first_length;
      int second_length;
      fork
        hold_core_reset(CORE_RESET_CYCLES);
        hold_axi_reset(AXI_RESET_CYCLES);
        begin
          preset_bist();
          $display("fourstate: BIST held to edge %0d with its root gate closed, in DRAIN with the drain count at 0",
                   clk_edge);
        end
      join
      $display("fourstate: both resets released at edge %0d", clk_edge);
      run(20, "both released");
      expect_register(REG_STATUS, STATUS_AFTER_RESET, "STATUS after reset");
      expect_register(REG_BIST_RESULT, 32'h0, "BIST_RESULT after reset");
      if (irq !== 1'b0) mismatch("irq after reset", $sformatf("%b", irq));
      run_bist(first_length, "the first BIST run");
      run_bist(second_length, "the second BIST run");
      if (first_length != second_length) begin
        mismatch("length of the first BIST run", $sformatf("%0d edges, the second %0d", first_length, second_length));
      end
    end else begin
      $display("fourstate: FAIL unknown case %s", test_case);
      $fatal(1);
    end

    $display("fourstate: checks from edge %0d (handshake ports), %0d (core), %0d (register port); %0d reads taken, %0d answered",
             core_reset_edge + 2, core_clear_edge, axi_clear_edge, reads_taken, read_responses);
    if (failures > 0) begin
      $display("fourstate: case %s FAIL, %0d failed checks in %0d samples", test_case, failures, samples);
      $fatal(1);
    end
    $display("fourstate: case %s PASS, %0d samples without an unknown control output or a failed check", test_case,
             samples);
    $finish;
  end

endmodule
