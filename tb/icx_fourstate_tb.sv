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

  always @(posedge aclk) begin
    if (s_axi_arvalid && s_axi_arready) begin
      s_axi_arvalid <= 1'b0;
      reads_taken++;
    end
    if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
      read_responses++;
      $display("fourstate: edge %0d: read response %b, data %h", clk_edge, s_axi_rresp, s_axi_rdata);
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

  task automatic run(input int cycles, input string label);
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(posedge clk);
      if (cycle % 100 == 0) begin
        $display("fourstate: %s, %0d cycles, edge %0d, %0d unknown", label, cycle, clk_edge, failures);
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
    end else begin
      $display("fourstate: FAIL unknown case %s", test_case);
      $fatal(1);
    end

    $display("fourstate: checks from edge %0d (handshake ports), %0d (core), %0d (register port); %0d reads taken, %0d answered",
             core_reset_edge + 2, core_clear_edge, axi_clear_edge, reads_taken, read_responses);
    if (failures > 0) begin
      $display("fourstate: case %s FAIL, %0d unknown samples in %0d", test_case, failures, samples);
      $fatal(1);
    end
    $display("fourstate: case %s PASS, %0d samples without an unknown control output", test_case, samples);
    $finish;
  end

endmodule
