// Exchange unit testbench

module icx_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import icx_ref_pkg::*;

  localparam int AXI_TIMEOUT = 1500;
  localparam int STOP_SLACK = 2;
  localparam int SPARSE_PERIOD = 7;
  localparam int SPARSE_READS = 48;

  // ports
  logic clk;
  logic aclk;
  logic rst_n;
  logic aresetn;

  logic [7:0] clu_send_valid;
  logic [7:0] clu_send_cond;
  logic [1023:0] clu_send_data;
  logic [7:0] clu_send_ready;
  logic [7:0] clu_recv_valid;
  logic [1023:0] clu_recv_data;
  logic [7:0] clu_recv_ready;

  logic [7:0] srf_rd_in_valid;
  logic [2047:0] srf_rd_in_data;
  logic [7:0] srf_rd_out_valid;
  logic [2047:0] srf_rd_out_data;
  logic [7:0] srf_wr_in_valid;
  logic [2047:0] srf_wr_in_data;
  logic [7:0] srf_wr_out_valid;
  logic [2047:0] srf_wr_out_data;

  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic [2:0] s_axi_awprot;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic [2:0] s_axi_arprot;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic irq;

  logic scan_en;
  logic scan_mode;
  logic [35:0] scan_in;
  logic [35:0] scan_out;

  icx dut (
    .clk(clk),
    .aclk(aclk),
    .rst_n(rst_n),
    .aresetn(aresetn),
    .clu_send_valid(clu_send_valid),
    .clu_send_cond(clu_send_cond),
    .clu_send_data(clu_send_data),
    .clu_send_ready(clu_send_ready),
    .clu_recv_valid(clu_recv_valid),
    .clu_recv_data(clu_recv_data),
    .clu_recv_ready(clu_recv_ready),
    .srf_rd_in_valid(srf_rd_in_valid),
    .srf_rd_in_data(srf_rd_in_data),
    .srf_rd_out_valid(srf_rd_out_valid),
    .srf_rd_out_data(srf_rd_out_data),
    .srf_wr_in_valid(srf_wr_in_valid),
    .srf_wr_in_data(srf_wr_in_data),
    .srf_wr_out_valid(srf_wr_out_valid),
    .srf_wr_out_data(srf_wr_out_data),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awprot(s_axi_awprot),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(s_axi_arprot),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .irq(irq),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  icx_ref model;
  string test_name;

  // Fail the run at the first fault
  function automatic void fail(input string reason);
    $display("BENCH FAIL %s", reason);
    $error("%s", reason);
    $finish;
  endfunction

  function automatic logic [127:0] random_word();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  // Generate clk and aclk with coincident rising edges
  real period_ns;
  real half_period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8138;
    half_period_ns = period_ns / 2.0;
    clk = 1'b0;
    aclk = 1'b0;
    forever begin
      #(half_period_ns);
      clk = 1'b1;
      aclk = !aclk;
      #(half_period_ns);
      clk = 1'b0;
    end
  end

  // stimulus controls
  logic [7:0] send_mask;
  int send_percent;
  int cond_percent;
  int ready_percent;
  int stall_left[8];
  logic [7:0] stall_mask;
  int srf_mode;
  int srf_percent;
  logic [7:0] srf_rd_manual;
  logic [7:0] srf_wr_manual;
  int core_reset_left;
  int axi_reset_left;
  int since_core_release;
  int axi_high_edges;
  event driven;

  initial begin
    rst_n = 1'b0;
    aresetn = 1'b0;
    clu_send_valid = '0;
    clu_send_cond = '0;
    clu_send_data = '0;
    clu_recv_ready = '0;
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
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_arprot = '0;
    s_axi_rready = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    send_mask = '0;
    send_percent = 0;
    cond_percent = 50;
    ready_percent = 100;
    stall_mask = '0;
    for (int k = 0; k < 8; k++) begin
      stall_left[k] = 0;
    end
    srf_mode = 0;
    srf_percent = 0;
    srf_rd_manual = '0;
    srf_wr_manual = '0;
    core_reset_left = 20;
    axi_reset_left = 8;
    since_core_release = 0;
    axi_high_edges = 0;
  end

  // Drive every input at the falling edge of clk
  always @(negedge clk) begin
    rst_n = !(core_reset_left > 0);
    if (core_reset_left > 0) core_reset_left--;
    aresetn = !(axi_reset_left > 0);
    if (axi_reset_left > 0) axi_reset_left--;
    if (!rst_n) since_core_release = 0;
    else if (since_core_release < 1000000) since_core_release++;
    if (!aclk) begin
      if (!aresetn) axi_high_edges = 0;
      else if (axi_high_edges < 1000000) axi_high_edges++;
    end

    for (int k = 0; k < 8; k++) begin
      clu_send_valid[k] = send_mask[k] && ($urandom_range(99, 0) < send_percent);
      clu_send_cond[k] = ($urandom_range(99, 0) < cond_percent);
      clu_send_data[128 * k +: 128] = random_word();
      if (stall_left[k] > 0) begin
        clu_recv_ready[k] = 1'b0;
        stall_left[k]--;
      end
      else if (stall_mask[k]) begin
        clu_recv_ready[k] = 1'b0;
      end
      else begin
        clu_recv_ready[k] = ($urandom_range(99, 0) < ready_percent);
      end
    end

    for (int k = 0; k < 8; k++) begin
      if (!rst_n) begin
        srf_rd_in_valid[k] = 1'($urandom_range(1, 0));
        srf_wr_in_valid[k] = 1'($urandom_range(1, 0));
      end
      else if (since_core_release <= 9) begin
        srf_rd_in_valid[k] = 1'b0;
        srf_wr_in_valid[k] = 1'b0;
      end
      else begin
        case (srf_mode)
          1: begin
            srf_rd_in_valid[k] = 1'b1;
            srf_wr_in_valid[k] = 1'b1;
          end
          2: begin
            srf_rd_in_valid[k] = ($urandom_range(99, 0) < srf_percent);
            srf_wr_in_valid[k] = ($urandom_range(99, 0) < srf_percent);
          end
          3: begin
            srf_rd_in_valid[k] = srf_rd_manual[k];
            srf_wr_in_valid[k] = srf_wr_manual[k];
          end
          default: begin
            srf_rd_in_valid[k] = 1'b0;
            srf_wr_in_valid[k] = 1'b0;
          end
        endcase
      end
      if (srf_rd_in_valid[k]) srf_rd_in_data[256 * k +: 256] = {random_word(), random_word()};
      if (srf_wr_in_valid[k]) srf_wr_in_data[256 * k +: 256] = {random_word(), random_word()};
    end
    -> driven;
  end

  // checker state
  longint edge_count;
  longint edge_limit;
  longint reset_edge;
  longint release_edge;
  real reset_time;
  bit core_in_reset;
  longint ready_edges;
  longint ready_low_edges;
  longint words_accepted;
  longint ready_low_run;
  longint ready_low_run_max;
  longint last_send_edge;
  longint write_handshake_edge;
  int gap_limit;
  longint gap_edges[$];
  bit window_on;
  longint window_edges;
  longint window_words;
  longint window_spills;
  logic [7:0] last_rd_in_valid;
  logic [2047:0] last_rd_in_data;
  logic [7:0] last_wr_in_valid;
  logic [2047:0] last_wr_in_data;
  logic [2047:0] last_rd_out_data;
  logic [2047:0] last_wr_out_data;
  int last_srf_rule;
  bit checking;

  initial begin
    edge_count = 0;
    edge_limit = 60000;
    reset_edge = -100;
    release_edge = -100;
    reset_time = -1000.0;
    core_in_reset = 0;
    ready_edges = 0;
    ready_low_edges = 0;
    words_accepted = 0;
    ready_low_run = 0;
    ready_low_run_max = 0;
    last_send_edge = -1000;
    write_handshake_edge = -1;
    gap_limit = 0;
    window_on = 0;
    window_edges = 0;
    window_words = 0;
    window_spills = 0;
    last_rd_in_valid = '0;
    last_rd_in_data = '0;
    last_wr_in_valid = '0;
    last_wr_in_data = '0;
    last_rd_out_data = '0;
    last_wr_out_data = '0;
    last_srf_rule = 0;
    checking = 0;
  end

  // Check the cluster and SRF ports at every rising edge of clk
  always @(posedge clk) begin
    longint e;
    bit tolerant;
    bit quiet;
    string error;
    int srf_rule;

    edge_count++;
    e = edge_count;
    if (edge_count > edge_limit) fail($sformatf("watchdog: %0d edges in test %s", edge_limit, test_name));

    // track rst_n as the unit samples it
    if (!rst_n && !core_in_reset) begin
      core_in_reset = 1;
      reset_edge = e;
      reset_time = $realtime;
    end
    if (rst_n && core_in_reset) begin
      core_in_reset = 0;
      release_edge = e;
    end

    // stamp the clk edge of the last write address or data handshake
    if ((s_axi_awvalid && s_axi_awready) || (s_axi_wvalid && s_axi_wready)) write_handshake_edge = e;

    tolerant = (e > reset_edge) && (e <= reset_edge + 2);
    quiet = (e >= reset_edge + 3) && (core_in_reset || e <= release_edge + 8);
    if (e == reset_edge + 3) model.flush();

    // judge nothing before the first reset has acted
    if (e == reset_edge + 3) checking = 1;
    if (!checking) begin
      last_srf_rule = 0;
      last_rd_out_data = srf_rd_out_data;
      last_wr_out_data = srf_wr_out_data;
    end
    else begin
      // send ready is one value for all clusters
      if (clu_send_ready != 8'h00 && clu_send_ready != 8'hFF) begin
        fail($sformatf("edge %0d: clu_send_ready %b differs between clusters", e, clu_send_ready));
      end

      if (quiet) begin
        if (clu_send_ready != 8'h00) fail($sformatf("edge %0d: clu_send_ready high during core reset", e));
        if (clu_recv_valid != 8'h00) fail($sformatf("edge %0d: clu_recv_valid %b during core reset", e, clu_recv_valid));
      end
      else begin
        // receive side
        for (int d = 0; d < TILES; d++) begin
          if (clu_recv_valid[d]) begin
            error = model.check_presented(d, e, clu_recv_data[128 * d +: 128]);
            if (error != "") fail(error);
          end
          if (!tolerant) begin
            error = model.check_latency(d, e, clu_recv_valid[d]);
            if (error != "") fail(error);
          end
          if (clu_recv_valid[d] && clu_recv_ready[d]) model.take(d);
        end

        // send side
        if (clu_send_ready[0]) begin
          error = model.apply(e, clu_send_valid, clu_send_cond, clu_send_data);
          if (error != "") fail(error);
          words_accepted += $countones(clu_send_valid);
          if (window_on) window_words += $countones(clu_send_valid);
        end
        if (window_on) begin
          longint spilled_before;
          spilled_before = model.words_spilled;
          model.count_spills(e);
          window_spills += model.words_spilled - spilled_before;
        end
      end

      // exchange statistics
      if (clu_send_ready[0]) begin
        ready_edges++;
        ready_low_run = 0;
        last_send_edge = e;
      end
      else begin
        if (gap_limit > 0 && e - last_send_edge >= gap_limit) gap_edges.push_back(e);
        ready_low_edges++;
        ready_low_run++;
        if (ready_low_run > ready_low_run_max) ready_low_run_max = ready_low_run;
      end
      if (window_on) window_edges++;

      // SRF lanes, one register each way
      case (last_srf_rule)
        1: begin
          if (srf_rd_out_valid != 8'h00 || srf_wr_out_valid != 8'h00) begin
            fail($sformatf("edge %0d: SRF valid out rd %b wr %b during core reset", e, srf_rd_out_valid,
                           srf_wr_out_valid));
          end
        end
        2: begin
          if (srf_rd_out_valid != last_rd_in_valid) begin
            fail($sformatf("edge %0d: srf_rd_out_valid %b, expected %b", e, srf_rd_out_valid, last_rd_in_valid));
          end
          if (srf_wr_out_valid != last_wr_in_valid) begin
            fail($sformatf("edge %0d: srf_wr_out_valid %b, expected %b", e, srf_wr_out_valid, last_wr_in_valid));
          end
          for (int k = 0; k < TILES; k++) begin
            if (last_rd_in_valid[k] && srf_rd_out_data[256 * k +: 256] !== last_rd_in_data[256 * k +: 256]) begin
              fail($sformatf("edge %0d: srf_rd_out_data of lane %0d differs from the beat before", e, k));
            end
            if (last_wr_in_valid[k] && srf_wr_out_data[256 * k +: 256] !== last_wr_in_data[256 * k +: 256]) begin
              fail($sformatf("edge %0d: srf_wr_out_data of lane %0d differs from the beat before", e, k));
            end
          end
        end
        default: ;
      endcase
      // output data holds while no beat comes out, outside reset
      for (int k = 0; k < TILES; k++) begin
        if (last_srf_rule == 2 && !last_rd_in_valid[k]
            && srf_rd_out_data[256 * k +: 256] !== last_rd_out_data[256 * k +: 256]) begin
          fail($sformatf("edge %0d: srf_rd_out_data of lane %0d changed with its valid low", e, k));
        end
        if (last_srf_rule == 2 && !last_wr_in_valid[k]
            && srf_wr_out_data[256 * k +: 256] !== last_wr_out_data[256 * k +: 256]) begin
          fail($sformatf("edge %0d: srf_wr_out_data of lane %0d changed with its valid low", e, k));
        end
      end
      last_rd_out_data = srf_rd_out_data;
      last_wr_out_data = srf_wr_out_data;
    end

    if (e >= reset_edge && e <= reset_edge + 2) srf_rule = 0;
    else if (core_in_reset) srf_rule = 1;
    else srf_rule = 2;
    last_srf_rule = srf_rule;
    last_rd_in_valid = srf_rd_in_valid;
    last_rd_in_data = srf_rd_in_data;
    last_wr_in_valid = srf_wr_in_valid;
    last_wr_in_data = srf_wr_in_data;
  end

  // AXI monitor state
  longint axi_edge;
  longint axi_reset_edge;
  longint axi_release_edge;
  bit axi_in_reset;
  bit response_cleared;
  int writes_open;
  int reads_open;
  longint b_accept_edge;
  longint ar_accept_edge;
  longint aw_accept_edge;
  bit seen_aw;
  bit seen_w;
  bit seen_b;
  bit seen_ar;
  bit seen_r;
  logic [1:0] seen_bresp;
  logic [1:0] seen_rresp;
  logic [31:0] seen_rdata;

  initial begin
    axi_edge = 0;
    axi_reset_edge = -100;
    axi_release_edge = -100;
    axi_in_reset = 0;
    response_cleared = 0;
    writes_open = 0;
    reads_open = 0;
    b_accept_edge = -1;
    ar_accept_edge = -1;
    aw_accept_edge = -1;
  end

  // Check the register port at every rising edge of aclk
  always @(posedge aclk) begin
    longint a;
    begin
      axi_edge++;
      a = axi_edge;
      if (!aresetn && !axi_in_reset) begin
        axi_in_reset = 1;
        axi_reset_edge = a;
        response_cleared = 1;
      end
      if (aresetn && axi_in_reset) begin
        axi_in_reset = 0;
        axi_release_edge = a;
      end

      // handshakes at this edge, for the master tasks
      seen_aw = s_axi_awvalid && s_axi_awready;
      seen_w = s_axi_wvalid && s_axi_wready;
      seen_b = s_axi_bvalid && s_axi_bready;
      seen_ar = s_axi_arvalid && s_axi_arready;
      seen_r = s_axi_rvalid && s_axi_rready;
      seen_bresp = s_axi_bresp;
      seen_rresp = s_axi_rresp;
      seen_rdata = s_axi_rdata;

      // response outputs read OKAY and zero from aresetn until the next response
      if (response_cleared && a > axi_reset_edge) begin
        if (s_axi_bvalid || s_axi_rvalid) begin
          response_cleared = 0;
        end
        else if (s_axi_bresp != RESP_OKAY || s_axi_rresp != RESP_OKAY || s_axi_rdata != 32'h0) begin
          fail($sformatf("aclk edge %0d: BRESP %s, RRESP %s, RDATA %h after aresetn, before the next response", a,
                         resp_name(s_axi_bresp), resp_name(s_axi_rresp), s_axi_rdata));
        end
      end

      if (axi_in_reset || a <= axi_release_edge) begin
        writes_open = 0;
        reads_open = 0;
        if (a >= axi_reset_edge + 1) begin
          if (s_axi_bvalid || s_axi_rvalid) fail($sformatf("aclk edge %0d: response valid during aresetn", a));
          if (s_axi_awready || s_axi_wready || s_axi_arready) fail($sformatf("aclk edge %0d: ready high during aresetn", a));
          if (irq) fail($sformatf("aclk edge %0d: irq high during aresetn", a));
        end
      end
      else begin
        // one access at a time, and no response without an access
        if (s_axi_awvalid && s_axi_awready) begin
          if (writes_open + reads_open > 0) fail($sformatf("aclk edge %0d: AW accepted while an access is open", a));
          if (s_axi_arvalid && s_axi_arready) fail($sformatf("aclk edge %0d: AW and AR accepted together", a));
          writes_open++;
          aw_accept_edge = a;
        end
        if (s_axi_arvalid && s_axi_arready) begin
          if (writes_open + reads_open > 0 && !(s_axi_awvalid && s_axi_awready)) begin
            fail($sformatf("aclk edge %0d: AR accepted while an access is open", a));
          end
          reads_open++;
          ar_accept_edge = a;
        end
        if (s_axi_bvalid && writes_open == 0) fail($sformatf("aclk edge %0d: write response with no write open", a));
        if (s_axi_rvalid && reads_open == 0) fail($sformatf("aclk edge %0d: read response with no read open", a));
        if (s_axi_bvalid && s_axi_bready) begin
          writes_open--;
          b_accept_edge = a;
        end
        if (s_axi_rvalid && s_axi_rready) reads_open--;

        // new accesses wait while the core is in reset
        if ((s_axi_awvalid && s_axi_awready) || (s_axi_arvalid && s_axi_arready)) begin
          if (core_in_reset && $realtime > reset_time + 2.5 * period_ns) begin
            fail($sformatf("aclk edge %0d: access accepted %0.1f clk cycles after rst_n was sampled low", a,
                           ($realtime - reset_time) / period_ns));
          end
        end
      end
    end
  end

  // Wait for the falling clk edge before the next rising aclk edge
  task automatic aclk_tick();
    do begin
      @(driven);
    end while (aclk);
  endtask

  task automatic ticks(input int count);
    repeat (count) @(driven);
  endtask

  function automatic bit axi_abort();
    if (aresetn) return 0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    return 1;
  endfunction

  // Write one register; done stays 0 when aresetn abandons the access
  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp, output bit done, input int bready_delay = 0);
    bit aw_done;
    bit w_done;
    int count;
    done = 0;
    resp = 2'b01;
    aw_done = 0;
    w_done = 0;
    count = 0;
    aclk_tick();
    if (axi_abort()) return;
    s_axi_awaddr = addr;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strb;
    s_axi_wvalid = 1'b1;

    while (!(aw_done && w_done)) begin
      aclk_tick();
      if (axi_abort()) return;
      if (seen_aw) begin
        aw_done = 1;
        s_axi_awvalid = 1'b0;
      end
      if (seen_w) begin
        w_done = 1;
        s_axi_wvalid = 1'b0;
      end
      if (++count > AXI_TIMEOUT) fail($sformatf("write to 0x%03h not accepted", addr));
    end

    repeat (bready_delay) begin
      aclk_tick();
      if (axi_abort()) return;
    end
    s_axi_bready = 1'b1;
    do begin
      aclk_tick();
      if (axi_abort()) return;
      if (++count > AXI_TIMEOUT) fail($sformatf("write to 0x%03h got no response", addr));
    end while (!seen_b);
    resp = seen_bresp;
    done = 1;
    s_axi_bready = 1'b0;
  endtask

  // Read one register; done stays 0 when aresetn abandons the access
  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                          output bit done);
    int count;
    done = 0;
    resp = 2'b01;
    data = '0;
    count = 0;
    aclk_tick();
    if (axi_abort()) return;
    s_axi_araddr = addr;
    s_axi_arvalid = 1'b1;
    do begin
      aclk_tick();
      if (axi_abort()) return;
      if (++count > AXI_TIMEOUT) fail($sformatf("read of 0x%03h not accepted", addr));
    end while (!seen_ar);
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    do begin
      aclk_tick();
      if (axi_abort()) return;
      if (++count > AXI_TIMEOUT) fail($sformatf("read of 0x%03h got no response", addr));
    end while (!seen_r);
    resp = seen_rresp;
    data = seen_rdata;
    done = 1;
    s_axi_rready = 1'b0;
  endtask

  function automatic string resp_name(input logic [1:0] resp);
    case (resp)
      RESP_OKAY: return "OKAY";
      RESP_SLVERR: return "SLVERR";
      RESP_DECERR: return "DECERR";
      default: return "EXOKAY";
    endcase
  endfunction

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input logic [1:0] expect_resp,
                           input logic [3:0] strb = 4'hF);
    logic [1:0] resp;
    bit done;
    axi_write(addr, data, strb, resp, done);
    if (!done) fail($sformatf("write to 0x%03h abandoned", addr));
    if (resp != expect_resp) begin
      fail($sformatf("write of %h to 0x%03h (strobes %b): %s, expected %s", data, addr, strb, resp_name(resp),
                     resp_name(expect_resp)));
    end
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data,
                          input logic [1:0] expect_resp = RESP_OKAY);
    logic [1:0] resp;
    bit done;
    axi_read(addr, data, resp, done);
    if (!done) fail($sformatf("read of 0x%03h abandoned", addr));
    if (resp != expect_resp) begin
      fail($sformatf("read of 0x%03h: %s, expected %s", addr, resp_name(resp), resp_name(expect_resp)));
    end
  endtask

  task automatic reg_check(input logic [11:0] addr, input logic [31:0] expected,
                           input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("register 0x%03h reads %h, expected %h under mask %h", addr, data, expected, mask));
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(REG_STATUS, status);
  endtask

  // Poll STATUS until the masked bits match
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit,
                             input string what);
    logic [31:0] status;
    longint start;
    start = edge_count;
    forever begin
      read_status(status);
      if ((status & mask) == (value & mask)) return;
      if (edge_count - start > limit) fail($sformatf("STATUS %h after %0d cycles waiting for %s", status, limit, what));
      ticks(8);
    end
  endtask

  // Check the irq pin against the registers
  task automatic check_irq();
    logic [31:0] irq_status;
    logic [31:0] irq_enable;
    reg_read(REG_IRQ_STATUS, irq_status);
    reg_read(REG_IRQ_ENABLE, irq_enable);
    ticks(8);
    if (irq != ((irq_status & irq_enable & 32'h7) != 0)) begin
      fail($sformatf("irq is %b with IRQ_STATUS %h and IRQ_ENABLE %h", irq, irq_status, irq_enable));
    end
  endtask

  // Apply both resets and wait for the unit to leave them
  task automatic reset_all();
    core_reset_left = 20;
    axi_reset_left = 8;
    ticks(40);
    model.reset_registers();
  endtask

  task automatic load_program(input logic [31:0] steps[$], input int first, input int loops);
    for (int i = 0; i < steps.size(); i++) begin
      reg_write(REG_UCODE_BASE + 12'((((first + i) & 8'hFF)) * 4), steps[i], RESP_OKAY);
      model.ucode[(first + i) & 8'hFF] = steps[i];
    end
    reg_write(REG_PROG_START, 32'(first), RESP_OKAY);
    reg_write(REG_PROG_END, 32'((first + steps.size() - 1) & 8'hFF), RESP_OKAY);
    reg_write(REG_PROG_LOOPS, 32'(loops), RESP_OKAY);
    model.prog_start = first;
    model.prog_end = (first + steps.size() - 1) & 8'hFF;
    model.prog_loops = loops;
  endtask

  task automatic start_program();
    model.start();
    reg_write(REG_CTRL, 32'h1, RESP_OKAY);
  endtask

  // Wait until every expected word has been taken
  task automatic wait_drained(input int limit);
    longint start;
    start = edge_count;
    while (model.pending() != 0) begin
      if (edge_count - start > limit) begin
        string counts;
        counts = "";
        for (int d = 0; d < TILES; d++) counts = {counts, $sformatf(" %0d", model.pending_for(d))};
        fail($sformatf("words never delivered after %0d cycles, per cluster:%s", limit, counts));
      end
      ticks(1);
    end
  endtask

  task automatic stop_and_drain();
    longint edges_mark;
    reg_write(REG_CTRL, 32'h2, RESP_OKAY);
    edges_mark = ready_edges;
    wait_status(32'h1, 32'h0, 3000, "RUNNING low");
    $display("[%0d] %s: %0d send edges after the STOP response", edge_count, test_name, ready_edges - edges_mark);
    if (ready_edges - edges_mark > STOP_SLACK) begin
      fail($sformatf("%0d send edges after the STOP response", ready_edges - edges_mark));
    end
    wait_drained(5000);
    wait_status(32'h40, 32'h40, 200, "ALL_EMPTY");
  endtask

  function automatic logic [31:0] random_perm_step();
    int sources[TILES];
    int pick;
    int swap;
    for (int d = 0; d < TILES; d++) sources[d] = d;
    for (int d = TILES - 1; d > 0; d--) begin
      pick = $urandom_range(d, 0);
      swap = sources[d];
      sources[d] = sources[pick];
      sources[pick] = swap;
    end
    return perm_step(sources);
  endfunction

  function automatic logic [31:0] random_multicast_step();
    int sources[TILES];
    for (int d = 0; d < TILES; d++) sources[d] = $urandom_range(TILES - 1, 0);
    return perm_step(sources);
  endfunction

  task automatic stream_all();
    send_mask = 8'hFF;
    send_percent = 100;
    cond_percent = 50;
    ready_percent = 100;
    stall_mask = '0;
  endtask

  task automatic quiet_clusters();
    send_mask = '0;
    send_percent = 0;
    ready_percent = 100;
    stall_mask = '0;
  endtask

  // Random stalls of every cluster
  bit stalls_on;
  int stall_chance;
  int stall_longest;

  initial begin
    stalls_on = 0;
    stall_chance = 0;
    stall_longest = 1;
    forever begin
      @(driven);
      if (stalls_on) begin
        for (int k = 0; k < TILES; k++) begin
          if (stall_left[k] == 0 && $urandom_range(999, 0) < stall_chance) begin
            stall_left[k] = $urandom_range(stall_longest, 1);
          end
        end
      end
    end
  end

  task automatic report_progress(input string what);
    $display("[%0d] %s: %s (words routed %0d, taken %0d, queued %0d)", edge_count, test_name, what,
             model.words_expected, model.words_taken, model.pending());
  endtask

  // Full-load window: a random permutation every step, four stores written every cycle
  task automatic run_workload();
    logic [31:0] steps[$];
    logic [7:0] stalled;
    int picked;
    real start_ns;
    real end_ns;
    longint spilled;

    reset_all();
    for (int i = 0; i < 56; i++) steps.push_back(random_perm_step());
    load_program(steps, 0, 4);
    report_progress("microcode loaded, 224 steps");

    stalled = '0;
    picked = 0;
    while (picked < 4) begin
      int k;
      k = $urandom_range(TILES - 1, 0);
      if (!stalled[k]) begin
        stalled[k] = 1'b1;
        picked++;
      end
    end
    stream_all();
    stall_mask = stalled;
    srf_mode = 1;
    start_program();

    // open the window once the stalled FIFOs are full
    while (model.steps_applied < 16) ticks(1);
    window_on = 1;
    start_ns = $realtime;
    while (model.steps_applied < 216) ticks(1);
    window_on = 0;
    end_ns = $realtime;
    report_progress($sformatf("window closed, clusters %b stalled", stalled));

    wait_status(32'h1, 32'h0, 2000, "RUNNING low");
    if (model.steps_applied != model.total_steps()) begin
      fail($sformatf("program applied %0d steps, expected %0d", model.steps_applied, model.total_steps()));
    end
    stall_mask = '0;
    srf_mode = 0;
    wait_drained(3000);
    wait_status(32'h40, 32'h40, 200, "ALL_EMPTY");
    reg_check(REG_IRQ_STATUS, 32'h1);

    $display("FIGURE words_per_cycle %0.3f", real'(window_words) / real'(window_edges));
    $display("FIGURE spill_write_duty %0.3f", real'(window_spills) / real'(TILES * window_edges));
    $display("FIGURE window_start_ns %0.3f", start_ns);
    $display("FIGURE window_end_ns %0.3f", end_ns);
  endtask

  // Idle: clocks only
  task automatic run_idle();
    real start_ns;
    reset_all();
    quiet_clusters();
    srf_mode = 0;
    ticks(20);
    start_ns = $realtime;
    report_progress("idle window opens");
    ticks(3000);
    $display("FIGURE window_start_ns %0.3f", start_ns);
    $display("FIGURE window_end_ns %0.3f", $realtime);
    reg_check(REG_STATUS, STATUS_RESET);
    reg_check(REG_IRQ_STATUS, 32'h0);
    if (irq) fail("irq high in idle");
  endtask

  // Partial load: two clusters swap words, six send nothing
  task automatic run_partial();
    logic [31:0] steps[$];
    int sources[TILES];
    int first;
    int second;
    real start_ns;

    reset_all();
    first = $urandom_range(TILES - 1, 0);
    second = (first + $urandom_range(TILES - 1, 1)) % TILES;
    for (int d = 0; d < TILES; d++) sources[d] = d;
    sources[first] = second;
    sources[second] = first;
    steps.push_back(perm_step(sources));
    load_program(steps, 0, 0);
    send_mask = (8'h1 << first) | (8'h1 << second);
    send_percent = 100;
    ready_percent = 100;
    srf_mode = 0;
    start_program();
    ticks(20);
    start_ns = $realtime;
    report_progress($sformatf("clusters %0d and %0d exchanging", first, second));
    ticks(2000);
    $display("FIGURE window_start_ns %0.3f", start_ns);
    $display("FIGURE window_end_ns %0.3f", $realtime);
    send_mask = '0;
    stop_and_drain();
  endtask

  // Patterns: broadcast, conditional, multicast and idle steps
  task automatic run_patterns();
    logic [31:0] steps[$];
    longint edges_mark;
    longint expected;

    reset_all();
    for (int s = 0; s < TILES; s++) steps.push_back(bcast_step(s));
    for (int b = 0; b < TILES; b++) steps.push_back(cond_step(b));
    for (int i = 0; i < 8; i++) steps.push_back(random_multicast_step());
    for (int i = 0; i < 8; i++) steps.push_back(random_perm_step());
    for (int i = 0; i < 6; i++) steps.insert($urandom_range(steps.size(), 0), 32'h0);
    for (int i = 0; i < steps.size(); i++) begin
      int j;
      logic [31:0] swap;
      j = $urandom_range(steps.size() - 1, 0);
      swap = steps[i];
      steps[i] = steps[j];
      steps[j] = swap;
    end
    load_program(steps, 40, 0);
    stream_all();
    start_program();

    // conditions all true, none, then mixed with invalid sources
    cond_percent = 100;
    report_progress("every condition true");
    ticks(200);
    cond_percent = 0;
    report_progress("no condition true");
    ticks(200);
    cond_percent = 50;
    send_percent = 70;
    report_progress("mixed conditions, some sources invalid");
    ticks(300);
    cond_percent = 80;
    send_percent = 30;
    ticks(300);
    send_percent = 100;
    cond_percent = 50;
    stalls_on = 1;
    stall_chance = 10;
    stall_longest = 3;
    report_progress("mixed with short stalls");
    ticks(400);
    stalls_on = 0;
    stop_and_drain();

    // program that wraps from 255 to 0, with loops counted
    steps.delete();
    for (int i = 0; i < 5; i++) steps.push_back(random_multicast_step());
    steps.push_back(32'h0);
    steps.push_back(cond_step($urandom_range(7, 0)));
    steps.push_back(bcast_step($urandom_range(7, 0)));
    load_program(steps, 252, 7);
    edges_mark = ready_edges;
    expected = model.total_steps();
    report_progress("program 252 to 3, seven passes");
    start_program();
    wait_status(32'h1, 32'h0, 2000, "RUNNING low");
    wait_drained(2000);
    if (ready_edges - edges_mark != expected) begin
      fail($sformatf("wrapped program gave %0d send edges, expected %0d", ready_edges - edges_mark, expected));
    end
  endtask

  // Stalls that the FIFO absorbs, and the cost of each
  task automatic run_stalls();
    logic [31:0] steps[$];
    longint edges_mark;
    longint lost;
    longint worst;

    reset_all();
    for (int i = 0; i < 32; i++) steps.push_back(random_perm_step());
    load_program(steps, 0, 0);
    stream_all();
    start_program();
    ticks(30);

    worst = 0;
    for (int length = 1; length <= 4; length++) begin
      for (int k = 0; k < TILES; k++) begin
        edges_mark = ready_low_edges;
        stall_left[k] = length;
        ticks(40);
        lost = ready_low_edges - edges_mark;
        $display("stall of cluster %0d for %0d cycles: %0d exchange cycles lost", k, length, lost);
        if (lost < length || lost > length + 2) begin
          fail($sformatf("a %0d-cycle stall of cluster %0d cost %0d exchange cycles", length, k, lost));
        end
        if (model.overdue(edge_count) != 0) begin
          fail($sformatf("backlog of %0d words left 40 cycles after a stall of cluster %0d", model.overdue(edge_count), k));
        end
        if (length == 1 && lost > worst) worst = lost;
      end
    end
    $display("FIGURE stall_cost_cycles %0d", worst);

    // random short stalls, also while the exchange is held
    stalls_on = 1;
    stall_chance = 30;
    stall_longest = 8;
    report_progress("random stalls of 1 to 8 cycles");
    ticks(800);
    stall_chance = 120;
    stall_longest = 3;
    report_progress("dense stalls of 1 to 3 cycles");
    ticks(400);
    stalls_on = 0;
    send_percent = 60;
    ready_percent = 70;
    report_progress("random ready and valid");
    ticks(400);
    stream_all();
    stop_and_drain();
  endtask

  // Spill, drain and store reuse
  task automatic run_spill();
    logic [31:0] steps[$];
    logic [31:0] status;
    longint edges_mark;
    int victim;

    reset_all();
    for (int i = 0; i < 64; i++) steps.push_back(random_perm_step());
    load_program(steps, 0, 0);
    stream_all();
    start_program();
    ticks(20);

    // one stall that spills, then drains under hold
    victim = $urandom_range(TILES - 1, 0);
    report_progress($sformatf("cluster %0d stalls for 100 cycles", victim));
    stall_left[victim] = 100;
    ticks(300);

    // a stall that fills the store until the hold stops the exchange
    victim = (victim + 3) % TILES;
    report_progress($sformatf("cluster %0d stalls until its store is near full", victim));
    stall_mask[victim] = 1'b1;
    edges_mark = ready_low_run_max;
    ready_low_run_max = 0;
    ticks(400);
    read_status(status);
    if (!status[STATUS_RUNNING] || !status[STATUS_HOLDING] || status[8 + victim] || status[STATUS_ALL_EMPTY]) begin
      fail($sformatf("STATUS %h while cluster %0d holds a full store", status, victim));
    end
    if (ready_low_run_max < 50) fail($sformatf("store near full, but the exchange ran (longest hold %0d)", ready_low_run_max));
    if (model.pending_for(victim) < 256) fail($sformatf("only %0d words queued for cluster %0d", model.pending_for(victim), victim));
    if (model.pending_for(victim) > 1 + FIFO_DEPTH + 256) begin
      fail($sformatf("cluster %0d never took a word, yet %0d were accepted for it, over the %0d that its port register, FIFO and store hold",
                     victim, model.pending_for(victim), 1 + FIFO_DEPTH + 256));
    end
    report_progress($sformatf("hold of %0d cycles with %0d words queued", ready_low_run_max, model.pending_for(victim)));
    stall_mask[victim] = 1'b0;
    ticks(500);

    // reuse every store address again
    report_progress($sformatf("cluster %0d stalls again for 200 cycles", victim));
    stall_left[victim] = 200;
    ticks(500);

    // several stores at once, random lengths
    report_progress("long random stalls on every cluster");
    stalls_on = 1;
    stall_chance = 6;
    stall_longest = 80;
    ticks(1200);
    stalls_on = 0;
    stop_and_drain();

    // a program that ends with words still queued
    victim = $urandom_range(TILES - 1, 0);
    steps.delete();
    for (int i = 0; i < 16; i++) steps.push_back(random_perm_step());
    load_program(steps, 128, 10);
    stream_all();
    stall_mask[victim] = 1'b1;
    report_progress($sformatf("finite program with cluster %0d stalled", victim));
    start_program();
    wait_status(32'h1, 32'h0, 2000, "RUNNING low");
    ticks(50);
    read_status(status);
    if (status[8 + victim] || status[STATUS_ALL_EMPTY]) fail($sformatf("STATUS %h with words queued for cluster %0d", status, victim));
    reg_check(REG_IRQ_STATUS, 32'h1, 32'h1);
    stall_mask[victim] = 1'b0;
    wait_drained(3000);
    wait_status(32'h40, 32'h40, 200, "ALL_EMPTY");
  endtask

  // Stall cost of one cluster, with and without spill
  // A stall that spills costs the hold cycles that reach the tile before its first refilled word reaches the port,
  // less the words that the port register and FIFO carry meanwhile. The first hold cycle reaches the tile
  // HOLD_ARRIVAL cycles after the cluster is ready again, and a refilled word reaches the port REFILL_ARRIVAL
  // cycles after its read.
  localparam int HOLD_ARRIVAL = 13;
  localparam int REFILL_ARRIVAL = 5;
  localparam int SETTLE_CYCLES = 40;

  function automatic int expected_stall_cost(input int length);
    if (length < FIFO_DEPTH) return length;
    return length + HOLD_ARRIVAL + REFILL_ARRIVAL - (FIFO_DEPTH + 1);
  endfunction

  // Stall one cluster for each length and count the exchange cycles lost
  task automatic stall_cost_sweep(input string traffic, input int victim, output longint longest_cost);
    int lengths[$];
    longint edges_mark;
    longint settle_mark;
    longint ready_edge;
    longint lost;
    int delivered;
    int expected;
    string misses;

    for (int length = 1; length < FIFO_DEPTH; length++) lengths.push_back(length);
    lengths.push_back(FIFO_DEPTH);
    lengths.push_back(FIFO_DEPTH + 1);
    lengths.push_back(FIFO_DEPTH + 5);
    lengths.push_back(40);
    lengths.push_back(100);
    report_progress($sformatf("%s, cluster %0d stalls", traffic, victim));

    misses = "";
    foreach (lengths[i]) begin
      // start from a settled exchange
      while (model.overdue(edge_count) != 0 || ready_low_run != 0) ticks(1);
      ticks(SETTLE_CYCLES);

      edges_mark = ready_low_edges;
      stall_left[victim] = lengths[i];
      ticks(lengths[i] + 1);
      ready_edge = edge_count + 1;

      // wait for the backlog, then for the last hold cycle
      while (model.overdue(edge_count) != 0) begin
        if (edge_count - ready_edge > 4 * lengths[i] + 200) begin
          fail($sformatf("backlog of %0d words left %0d cycles after a %0d-cycle stall of cluster %0d",
                         model.overdue(edge_count), edge_count - ready_edge, lengths[i], victim));
        end
        ticks(1);
      end
      delivered = int'(edge_count - ready_edge);
      do begin
        settle_mark = ready_low_edges;
        ticks(SETTLE_CYCLES);
      end while (ready_low_edges != settle_mark);

      lost = ready_low_edges - edges_mark;
      expected = expected_stall_cost(lengths[i]);
      $display("[%0d] %s: %s, stall of cluster %0d for %0d cycles: %0d exchange cycles lost (rule %0d), backlog delivered %0d cycles after",
               edge_count, test_name, traffic, victim, lengths[i], lost, expected, delivered);
      if (lost != expected) misses = {misses, $sformatf(" %0d (%0d, expected %0d)", lengths[i], lost, expected)};
      longest_cost = lost;
    end
    if (misses != "") fail($sformatf("stalls of cluster %0d under %s that cost other than the rule:%s", victim, traffic, misses));
  endtask

  task automatic run_spill_cost();
    logic [31:0] steps[$];
    string traffic;
    longint cost;
    int victim;

    reset_all();
    victim = $urandom_range(TILES - 1, 0);
    for (int phase = 0; phase < 2; phase++) begin
      // broadcasts from every other cluster, then random permutations with another victim
      steps.delete();
      if (phase == 0) begin
        traffic = "broadcast";
        for (int source = 0; source < TILES; source++) begin
          if (source != victim) steps.push_back(bcast_step(source));
        end
      end
      else begin
        traffic = "random permutation";
        victim = (victim + $urandom_range(TILES - 1, 1)) % TILES;
        for (int i = 0; i < 32; i++) steps.push_back(random_perm_step());
      end
      load_program(steps, 64 * phase, 0);
      stream_all();
      start_program();
      ticks(30);

      stall_cost_sweep(traffic, victim, cost);
      if (phase == 0) $display("FIGURE spill_stall_cost_cycles %0d", cost);
      stop_and_drain();
    end
  endtask

  // One access, possibly cut by a reset; returns what the port answered
  task automatic access_for_reset(input int kind, input logic [31:0] word, output bit done,
                                  output logic [1:0] resp, output logic [31:0] data);
    data = '0;
    case (kind)
      0: axi_read(REG_ID, data, resp, done);
      1: axi_write(REG_IRQ_ENABLE, 32'h4, 4'hF, resp, done);
      default: axi_write(REG_UCODE_BASE + 12'h200, word, 4'hF, resp, done);
    endcase
  endtask

  // Wait until the next aclk edge is the first one that may carry an access
  task automatic wait_first_access_cycle();
    forever begin
      aclk_tick();
      if (rst_n && aresetn && core_reset_left == 0 && axi_reset_left == 0 &&
          since_core_release + 2 >= 9 && axi_high_edges + 1 >= 2) return;
    end
  endtask

  // Restart the exchange after a core reset
  task automatic restart_after_core_reset(input logic [31:0] steps[$]);
    model.reset_registers();
    load_program(steps, 0, 0);
    stream_all();
    start_program();
  endtask

  function automatic string access_name(input bit write);
    if (write) return "write";
    return "read";
  endfunction

  // Check that the port presents no response and OKAY, zero payload
  function automatic void check_response_cleared(input string when);
    if (s_axi_bvalid || s_axi_rvalid) begin
      fail($sformatf("edge %0d: BVALID %b RVALID %b %s", edge_count, s_axi_bvalid, s_axi_rvalid, when));
    end
    if (s_axi_bresp != RESP_OKAY || s_axi_rresp != RESP_OKAY || s_axi_rdata != 32'h0) begin
      fail($sformatf("edge %0d: BRESP %s RRESP %s RDATA %h %s", edge_count, resp_name(s_axi_bresp),
                     resp_name(s_axi_rresp), s_axi_rdata, when));
    end
  endfunction

  // Issue one access with the response ready low and wait until its response is presented
  task automatic present_response(input bit write, input logic [11:0] addr, input logic [31:0] word,
                                  input bit cleared, output logic [1:0] resp, output logic [31:0] data);
    int count;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    aclk_tick();
    if (write) begin
      s_axi_awaddr = addr;
      s_axi_awvalid = 1'b1;
      s_axi_wdata = word;
      s_axi_wstrb = 4'hF;
      s_axi_wvalid = 1'b1;
    end
    else begin
      s_axi_araddr = addr;
      s_axi_arvalid = 1'b1;
    end

    count = 0;
    forever begin
      aclk_tick();
      if (seen_aw) s_axi_awvalid = 1'b0;
      if (seen_w) s_axi_wvalid = 1'b0;
      if (seen_ar) s_axi_arvalid = 1'b0;
      if (write ? s_axi_bvalid : s_axi_rvalid) break;
      if (cleared) check_response_cleared($sformatf("before the %s of 0x%03h is answered", access_name(write), addr));
      if (++count > AXI_TIMEOUT) fail($sformatf("access to 0x%03h got no response", addr));
    end
    resp = write ? s_axi_bresp : s_axi_rresp;
    data = s_axi_rdata;
  endtask

  // Take the presented response; exactly one handshake
  task automatic take_response(input bit write);
    if (write) s_axi_bready = 1'b1;
    else s_axi_rready = 1'b1;
    aclk_tick();
    if (!(write ? seen_b : seen_r)) fail("presented response not taken at the next aclk edge");
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    repeat (3) begin
      aclk_tick();
      if (s_axi_bvalid || s_axi_rvalid) fail("second response after one access");
    end
  endtask

  // Check the presented response against the model
  function automatic void check_response(input bit write, input logic [11:0] addr, input logic [31:0] word,
                                         input logic [1:0] resp, input logic [31:0] data, input logic [31:0] status);
    logic [1:0] expected;
    expected = reg_response(addr, write, word, 4'hF, status);
    if (resp != expected) begin
      fail($sformatf("%s of 0x%03h answered %s, expected %s", access_name(write), addr, resp_name(resp),
                     resp_name(expected)));
    end
    if (!write && addr == REG_ID && data != ID_VALUE) fail($sformatf("ID reads %h", data));
    if (!write && resp != RESP_OKAY && data != 32'h0) fail($sformatf("refused read of 0x%03h returned %h", addr, data));
  endfunction

  // aresetn while a response waits for its ready discards it
  task automatic pending_response_reset(input bit write, input logic [11:0] addr, input logic [31:0] status);
    logic [1:0] resp;
    logic [31:0] data;
    logic [1:0] held_resp;
    logic [31:0] held_data;
    logic [11:0] next_addr;
    int hold;

    present_response(write, addr, 32'h1, 0, resp, data);
    check_response(write, addr, 32'h1, resp, data, status);
    held_resp = resp;
    held_data = data;

    // response and payload hold while ready is low
    hold = $urandom_range(3, 0);
    repeat (hold) begin
      aclk_tick();
      if (write ? !s_axi_bvalid : !s_axi_rvalid) fail($sformatf("response to 0x%03h withdrawn before ready", addr));
      if ((write ? s_axi_bresp : s_axi_rresp) != held_resp || s_axi_rdata != held_data) begin
        fail($sformatf("response to 0x%03h changed while waiting for ready", addr));
      end
    end

    // pulse aresetn for four aclk cycles
    ticks($urandom_range(1, 0));
    axi_reset_left = 8;
    do @(driven); while (!axi_in_reset);
    while (!aresetn || axi_in_reset) begin
      check_response_cleared("while aresetn is low");
      if (s_axi_awready || s_axi_wready || s_axi_arready) fail("AXI ready high while aresetn is low");
      @(driven);
    end

    // the discarded response never returns, even with ready high
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    repeat (4) begin
      aclk_tick();
      check_response_cleared("after aresetn, with no access issued");
    end

    // the next access gets its own response
    next_addr = $urandom_range(1, 0) ? REG_ID : 12'h100;
    present_response(!write, next_addr, 32'h0, 1, resp, data);
    check_response(!write, next_addr, 32'h0, resp, data, status);
    take_response(!write);
    report_progress($sformatf("%s response %s to 0x%03h discarded by aresetn, next %s answered %s",
                              access_name(write), resp_name(held_resp), addr, access_name(!write), resp_name(resp)));
  endtask

  // rst_n leaves a presented response as it was
  task automatic pending_response_core_reset(input bit write, input logic [11:0] addr);
    logic [1:0] resp;
    logic [31:0] data;

    present_response(write, addr, 32'h1, 0, resp, data);
    check_response(write, addr, 32'h1, resp, data, 32'h0);
    core_reset_left = 16;
    do begin
      @(driven);
      if (write ? !s_axi_bvalid : !s_axi_rvalid) fail($sformatf("rst_n withdrew the response to 0x%03h", addr));
      if ((write ? s_axi_bresp : s_axi_rresp) != resp || s_axi_rdata != data) begin
        fail($sformatf("rst_n changed the response to 0x%03h", addr));
      end
    end while (core_reset_left > 0 || since_core_release < 10);
    take_response(write);
    model.reset_registers();
    report_progress($sformatf("%s response %s to 0x%03h kept across rst_n", access_name(write), resp_name(resp),
                              addr));
  endtask

  // Resets at minimum length, from every cycle of an access
  task automatic run_resets(input bit core, input bit axi);
    logic [31:0] steps[$];
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    longint start;
    int span;
    int kind;
    logic [31:0] word;

    word = '0;
    reset_all();
    for (int i = 0; i < 16; i++) steps.push_back(random_perm_step());
    load_program(steps, 0, 0);
    reg_write(REG_IRQ_ENABLE, 32'h4, RESP_OKAY);
    stream_all();
    start_program();
    ticks(20);

    // measure one access in clk cycles
    start = edge_count;
    reg_check(REG_ID, ID_VALUE);
    span = int'(edge_count - start) + 2;
    report_progress($sformatf("one access spans %0d clk cycles", span));

    // raise CMD_ERROR so that irq is high before aresetn
    reg_write(REG_CTRL, 32'h1, RESP_SLVERR);
    check_irq();

    for (int offset = 0; offset <= span; offset++) begin
      // random state: stalls of any length, sometimes a spill
      stalls_on = 1;
      stall_chance = 8;
      stall_longest = ($urandom_range(3, 0) == 0) ? 40 : 6;
      ticks($urandom_range(120, 20));
      stalls_on = 0;
      kind = offset % 2;

      // a microcode write, whose word outlives rst_n, needs the program stopped
      if (core && offset % 3 == 2) begin
        kind = 2;
        reg_write(REG_CTRL, 32'h2, RESP_OKAY);
        wait_status(32'h1, 32'h0, 3000, "RUNNING low");
        word = {6'h0, 26'($urandom())};
      end

      fork
        access_for_reset(kind, word, done, resp, data);
        begin
          ticks(offset);
          if (core) core_reset_left = 16;
          if (axi) axi_reset_left = 8;
        end
      join

      if (axi) begin
        if (done && kind == 0 && resp == RESP_OKAY && data != ID_VALUE) fail($sformatf("ID read %h across aresetn", data));
      end
      else begin
        if (!done) fail($sformatf("access cut by rst_n at offset %0d got no response", offset));
        if (resp != RESP_OKAY && resp != RESP_SLVERR) fail($sformatf("access cut by rst_n answered %s", resp_name(resp)));
        if (kind == 0 && resp == RESP_OKAY && data != ID_VALUE) fail($sformatf("ID read %h across rst_n", data));
      end
      while (core_reset_left > 0 || axi_reset_left > 0) ticks(1);

      // the first access after the reset
      wait_first_access_cycle();
      if (core) begin
        reg_check(REG_STATUS, STATUS_RESET);
        reg_check(REG_IRQ_STATUS, 32'h0);
        if (irq) fail("irq high after rst_n");
        if (kind == 2) begin
          reg_read(REG_UCODE_BASE + 12'h200, data);
          if (resp == RESP_OKAY && data != word) begin
            fail($sformatf("microcode write of %h answered OKAY across rst_n, word reads %h", word, data));
          end
        end
        restart_after_core_reset(steps);
        reg_write(REG_IRQ_ENABLE, 32'h4, RESP_OKAY);
        reg_write(REG_CTRL, 32'h1, RESP_SLVERR);
      end
      else begin
        reg_check(REG_ID, ID_VALUE);
        reg_check(REG_STATUS, 32'h21, 32'h21);
        reg_check(REG_IRQ_ENABLE, 32'h4);
        reg_check(REG_IRQ_STATUS, 32'h4, 32'h4);
        check_irq();
      end
      report_progress($sformatf("reset at offset %0d: access %s, %s", offset, done ? "answered" : "abandoned",
                                resp_name(resp)));
    end

    // both resets with aresetn inside rst_n
    if (core && axi) begin
      for (int trial = 0; trial < 4; trial++) begin
        ticks($urandom_range(60, 10));
        core_reset_left = 16;
        ticks($urandom_range(8, 0));
        axi_reset_left = 8;
        while (core_reset_left > 0 || axi_reset_left > 0) ticks(1);
        wait_first_access_cycle();
        reg_check(REG_STATUS, STATUS_RESET);
        restart_after_core_reset(steps);
      end
    end

    // aresetn against responses that wait for their ready, mid-traffic
    if (axi && !core) begin
      pending_response_reset(1, REG_ID, 32'h21);
      pending_response_reset(1, 12'h100, 32'h21);
      pending_response_reset(0, REG_ID, 32'h21);
      pending_response_reset(0, 12'h3FC, 32'h21);
      check_irq();
    end
    stop_and_drain();

    // rst_n against the same, which must keep them
    if (axi && !core) begin
      pending_response_core_reset(1, 12'h100);
      pending_response_core_reset(0, REG_ID);
    end
  endtask

  // Offsets of the first low rst_n sample from the clk-side accept
  localparam int CROSSING_FIRST = -4;
  localparam int CROSSING_LAST = 8;

  function automatic string signed_text(input int value);
    if (value < 0) return $sformatf("-%0d", -value);
    return $sformatf("+%0d", value);
  endfunction

  // Write a word and return the clk edges from an aclk-aligned start to its handshake
  task automatic timed_write(input logic [11:0] addr, input logic [31:0] word, output int lead);
    logic [1:0] resp;
    bit done;
    longint start;
    aclk_tick();
    start = edge_count;
    axi_write(addr, word, 4'hF, resp, done);
    if (!done || resp != RESP_OKAY) fail($sformatf("write of %h to 0x%03h before the reset: %s", word, addr, resp_name(resp)));
    lead = int'(write_handshake_edge - start);
  endtask

  // Write the old word, then the new one with rst_n first sampled low at accept + offset
  // The clk side can see the request from the first clk edge after the AW and W handshake, which is the accept
  // edge here. An offset before the write's own start is reached by starting the write later, by whole aclk
  // cycles.
  task automatic write_across_reset(input logic [11:0] addr, input logic [31:0] old_word, input logic [31:0] new_word,
                                    input int offset, output logic [1:0] resp, output longint reset_at,
                                    output longint handshake_at);
    bit done;
    int lead;
    int write_delay;
    int reset_delay;
    longint start;
    longint planned;

    timed_write(addr, old_word, lead);
    ticks(4);
    write_delay = 0;
    reset_delay = lead + offset - 1;
    if (reset_delay < 0) begin
      write_delay = (1 - reset_delay) / 2 * 2;
      reset_delay += write_delay;
    end
    aclk_tick();
    start = edge_count;
    planned = start + write_delay + lead + 1 + offset;

    fork
      begin
        ticks(write_delay);
        axi_write(addr, new_word, 4'hF, resp, done);
      end
      begin
        ticks(reset_delay);
        core_reset_left = 16;
      end
    join

    // let rst_n reach the unit when the write ended first
    ticks(2);
    reset_at = reset_edge;
    handshake_at = write_handshake_edge;
    if (reset_at != planned) fail($sformatf("rst_n first sampled low at edge %0d, planned for %0d", reset_at, planned));
    if (!done) fail($sformatf("write to 0x%03h cut by rst_n got no response", addr));
    if (resp != RESP_OKAY && resp != RESP_SLVERR) fail($sformatf("write to 0x%03h cut by rst_n answered %s", addr, resp_name(resp)));

    // exactly one response
    repeat (4) begin
      aclk_tick();
      if (s_axi_bvalid) fail($sformatf("second response to the write of 0x%03h across rst_n", addr));
    end

    while (core_reset_left > 0) ticks(1);
    wait_first_access_cycle();
    model.reset_registers();

    // a write held off until after the reset sets UCODE_LOADED again
    reg_check(REG_STATUS, STATUS_RESET, ~(32'h1 << STATUS_UCODE_LOADED));
  endtask

  // Microcode and register writes against rst_n at every edge around the accept
  task automatic run_reset_ucode();
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [31:0] data;
    logic [1:0] resp;
    longint reset_at;
    longint handshake_at;
    logic [11:0] addr;
    string target;
    int okay_count;
    int refused_count;

    reset_all();
    quiet_clusters();
    srf_mode = 0;
    report_progress("sequencer stopped, BIST idle");

    // a microcode word, then PROG_START, which rst_n clears either way
    for (int kind = 0; kind < 2; kind++) begin
      okay_count = 0;
      refused_count = 0;
      for (int offset = CROSSING_FIRST; offset <= CROSSING_LAST; offset++) begin
        if (kind == 0) begin
          int index;
          index = $urandom_range(UCODE_DEPTH - 1, 0);
          addr = REG_UCODE_BASE + 12'(index * 4);
          target = $sformatf("UCODE[%0d]", index);
          old_word = {6'h0, 26'($urandom())};
          do new_word = {6'h0, 26'($urandom())}; while (new_word == old_word);
        end
        else begin
          addr = REG_PROG_START;
          target = "PROG_START";
          old_word = 32'($urandom_range(255, 1));
          do new_word = 32'($urandom_range(255, 1)); while (new_word == old_word);
        end

        write_across_reset(addr, old_word, new_word, offset, resp, reset_at, handshake_at);
        reg_read(addr, data);
        $display("[%0d] %s: %s write, rst_n low at accept %s (edges %0d to %0d, handshake at %0d): %s, reads %h (old %h, new %h)",
                 edge_count, test_name, target, signed_text(offset), reset_at, release_edge - 1, handshake_at,
                 resp_name(resp), data, old_word, new_word);
        if (resp == RESP_OKAY) okay_count++;
        else refused_count++;

        // judge the word by the response
        // rst_n clears PROG_START, so only a write held off until the unit has left reset keeps its word.
        if (kind == 1) begin
          logic [31:0] expected;
          expected = (resp == RESP_OKAY && handshake_at > release_edge) ? new_word : 32'h0;
          if (data != expected) begin
            fail($sformatf("PROG_START write answered %s with rst_n low at accept %s, reads %h, expected %h",
                           resp_name(resp), signed_text(offset), data, expected));
          end
        end
        if (kind == 0 && resp == RESP_OKAY && data != new_word) begin
          fail($sformatf("%s write answered OKAY with rst_n low at accept %s, word reads %h, expected the new %h",
                         target, signed_text(offset), data, new_word));
        end
        if (kind == 0 && resp == RESP_SLVERR && data != old_word) begin
          fail($sformatf("%s write answered SLVERR with rst_n low at accept %s, word reads %h, expected the old %h",
                         target, signed_text(offset), data, old_word));
        end
      end
      if (okay_count == 0 || refused_count == 0) begin
        fail($sformatf("writes across rst_n: %0d OKAY, %0d SLVERR; the sweep missed the crossing", okay_count,
                       refused_count));
      end
    end
  endtask

  // Judge STATUS reads taken while a step was always in flight
  // A step is in flight from its decision, four edges before its send edge, until its word enters the port
  // register three edges after it. Send edges at most SPARSE_PERIOD apart leave no cycle without a step, and a
  // read near a wider gap is not judged.
  task automatic check_sparse_reads(input longint starts[$], input longint ends[$], input logic [31:0] statuses[$]);
    int judged;
    bit near_gap;
    judged = 0;
    foreach (statuses[i]) begin
      near_gap = 0;
      foreach (gap_edges[g]) begin
        if (gap_edges[g] >= starts[i] - 12 && gap_edges[g] <= ends[i] + SPARSE_PERIOD + 2) near_gap = 1;
      end
      if (!near_gap) begin
        judged++;
        if (statuses[i][15:8] != 8'h00 || statuses[i][STATUS_ALL_EMPTY] || !statuses[i][STATUS_RUNNING]) begin
          fail($sformatf("STATUS %h read between edges %0d and %0d, with a step in flight in every cycle", statuses[i],
                         starts[i], ends[i]));
        end
      end
    end
    $display("[%0d] %s: %0d of %0d STATUS reads judged, %0d send gaps over %0d cycles", edge_count, test_name, judged,
             statuses.size(), gap_edges.size(), SPARSE_PERIOD);
    if (judged < statuses.size() * 3 / 4) fail($sformatf("only %0d of %0d STATUS reads fell between steps %0d cycles apart",
                                                        judged, statuses.size(), SPARSE_PERIOD));
  endtask

  // Registers, responses, interrupts and programs
  task automatic run_regs();
    logic [31:0] steps[$];
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    longint edges_mark;
    longint expected;
    logic [11:0] bad_offsets[6];
    longint sparse_start[$];
    longint sparse_end[$];
    logic [31:0] sparse_status[$];

    reset_all();

    // reset values
    report_progress("reset values");
    reg_check(REG_ID, ID_VALUE);
    reg_check(REG_CTRL, 32'h0);
    reg_check(REG_STATUS, STATUS_RESET);
    reg_check(REG_PROG_START, 32'h0);
    reg_check(REG_PROG_END, 32'h0);
    reg_check(REG_PROG_LOOPS, 32'h0);
    reg_check(REG_IRQ_STATUS, 32'h0);
    reg_check(REG_IRQ_ENABLE, 32'h0);
    reg_check(REG_BIST_RESULT, 32'h0);

    // read-only registers refuse writes
    report_progress("refusals and decode errors");
    reg_write(REG_ID, 32'hFFFF_FFFF, RESP_SLVERR);
    reg_write(REG_STATUS, 32'hFFFF_FFFF, RESP_SLVERR);
    reg_write(REG_BIST_RESULT, 32'hFFFF_FFFF, RESP_SLVERR);
    reg_write(REG_UCODE_BASE + 12'h014, 32'h0000_0005, RESP_SLVERR, 4'h7);
    reg_check(REG_ID, ID_VALUE);
    reg_check(REG_STATUS, STATUS_RESET);
    reg_check(REG_BIST_RESULT, 32'h0);
    reg_check(REG_IRQ_STATUS, 32'h0);

    // offsets outside the map
    bad_offsets = '{12'h024, 12'h100, 12'h3FC, 12'h800, 12'hA5C, 12'hFFC};
    foreach (bad_offsets[i]) begin
      reg_read(bad_offsets[i], data, RESP_DECERR);
      reg_write(bad_offsets[i], 32'h1, RESP_DECERR);
    end
    reg_check(REG_IRQ_STATUS, 32'h0);

    // fields and byte strobes
    report_progress("fields and byte strobes");
    reg_write(REG_PROG_START, 32'hFFFF_FFFF, RESP_OKAY);
    reg_check(REG_PROG_START, 32'hFF);
    reg_write(REG_PROG_START, 32'h0000_0012, RESP_OKAY, 4'h1);
    reg_write(REG_PROG_START, 32'hABCD_EF34, RESP_OKAY, 4'hE);
    reg_check(REG_PROG_START, 32'h12);
    reg_write(REG_PROG_END, 32'hFFFF_FFFF, RESP_OKAY);
    reg_check(REG_PROG_END, 32'hFF);
    reg_write(REG_PROG_END, 32'h0000_00A7, RESP_OKAY);
    reg_check(REG_PROG_END, 32'hA7);
    reg_write(REG_PROG_LOOPS, 32'hFFFF_FFFF, RESP_OKAY);
    reg_check(REG_PROG_LOOPS, 32'hFFFF);
    reg_write(REG_PROG_LOOPS, 32'h0000_0034, RESP_OKAY, 4'h1);
    reg_check(REG_PROG_LOOPS, 32'hFF34);
    reg_write(REG_PROG_LOOPS, 32'h0000_5600, RESP_OKAY, 4'h2);
    reg_check(REG_PROG_LOOPS, 32'h5634);
    reg_write(REG_PROG_LOOPS, 32'hFFFF_0000, RESP_OKAY, 4'hC);
    reg_check(REG_PROG_LOOPS, 32'h5634);
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF, RESP_OKAY);
    reg_check(REG_IRQ_ENABLE, 32'h7);
    reg_write(REG_IRQ_ENABLE, 32'h0, RESP_OKAY, 4'h0);
    reg_check(REG_IRQ_ENABLE, 32'h7);
    reg_write(REG_IRQ_ENABLE, 32'h0, RESP_OKAY);
    reg_check(REG_IRQ_ENABLE, 32'h0);
    reg_check(REG_CTRL, 32'h0);

    // microcode words
    report_progress("microcode access");
    reg_write(REG_UCODE_BASE, 32'h03AB_CDEF, RESP_OKAY);
    reg_check(REG_STATUS, STATUS_RESET | 32'h20);
    reg_write(REG_UCODE_BASE + 12'h3FC, 32'h0123_4567, RESP_OKAY);
    reg_write(REG_UCODE_BASE + 12'h094, 32'h0155_AA55, RESP_OKAY);
    reg_write(REG_UCODE_BASE + 12'h014, 32'h02AA_55AA, RESP_OKAY);
    reg_write(REG_UCODE_BASE + 12'h014, 32'h0000_0000, RESP_SLVERR, 4'hB);
    reg_check(REG_UCODE_BASE, 32'h03AB_CDEF);
    reg_check(REG_UCODE_BASE + 12'h3FC, 32'h0123_4567);
    reg_check(REG_UCODE_BASE + 12'h094, 32'h0155_AA55);
    reg_check(REG_UCODE_BASE + 12'h014, 32'h02AA_55AA);

    // commands, CMD_ERROR and the irq pin
    report_progress("commands and interrupts");
    reg_write(REG_CTRL, 32'h3, RESP_SLVERR);
    reg_check(REG_IRQ_STATUS, 32'h4);
    check_irq();
    reg_write(REG_IRQ_ENABLE, 32'h4, RESP_OKAY);
    check_irq();
    if (!irq) fail("irq low with CMD_ERROR enabled");
    reg_write(REG_IRQ_STATUS, 32'h0, RESP_OKAY);
    reg_check(REG_IRQ_STATUS, 32'h4);
    reg_write(REG_IRQ_STATUS, 32'h4, RESP_OKAY, 4'h0);
    reg_check(REG_IRQ_STATUS, 32'h4);
    reg_write(REG_IRQ_STATUS, 32'h4, RESP_OKAY, 4'h1);
    reg_check(REG_IRQ_STATUS, 32'h0);
    check_irq();
    if (irq) fail("irq high after CMD_ERROR was cleared");
    reg_write(REG_CTRL, 32'h6, RESP_SLVERR);
    reg_write(REG_CTRL, 32'h2, RESP_OKAY);
    reg_check(REG_IRQ_STATUS, 32'h4);
    reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFF, RESP_OKAY);
    reg_write(REG_CTRL, 32'h2, RESP_OKAY);
    reg_check(REG_IRQ_STATUS, 32'h0);

    // START refused until the microcode is loaded after rst_n
    core_reset_left = 16;
    ticks(30);
    model.reset_registers();
    reg_check(REG_STATUS, STATUS_RESET);
    reg_write(REG_CTRL, 32'h1, RESP_SLVERR);
    reg_check(REG_IRQ_STATUS, 32'h4);
    reg_check(REG_UCODE_BASE + 12'h3FC, 32'h0123_4567);
    reg_write(REG_IRQ_STATUS, 32'h4, RESP_OKAY);

    // a finite program and the refusals while it runs
    report_progress("program of 30 passes");
    for (int i = 0; i < 12; i++) steps.push_back(random_perm_step());
    steps[5] = 32'h0;
    load_program(steps, 0, 30);
    reg_write(REG_IRQ_ENABLE, 32'h1, RESP_OKAY);
    stream_all();
    edges_mark = ready_edges;
    expected = model.total_steps();
    start_program();
    reg_check(REG_STATUS, 32'h21, 32'h21);
    reg_write(REG_PROG_START, 32'h7, RESP_SLVERR);
    reg_write(REG_PROG_END, 32'h7, RESP_SLVERR);
    reg_write(REG_PROG_LOOPS, 32'h7, RESP_SLVERR);
    reg_write(REG_UCODE_BASE + 12'h008, 32'h0, RESP_SLVERR);
    reg_read(REG_UCODE_BASE + 12'h008, data, RESP_SLVERR);
    reg_write(REG_CTRL, 32'h1, RESP_SLVERR);
    reg_write(REG_CTRL, 32'h4, RESP_SLVERR);
    reg_check(REG_IRQ_STATUS, 32'h4);
    reg_write(REG_IRQ_STATUS, 32'h4, RESP_OKAY);
    reg_check(REG_PROG_START, 32'h0);
    reg_check(REG_PROG_LOOPS, 32'd30);
    wait_status(32'h1, 32'h0, 3000, "RUNNING low");
    wait_drained(1000);
    if (ready_edges - edges_mark != expected) begin
      fail($sformatf("30 passes gave %0d send edges, expected %0d", ready_edges - edges_mark, expected));
    end
    reg_check(REG_IRQ_STATUS, 32'h1);
    check_irq();
    if (!irq) fail("irq low after PROG_DONE");
    reg_write(REG_IRQ_STATUS, 32'h1, RESP_OKAY);
    check_irq();

    // reload the microcode with another program
    report_progress("microcode reload");
    steps.delete();
    for (int i = 0; i < 12; i++) steps.push_back(i % 3 == 0 ? cond_step(i % 8) : random_multicast_step());
    load_program(steps, 100, 20);
    cond_percent = 60;
    edges_mark = ready_edges;
    expected = model.total_steps();
    start_program();
    wait_status(32'h1, 32'h0, 3000, "RUNNING low");
    wait_drained(1000);
    if (ready_edges - edges_mark != expected) begin
      fail($sformatf("reloaded program gave %0d send edges, expected %0d", ready_edges - edges_mark, expected));
    end

    // endless program ended by STOP
    report_progress("endless program and STOP");
    reg_write(REG_IRQ_STATUS, 32'h7, RESP_OKAY);
    reg_write(REG_PROG_LOOPS, 32'h0, RESP_OKAY);
    model.prog_loops = 0;
    start_program();
    ticks(150);
    reg_check(REG_STATUS, 32'h1, 32'h1);
    stop_and_drain();
    reg_check(REG_IRQ_STATUS, 32'h1);

    // a step in the pipeline keeps every tile busy, with no word sent
    report_progress("steps without words");
    steps.delete();
    for (int i = 0; i < 3; i++) begin
      steps.push_back(random_perm_step());
      steps.push_back(32'h0);
      steps.push_back(random_perm_step());
      steps.push_back(32'h0);
      steps.push_back(32'h0);
    end
    load_program(steps, 60, 0);
    quiet_clusters();
    start_program();
    for (int i = 0; i < 12; i++) begin
      logic [31:0] status;
      read_status(status);
      if (status[15:8] != 8'h00 || status[STATUS_ALL_EMPTY] || !status[STATUS_RUNNING]) begin
        fail($sformatf("STATUS %h while a step is always in the pipeline", status));
      end
      ticks($urandom_range(3, 0));
    end
    stop_and_drain();

    // a step every seven cycles, always one in flight and never two in a tile
    report_progress("one step in seven, no word sent");
    steps.delete();
    for (int i = 0; i < 4; i++) begin
      steps.push_back(random_perm_step());
      repeat (SPARSE_PERIOD - 1) steps.push_back(32'h0);
    end
    load_program(steps, 200, 0);
    start_program();
    ticks(40);
    gap_edges.delete();
    gap_limit = SPARSE_PERIOD;
    for (int i = 0; i < SPARSE_READS; i++) begin
      sparse_start.push_back(edge_count);
      read_status(data);
      sparse_status.push_back(data);
      sparse_end.push_back(edge_count);
      ticks($urandom_range(6, 0));
    end
    ticks(SPARSE_PERIOD + 4);
    gap_limit = 0;
    stop_and_drain();
    check_sparse_reads(sparse_start, sparse_end, sparse_status);
    stream_all();

    // write and read in the same cycle
    report_progress("write and read in one cycle");
    axi_write_read(REG_PROG_END, 32'h5A, REG_PROG_END, 3);
    axi_write_read(REG_UCODE_BASE + 12'h01C, 32'h0012_3456, REG_UCODE_BASE + 12'h01C, 0);
    axi_write_read(REG_IRQ_ENABLE, 32'h2, REG_IRQ_ENABLE, 5);
    reg_check(REG_STATUS, STATUS_RESET | 32'h20);
  endtask

  // Present a write and a read together; the write must be served first
  task automatic axi_write_read(input logic [11:0] waddr, input logic [31:0] wdata, input logic [11:0] raddr,
                                input int bready_delay);
    bit aw_done;
    bit w_done;
    bit b_done;
    bit ar_done;
    bit r_done;
    int count;
    int delay;
    longint b_edge;
    longint ar_edge;
    logic [31:0] rdata;

    aw_done = 0;
    w_done = 0;
    b_done = 0;
    ar_done = 0;
    r_done = 0;
    count = 0;
    delay = bready_delay;
    b_edge = -1;
    ar_edge = -1;
    rdata = '0;
    aclk_tick();
    s_axi_awaddr = waddr;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = wdata;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_araddr = raddr;
    s_axi_arvalid = 1'b1;

    while (!(b_done && r_done)) begin
      aclk_tick();
      if (seen_aw) aw_done = 1;
      if (seen_w) w_done = 1;
      if (seen_ar) begin
        ar_done = 1;
        ar_edge = axi_edge;
      end
      if (seen_b) begin
        b_done = 1;
        b_edge = axi_edge;
        if (seen_bresp != RESP_OKAY) fail($sformatf("write to 0x%03h beside a read: %s", waddr, resp_name(seen_bresp)));
      end
      if (seen_r) begin
        r_done = 1;
        rdata = seen_rdata;
        if (seen_rresp != RESP_OKAY) fail($sformatf("read beside a write: %s", resp_name(seen_rresp)));
      end
      if (aw_done) s_axi_awvalid = 1'b0;
      if (w_done) s_axi_wvalid = 1'b0;
      if (ar_done) s_axi_arvalid = 1'b0;
      s_axi_rready = ar_done && !r_done;
      if (b_done) s_axi_bready = 1'b0;
      else if (aw_done && w_done) begin
        if (delay == 0) s_axi_bready = 1'b1;
        else delay--;
      end
      if (++count > AXI_TIMEOUT) fail("write and read in one cycle never completed");
    end
    if (ar_edge <= b_edge) fail($sformatf("read accepted at aclk edge %0d, before the write response at %0d", ar_edge, b_edge));
    if (waddr == raddr && rdata != wdata) fail($sformatf("read beside a write of %h returned %h", wdata, rdata));
  endtask

  // irq timing for the BIST run length
  localparam int BIST_CYCLES = 2566;
  localparam int BIST_SLACK = 4;

  realtime ctrl_write_time;
  realtime irq_rise_time;
  realtime bist_write_time;
  logic irq_seen;

  initial begin
    ctrl_write_time = 0.0;
    irq_rise_time = 0.0;
    irq_seen = 1'b0;
    bist_write_time = 0.0;
  end

  // Stamp CTRL writes and irq rises at the aclk edges that take them
  always @(posedge aclk) begin
    if (s_axi_wvalid && s_axi_wready && s_axi_awaddr == REG_CTRL) ctrl_write_time = $realtime;
    if (irq && !irq_seen) irq_rise_time = $realtime;
    irq_seen = irq;
  end

  // Wait for irq and give the clk cycles since a CTRL write
  task automatic irq_delay(input realtime write_time, output int cycles, input string what);
    int count;
    count = 0;
    while (!irq) begin
      if (++count > 4000) fail($sformatf("irq never rose for %s", what));
      ticks(1);
    end
    ticks(2);
    if (irq_rise_time <= write_time) fail($sformatf("irq for %s rose before its CTRL write", what));
    cycles = int'((irq_rise_time - write_time) / period_ns);
  endtask

  // Start BIST with irq on BIST_DONE alone
  task automatic bist_start();
    reg_write(REG_IRQ_STATUS, 32'h7, RESP_OKAY);
    reg_write(REG_IRQ_ENABLE, 32'h2, RESP_OKAY);
    if (irq) fail("irq high before BIST_START");
    reg_write(REG_CTRL, 32'h4, RESP_OKAY);
    bist_write_time = ctrl_write_time;
  endtask

  // Wait for the end of a BIST run and check its flags, result and length
  // The length is judged against a refused CTRL write, whose CMD_ERROR takes
  // the same path to irq from the edge that takes the command. BIST_DONE
  // cannot come sooner than a run after that edge, and the margin covers
  // the start and done registers and the aclk sampling of irq.
  task automatic bist_finish(input logic [8:0] expected, input int error_delay, input string what);
    logic [31:0] status;
    logic [31:0] result;
    int done_delay;
    int length;
    wait_status(32'h4, 32'h0, 30000, "BIST_BUSY low");
    irq_delay(bist_write_time, done_delay, "BIST_DONE");
    length = done_delay - error_delay;
    read_status(status);
    reg_read(REG_BIST_RESULT, result);
    report_progress($sformatf("%s: STATUS %h, BIST_RESULT %h, %0d cycles beyond a CMD_ERROR", what, status, result, length));
    if (!status[STATUS_BIST_DONE] || status[STATUS_BIST_BUSY] || status[STATUS_UCODE_LOADED]) begin
      fail($sformatf("STATUS %h after BIST with %s", status, what));
    end
    if (status[STATUS_BIST_FAIL] != (expected != 9'h0)) begin
      fail($sformatf("BIST_FAIL is %b after BIST with %s", status[STATUS_BIST_FAIL], what));
    end
    if (result != 32'(expected)) fail($sformatf("BIST_RESULT %h after BIST with %s, expected %h", result, what, expected));
    if (length < BIST_CYCLES || length > BIST_CYCLES + BIST_SLACK) begin
      fail($sformatf("BIST_DONE came %0d cycles beyond a CMD_ERROR, expected %0d to %0d", length, BIST_CYCLES,
                     BIST_CYCLES + BIST_SLACK));
    end
    reg_check(REG_IRQ_STATUS, 32'h2);
    check_irq();
  endtask

  // Run BIST once and check that it starts from clear flags
  task automatic bist_run(input logic [8:0] expected, input int error_delay, input string what);
    report_progress($sformatf("BIST with %s", what));
    bist_start();
    reg_check(REG_STATUS, 32'h4, 32'h1C);
    reg_check(REG_BIST_RESULT, 32'h0);
    bist_finish(expected, error_delay, what);
  endtask

  // BIST: refusals, a pass, planted faults, and the microcode reload it forces
  task automatic run_bist();
    logic [31:0] steps[$];
    logic [31:0] status;
    logic [31:0] data;
    int error_delay;
    int slice;

    reset_all();

    // time a refused command to irq
    reg_write(REG_IRQ_ENABLE, 32'h4, RESP_OKAY);
    reg_write(REG_CTRL, 32'h3, RESP_SLVERR);
    irq_delay(ctrl_write_time, error_delay, "CMD_ERROR");
    report_progress($sformatf("CMD_ERROR reaches irq %0d cycles after its CTRL write", error_delay));
    reg_write(REG_IRQ_STATUS, 32'h4, RESP_OKAY);
    reg_write(REG_IRQ_ENABLE, 32'h0, RESP_OKAY);
    check_irq();

    for (int i = 0; i < 16; i++) steps.push_back(random_perm_step());
    load_program(steps, 0, 0);
    stream_all();
    start_program();
    ticks(20);

    // refused with words in every store
    // The stores keep these words after the drain, so the first BIST run
    // starts on SRAMs that do not hold its background.
    report_progress("every cluster stalls, words reach every store");
    stall_mask = 8'hFF;
    ticks(60);
    reg_write(REG_CTRL, 32'h4, RESP_SLVERR);
    reg_write(REG_CTRL, 32'h2, RESP_OKAY);
    wait_status(32'h1, 32'h0, 2000, "RUNNING low");
    read_status(status);
    if (status[15:8] != 8'h00 || status[STATUS_ALL_EMPTY] || status[STATUS_BIST_BUSY]) begin
      fail($sformatf("STATUS %h with words stored for every cluster", status));
    end
    for (int d = 0; d < TILES; d++) begin
      if (model.pending_for(d) <= 1 + FIFO_DEPTH) fail($sformatf("only %0d words queued for cluster %0d", model.pending_for(d), d));
    end
    reg_check(REG_IRQ_STATUS, 32'h5);
    reg_write(REG_IRQ_STATUS, 32'h7, RESP_OKAY);
    reg_write(REG_CTRL, 32'h4, RESP_SLVERR);
    reg_check(REG_IRQ_STATUS, 32'h4);
    reg_check(REG_STATUS, 32'h0, 32'h1C);
    reg_write(REG_IRQ_STATUS, 32'h4, RESP_OKAY);
    stall_mask = 8'h00;
    wait_drained(2000);
    wait_status(32'h40, 32'h40, 200, "ALL_EMPTY");

    // a full BIST run over the spilled words
    report_progress("BIST run");
    bist_start();
    reg_check(REG_STATUS, 32'h4, 32'h4);
    reg_write(REG_CTRL, 32'h1, RESP_SLVERR);
    reg_write(REG_CTRL, 32'h4, RESP_SLVERR);
    reg_write(REG_UCODE_BASE + 12'h010, 32'h1, RESP_SLVERR);
    reg_read(REG_UCODE_BASE + 12'h010, data, RESP_SLVERR);
    reg_check(REG_IRQ_STATUS, 32'h4);
    reg_write(REG_IRQ_STATUS, 32'h4, RESP_OKAY);
    bist_finish(9'h000, error_delay, "spilled words in every SRAM");
    if (!irq) fail("irq low after BIST_DONE");

    // plant a stuck bit in one spill SRAM
    slice = $urandom_range(TILES - 1, 0);
    fakeram_256x128_fault_pkg::stuck_bit = $urandom_range(127, 0);
    fakeram_256x128_fault_pkg::stuck_value = 1'($urandom_range(1, 0));
    fakeram_256x128_fault_pkg::stuck_instance = slice;
    bist_run(9'(1 << slice), error_delay, $sformatf("spill SRAM %0d bit %0d stuck at %0d", slice,
             fakeram_256x128_fault_pkg::stuck_bit, fakeram_256x128_fault_pkg::stuck_value));
    fakeram_256x128_fault_pkg::stuck_instance = -1;

    // plant a stuck bit in the microcode SRAM
    fakeram7_256x32_fault_pkg::stuck_bit = $urandom_range(31, 0);
    fakeram7_256x32_fault_pkg::stuck_value = 1'($urandom_range(1, 0));
    fakeram7_256x32_fault_pkg::stuck_instance = 0;
    bist_run(9'h100, error_delay, $sformatf("microcode SRAM bit %0d stuck at %0d", fakeram7_256x32_fault_pkg::stuck_bit,
             fakeram7_256x32_fault_pkg::stuck_value));
    fakeram7_256x32_fault_pkg::stuck_instance = -1;

    // pass again with the faults removed
    bist_run(9'h000, error_delay, "no fault");
    report_progress("BIST passed");

    // START refused until the microcode is reloaded
    reg_write(REG_CTRL, 32'h1, RESP_SLVERR);
    reg_check(REG_IRQ_STATUS, 32'h6);
    reg_write(REG_IRQ_STATUS, 32'h6, RESP_OKAY);
    check_irq();
    load_program(steps, 0, 8);
    start_program();
    wait_status(32'h1, 32'h0, 2000, "RUNNING low");
    wait_drained(1000);
    wait_status(32'h40, 32'h40, 200, "ALL_EMPTY");
  endtask

  // SRF lanes with the exchange stopped
  task automatic run_srf();
    reset_all();
    quiet_clusters();
    report_progress("random beats on both lanes");
    srf_mode = 2;
    srf_percent = 35;
    ticks(300);
    report_progress("single beats and gaps");
    srf_mode = 3;
    for (int i = 0; i < 400; i++) begin
      for (int k = 0; k < TILES; k++) begin
        srf_rd_manual[k] = ((i + k) % (k + 2)) == 0;
        srf_wr_manual[k] = ((i + 2 * k) % (k + 3)) == 1;
      end
      ticks(1);
    end
    report_progress("streaming");
    srf_mode = 1;
    ticks(100);
    srf_mode = 0;
    ticks(50);
    reg_check(REG_STATUS, STATUS_RESET);
  endtask

  // Run one test by name
  task automatic run_test(input string name);
    case (name)
      "workload": run_workload();
      "idle": run_idle();
      "partial": run_partial();
      "patterns": run_patterns();
      "stalls": run_stalls();
      "spill": run_spill();
      "spill_cost": run_spill_cost();
      "reset_core": run_resets(1, 0);
      "reset_axi": run_resets(0, 1);
      "reset_both": run_resets(1, 1);
      "reset_ucode": run_reset_ucode();
      "regs": run_regs();
      "bist": begin
        edge_limit = 80000;
        run_bist();
      end
      "srf": run_srf();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Pick the tests and finish
  // +test takes one name or several separated by commas, run in order in one simulation, each from its own reset.
  initial begin
    int seed;
    string test_list;
    string tests[$];
    int first;
    model = new();
    if (!$value$plusargs("test=%s", test_list)) test_list = "workload";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    first = 0;
    for (int i = 0; i <= test_list.len(); i++) begin
      if (i == test_list.len() || test_list[i] == ",") begin
        tests.push_back(test_list.substr(first, i - 1));
        first = i + 1;
      end
    end
    foreach (tests[i]) begin
      test_name = tests[i];
      $display("icx_tb: test %s, clk period %0.4f ns", test_name, period_ns);
      run_test(test_name);
      if (model.pending() != 0) fail($sformatf("%0d words never delivered", model.pending()));
      report_progress("done");
    end
    $display("BENCH PASS");
    $finish(0);
  end

endmodule
