module dunnart_cre_tb;
  import cre_pkg::*;
  import cre_tb_pkg::*;

  // CLOCKS AND RESETS
  logic mesh_clk = 1'b0;
  logic trace_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic mesh_rst_n = 1'b1;
  logic trace_rst_n = 1'b1;
  logic apb_rst_n = 1'b1;
  real mesh_period = 1.25;

  // TRACE STREAM
  logic trace_valid = 1'b0;
  logic [255:0] trace_data = '0;
  logic trace_ready;

  // CHI
  logic chi_txreq_flitpend, chi_txreq_flitv, chi_txreq_lcrdv;
  logic [REQ_FLIT_W-1:0] chi_txreq_flit;
  logic chi_txrsp_flitpend, chi_txrsp_flitv, chi_txrsp_lcrdv;
  logic [RSP_FLIT_W-1:0] chi_txrsp_flit;
  logic chi_txdat_flitpend, chi_txdat_flitv, chi_txdat_lcrdv;
  logic [DAT_FLIT_W-1:0] chi_txdat_flit;
  logic chi_rxrsp_flitpend, chi_rxrsp_flitv, chi_rxrsp_lcrdv;
  logic [RSP_FLIT_W-1:0] chi_rxrsp_flit;
  logic chi_rxdat_flitpend, chi_rxdat_flitv, chi_rxdat_lcrdv;
  logic [DAT_FLIT_W-1:0] chi_rxdat_flit;
  logic chi_rxsnp_flitpend, chi_rxsnp_flitv, chi_rxsnp_lcrdv;
  logic [SNP_FLIT_W-1:0] chi_rxsnp_flit;
  logic chi_txlinkactivereq, chi_txlinkactiveack;
  logic chi_rxlinkactivereq, chi_rxlinkactiveack;
  logic chi_txsactive, chi_rxsactive;

  // APB
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [2:0] apb_pprot = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  // TEST PINS
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic test_capture_sel = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  dunnart_cre dut (
    .mesh_clk            (mesh_clk),
    .trace_clk           (trace_clk),
    .apb_clk             (apb_clk),
    .scan_clk            (scan_clk),
    .mesh_rst_n          (mesh_rst_n),
    .trace_rst_n         (trace_rst_n),
    .apb_rst_n           (apb_rst_n),
    .trace_valid         (trace_valid),
    .trace_data          (trace_data),
    .trace_ready         (trace_ready),
    .chi_txreq_flitpend  (chi_txreq_flitpend),
    .chi_txreq_flitv     (chi_txreq_flitv),
    .chi_txreq_flit      (chi_txreq_flit),
    .chi_txreq_lcrdv     (chi_txreq_lcrdv),
    .chi_txrsp_flitpend  (chi_txrsp_flitpend),
    .chi_txrsp_flitv     (chi_txrsp_flitv),
    .chi_txrsp_flit      (chi_txrsp_flit),
    .chi_txrsp_lcrdv     (chi_txrsp_lcrdv),
    .chi_txdat_flitpend  (chi_txdat_flitpend),
    .chi_txdat_flitv     (chi_txdat_flitv),
    .chi_txdat_flit      (chi_txdat_flit),
    .chi_txdat_lcrdv     (chi_txdat_lcrdv),
    .chi_rxrsp_flitpend  (chi_rxrsp_flitpend),
    .chi_rxrsp_flitv     (chi_rxrsp_flitv),
    .chi_rxrsp_flit      (chi_rxrsp_flit),
    .chi_rxrsp_lcrdv     (chi_rxrsp_lcrdv),
    .chi_rxdat_flitpend  (chi_rxdat_flitpend),
    .chi_rxdat_flitv     (chi_rxdat_flitv),
    .chi_rxdat_flit      (chi_rxdat_flit),
    .chi_rxdat_lcrdv     (chi_rxdat_lcrdv),
    .chi_rxsnp_flitpend  (chi_rxsnp_flitpend),
    .chi_rxsnp_flitv     (chi_rxsnp_flitv),
    .chi_rxsnp_flit      (chi_rxsnp_flit),
    .chi_rxsnp_lcrdv     (chi_rxsnp_lcrdv),
    .chi_txlinkactivereq (chi_txlinkactivereq),
    .chi_txlinkactiveack (chi_txlinkactiveack),
    .chi_rxlinkactivereq (chi_rxlinkactivereq),
    .chi_rxlinkactiveack (chi_rxlinkactiveack),
    .chi_txsactive       (chi_txsactive),
    .chi_rxsactive       (chi_rxsactive),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_pstrb           (apb_pstrb),
    .apb_pprot           (apb_pprot),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .test_capture_sel    (test_capture_sel),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  cre_tb_mesh u_mesh (
    .clk             (mesh_clk),
    .rst_n           (mesh_rst_n),
    .txreq_flitpend  (chi_txreq_flitpend),
    .txreq_flitv     (chi_txreq_flitv),
    .txreq_flit      (chi_txreq_flit),
    .txreq_lcrdv     (chi_txreq_lcrdv),
    .txrsp_flitpend  (chi_txrsp_flitpend),
    .txrsp_flitv     (chi_txrsp_flitv),
    .txrsp_flit      (chi_txrsp_flit),
    .txrsp_lcrdv     (chi_txrsp_lcrdv),
    .txdat_flitpend  (chi_txdat_flitpend),
    .txdat_flitv     (chi_txdat_flitv),
    .txdat_flit      (chi_txdat_flit),
    .txdat_lcrdv     (chi_txdat_lcrdv),
    .rxrsp_flitpend  (chi_rxrsp_flitpend),
    .rxrsp_flitv     (chi_rxrsp_flitv),
    .rxrsp_flit      (chi_rxrsp_flit),
    .rxrsp_lcrdv     (chi_rxrsp_lcrdv),
    .rxdat_flitpend  (chi_rxdat_flitpend),
    .rxdat_flitv     (chi_rxdat_flitv),
    .rxdat_flit      (chi_rxdat_flit),
    .rxdat_lcrdv     (chi_rxdat_lcrdv),
    .rxsnp_flitpend  (chi_rxsnp_flitpend),
    .rxsnp_flitv     (chi_rxsnp_flitv),
    .rxsnp_flit      (chi_rxsnp_flit),
    .rxsnp_lcrdv     (chi_rxsnp_lcrdv),
    .txlinkactivereq (chi_txlinkactivereq),
    .txlinkactiveack (chi_txlinkactiveack),
    .rxlinkactivereq (chi_rxlinkactivereq),
    .rxlinkactiveack (chi_rxlinkactiveack),
    .txsactive       (chi_txsactive),
    .rxsactive       (chi_rxsactive)
  );

  // REPORTING
  int errors = 0;
  string test = "workload";
  int seed = 1;

  task automatic fail(input string message);
    errors++;
    if (errors <= 25) begin
      $display("BENCH FAIL at %0t ps: %s", $time, message);
    end
  endtask

  task automatic finish();
    int total;
    total = errors + u_mesh.errors;
    u_mesh.summary();
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", total, test);
    end
    $finish;
  endtask

  // CLOCK GENERATION
  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value)) begin
      mesh_period = value;
    end
    #0.1;
    forever #(mesh_period / 2.0) mesh_clk = ~mesh_clk;
  end

  initial begin
    #0.3;
    forever #0.7143 trace_clk = ~trace_clk;
  end

  initial begin
    #0.7;
    forever #5.0 apb_clk = ~apb_clk;
  end

  // scan_clk can be held low, which stops it only after a whole high phase
  logic scan_clock_run = 1'b1;

  initial begin
    #2.9;
    forever begin
      #5.0;
      if (scan_clock_run || scan_clk) scan_clk = ~scan_clk;
    end
  end

  // CONTROL OUTPUTS IN RESET
  // Checked from the asserting edge, before any clock edge, and then on every edge while held.
  logic checking = 1'b0;
  int mesh_reset_trace_edges = 0;

  task automatic check_mesh_quiet(input string when);
    if (chi_txreq_flitpend || chi_txreq_flitv || chi_txrsp_flitpend || chi_txrsp_flitv ||
        chi_txdat_flitpend || chi_txdat_flitv || chi_rxrsp_lcrdv || chi_rxdat_lcrdv ||
        chi_rxsnp_lcrdv || chi_txlinkactivereq || chi_rxlinkactiveack || chi_txsactive) begin
      fail($sformatf("CHI control output high %s: flitpend/flitv %b%b %b%b %b%b lcrdv %b%b%b link %b%b sactive %b",
                     when, chi_txreq_flitpend, chi_txreq_flitv, chi_txrsp_flitpend, chi_txrsp_flitv,
                     chi_txdat_flitpend, chi_txdat_flitv, chi_rxrsp_lcrdv, chi_rxdat_lcrdv,
                     chi_rxsnp_lcrdv, chi_txlinkactivereq, chi_rxlinkactiveack, chi_txsactive));
    end
  endtask

  always @(negedge mesh_rst_n) begin
    #0.001;
    if (checking) check_mesh_quiet("at the asserting edge of mesh_rst_n");
  end

  // The small delay keeps these checks clear of a reset edge placed on a clock edge
  always @(negedge mesh_clk) begin
    #0.001;
    if (checking && !mesh_rst_n) check_mesh_quiet("while mesh_rst_n is asserted");
  end

  always @(negedge trace_rst_n) begin
    #0.001;
    if (checking && trace_ready) fail("trace_ready high at the asserting edge of trace_rst_n");
  end

  always @(negedge trace_clk) begin
    #0.001;
    mesh_reset_trace_edges = mesh_rst_n ? 0 : mesh_reset_trace_edges + 1;
    if (checking && !trace_rst_n && trace_ready) fail("trace_ready high while trace_rst_n is asserted");
    if (checking && mesh_reset_trace_edges > 2 && trace_ready) fail("trace_ready high while mesh_rst_n is asserted");
  end

  // trace_ready may rise no earlier than four trace_clk cycles after release
  int trace_release_edges = 100;

  always @(posedge trace_rst_n) begin
    trace_release_edges = 0;
  end

  always @(posedge trace_clk) begin
    if (trace_rst_n && trace_release_edges < 100) trace_release_edges++;
  end

  always @(negedge trace_clk) begin
    #0.001;
    if (checking && trace_rst_n && trace_release_edges < 4 && trace_ready) begin
      fail($sformatf("trace_ready high %0d trace_clk cycles after trace_rst_n released", trace_release_edges));
    end
  end

  always @(negedge apb_rst_n) begin
    #0.001;
    if (checking && apb_pready) fail("apb_pready high at the asserting edge of apb_rst_n");
  end

  always @(negedge apb_clk) begin
    #0.001;
    if (checking && !apb_rst_n && apb_pready) fail("apb_pready high while apb_rst_n is asserted");
  end

  // MESH CAPTURE WATCH
  // With zero delays a registered output changes in the time step of the root edge that
  // launched it, so in a mesh capture every change must fall on a mesh_clk rise.
  logic capture_watch = 1'b0;
  int capture_changes = 0;
  realtime mesh_rise = -1.0;
  logic [5:0] mesh_link_outputs;

  assign mesh_link_outputs = {chi_rxrsp_lcrdv, chi_rxdat_lcrdv, chi_rxsnp_lcrdv, chi_txlinkactivereq,
                              chi_rxlinkactiveack, chi_txsactive};

  always @(posedge mesh_clk) mesh_rise = $realtime;

  always @(mesh_link_outputs) begin
    #0;
    if (capture_watch) begin
      capture_changes++;
      if ($realtime - mesh_rise > 0.0005) begin
        fail($sformatf("mesh link outputs changed to %b away from a mesh_clk edge in a capture",
                       mesh_link_outputs));
      end
    end
  end

  always @(trace_ready) begin
    #0;
    if (capture_watch) fail("trace_ready changed in a mesh capture");
  end

  // APB MASTER
  logic apb_immediate = 1'b0;
  logic [3:0] apb_strobe = 4'hF;

  always @(negedge apb_rst_n) begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  end

  task automatic apb_idle();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // The master resets with apb_rst_n and gives up its access, as a real one would.
  task automatic apb(input logic write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] read_data, output logic error, output logic finished);
    int waited;
    read_data = '0;
    error = 1'b0;
    finished = 1'b0;
    if (!apb_immediate) begin
      @(negedge apb_clk);
    end
    apb_immediate = 1'b0;
    if (!apb_rst_n) begin
      return;
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    apb_pstrb = write ? apb_strobe : 4'h0;
    apb_pprot = 3'b000;
    @(negedge apb_clk);
    if (!apb_rst_n) begin
      apb_idle();
      return;
    end
    apb_penable = 1'b1;
    waited = 0;
    while (!apb_pready) begin
      @(negedge apb_clk);
      if (!apb_rst_n) begin
        apb_idle();
        return;
      end
      waited++;
      if (waited > 300) begin
        fail($sformatf("APB access to %h never completed", address));
        apb_idle();
        return;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge apb_clk);
    apb_idle();
    finished = 1'b1;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic error;
    logic finished;
    apb(1'b1, address, data, ignored, error, finished);
    if (!finished || error) begin
      fail($sformatf("write of %h to register %h: finished %b PSLVERR %b", data, address, finished, error));
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    logic finished;
    apb(1'b0, address, 32'd0, data, error, finished);
    if (!finished || error) begin
      fail($sformatf("read of register %h: finished %b PSLVERR %b", address, finished, error));
    end
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] value,
                            input logic [31:0] mask);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, data, value, mask));
    end
  endtask

  task automatic expect_slverr(input logic write, input logic [11:0] address);
    logic [31:0] data;
    logic error;
    logic finished;
    apb(write, address, 32'hFFFF_FFFF, data, error, finished);
    if (!finished || !error) begin
      fail($sformatf("%s of %h: finished %b, expected PSLVERR", write ? "write" : "read", address,
                     finished));
    end else if (!write && data != 32'd0) begin
      fail($sformatf("refused read of %h returned %h, not 0", address, data));
    end
  endtask

  task automatic poll_status(input logic [15:0] mask, input logic [15:0] value, input int tries);
    logic [31:0] data;
    for (int attempt = 0; attempt < tries; attempt++) begin
      reg_read(REG_STATUS, data);
      if ((data[15:0] & mask) == (value & mask)) begin
        return;
      end
    end
    fail($sformatf("STATUS reads %h, expected %h under mask %h", data, value, mask));
  endtask

  // TRACE STREAM DRIVER
  int stream_index = 0;
  int word_taken [0:LOG_DEPTH-1];             // mesh cycle at which each log word was taken
  logic stream_abort = 1'b0;
  logic stream_running = 1'b0;

  task automatic stream(input int first, input int last);
    int index;
    int paced;
    int delay_left;
    index = first;
    paced = -1;
    delay_left = -1;
    stream_running = 1'b1;
    stream_index = first;
    for (int word = first; word < last; word++) begin
      word_taken[word] = -1;
    end
    while (index < last && !stream_abort) begin
      @(negedge trace_clk);
      if (stream_abort) begin
        break;
      end
      if (!trace_rst_n) begin
        trace_valid = 1'b0;
        continue;
      end
      if (u_mesh.pace_valid[index] && paced != index) begin
        trace_valid = 1'b0;
        if (u_mesh.sent_count >= int'(u_mesh.pace_sent[index]) &&
            u_mesh.done_count >= int'(u_mesh.pace_done[index])) begin
          if (delay_left < 0) begin
            delay_left = int'(u_mesh.pace_delay[index]);
          end
          if (delay_left == 0) begin
            paced = index;
            delay_left = -1;
          end else begin
            delay_left--;
          end
        end
        if (paced != index) begin
          continue;
        end
      end
      trace_valid = 1'b1;
      trace_data = u_mesh.log_words[index];
      if (trace_ready) begin
        word_taken[index] = u_mesh.cycle;
        index++;
        stream_index = index;
      end
    end
    @(negedge trace_clk);
    trace_valid = 1'b0;
    trace_data = '0;
    stream_running = 1'b0;
  endtask

  task automatic start_stream(input int number);
    stream_abort = 1'b0;
    fork
      stream(int'(u_mesh.segments[number].log_start), int'(u_mesh.segments[number].log_end));
    join_none
    #0.01;
  endtask

  task automatic stop_stream();
    stream_abort = 1'b1;
    wait (!stream_running);
    stream_abort = 1'b0;
  endtask

  // SEQUENCE STEPS
  task automatic mesh_cycles(input int count);
    repeat (count) @(negedge mesh_clk);
  endtask

  task automatic wait_link(input int limit);
    int waited;
    waited = 0;
    while (!(chi_rxlinkactivereq && chi_rxlinkactiveack)) begin
      mesh_cycles(1);
      waited++;
      if (waited > limit) begin
        fail("receive link never acknowledged after reset");
        return;
      end
    end
  endtask

  task automatic wait_sent(input int count, input int limit);
    int waited;
    waited = 0;
    while (u_mesh.sent_count < count) begin
      mesh_cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("only %0d of %0d requests sent after %0d mesh cycles", u_mesh.sent_count,
                       count, limit));
        return;
      end
    end
  endtask

  task automatic power_up();
    #0.05;
    mesh_rst_n = 1'b0;
    trace_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    checking = 1'b1;
    #120.0;
    apb_rst_n = 1'b1;
    #3.3;
    trace_rst_n = 1'b1;
    #2.1;
    mesh_rst_n = 1'b1;
    wait_link(400);
  endtask

  task automatic configure(input int number);
    if (u_mesh.segments[number].snp_wait != 16'd1024) begin
      reg_write(REG_SNP_WAIT, {16'd0, u_mesh.segments[number].snp_wait});
    end
    reg_write(REG_CTRL, {17'd0, u_mesh.segments[number].node_base[6:0], 8'h01});
  endtask

  task automatic wait_segment(input int limit);
    int waited;
    waited = 0;
    while (u_mesh.segment_left() != 0) begin
      mesh_cycles(16);
      waited += 16;
      if (waited > limit) begin
        fail($sformatf("segment %0d not finished after %0d mesh cycles, %0d items left",
                       u_mesh.segment, limit, u_mesh.segment_left()));
        return;
      end
    end
  endtask

  task automatic check_registers(input int number);
    exp_seg_t expected;
    expected = u_mesh.segments[number];
    poll_status(expected.status_mask, expected.status_value, 40);
    if (expected.flags[G_CHECK_COUNTS]) begin
      expect_reg(REG_REQ_COUNT, expected.req_count, '1);
      expect_reg(REG_RETIRE_COUNT, expected.retire_count, '1);
      expect_reg(REG_CRC_ERR_COUNT, {16'd0, expected.crc_count}, 32'h0000_FFFF);
    end
    if (expected.flags[G_CHECK_ERR_SEQ]) begin
      expect_reg(REG_ERR_SEQ, expected.err_seq, '1);
    end
  endtask

  task automatic replay(input int number, input int limit);
    u_mesh.start_segment(number);
    configure(number);
    start_stream(number);
    wait_segment(limit);
    check_registers(number);
    u_mesh.check_segment(u_mesh.segments[number].flags[G_INCOMPLETE]);
  endtask

  task automatic disarm_and_drain(input int number);
    int waited;
    int drained_before;
    logic [31:0] data;
    drained_before = -1;
    u_mesh.drain_allowed = 1'b1;
    reg_write(REG_CTRL, {17'd0, u_mesh.segments[number].node_base[6:0], 8'h00});

    // Snoops that reach the engine while it gives its lines up, sent together as a home
    // sends them to every holder of a line. A filtering home sends its own.
    for (int j = int'(u_mesh.segments[number].first_snp);
         j < int'(u_mesh.segments[number].first_snp) + int'(u_mesh.segments[number].snp_total); j++) begin
      if (u_mesh.snp[j].flags[S_DRAIN] && !u_mesh.snp[j].flags[S_FILTERED] &&
          !u_mesh.snp[j].flags[S_CROSSING]) begin
        u_mesh.trigger_snoop(j);
      end
    end
    for (int j = int'(u_mesh.segments[number].first_snp);
         j < int'(u_mesh.segments[number].first_snp) + int'(u_mesh.segments[number].snp_total); j++) begin
      if (u_mesh.snp[j].flags[S_DRAIN]) begin
        waited = 0;
        while (!u_mesh.snp_answered[j] && waited < 2000) begin
          mesh_cycles(1);
          waited++;
        end
        if (!u_mesh.snp_answered[j]) begin
          fail($sformatf("snoop on line %h during the drain never answered", u_mesh.snp[j].line[41:0]));
        end
        if (!u_mesh.snp[j].flags[S_CROSSING]) begin
          drained_before = u_mesh.drain_total;
        end
      end
    end
    waited = 0;
    data = 32'hFFFF_FFFF;
    while (data[STATUS_ARMED] || data[STATUS_BUSY] || data[STATUS_DRAINING]) begin
      reg_read(REG_STATUS, data);
      waited++;
      if (waited > 400) begin
        fail($sformatf("drain never finished, STATUS %h", data));
        break;
      end
    end
    mesh_cycles(40);
    stop_stream();
    if (drained_before >= 0 && u_mesh.drain_total <= drained_before) begin
      fail("the drain had sent all its requests before the snoop was answered");
    end
  endtask

  // A whole replay, then the drain, the error bits that it leaves and an error clear
  task automatic replay_and_drain(input int number);
    exp_seg_t expected;
    expected = u_mesh.segments[number];
    replay(number, 20000);
    disarm_and_drain(number);
    expect_reg(REG_STATUS, {16'd0, expected.status_value} |
               (expected.flags[G_DRAIN_DIVERGENCE] ? 32'h0000_0010 : 32'h0), 32'h0000_00F0);
    expect_reg(REG_ERR_SEQ, expected.err_seq, '1);
    u_mesh.check_segment(expected.flags[G_INCOMPLETE]);
    u_mesh.check_drained();

    // A requester that answered SnpResp I for data that the engine lacks stays a holder in
    // the shadow, so the drain gives the line up for it
    for (int j = int'(expected.first_snp); j < int'(expected.first_snp) + int'(expected.snp_total); j++) begin
      if (u_mesh.snp[j].flags[S_MISSING] && u_mesh.state_of_resp(u_mesh.snp[j].resp[2:0]) != ST_I &&
          !u_mesh.drained_by(u_mesh.snp[j].line[41:0], u_mesh.snp[j].requester[2:0])) begin
        fail($sformatf("requester %0d answered line %h without its data and sent no drain request for it",
                       u_mesh.snp[j].requester, u_mesh.snp[j].line[41:0]));
      end
    end
    reg_write(REG_ERR_CLEAR, 32'h1);
    expect_reg(REG_STATUS, 32'h0, 32'h0000_00F0);
    expect_reg(REG_ERR_SEQ, 32'h0, '1);
    expect_reg(REG_CRC_ERR_COUNT, 32'h0, '1);
  endtask

  task automatic answer_triggered(input int number, input int limit);
    for (int j = int'(u_mesh.segments[number].first_snp);
         j < int'(u_mesh.segments[number].first_snp) + int'(u_mesh.segments[number].snp_total); j++) begin
      if (u_mesh.snp[j].flags[S_TRIGGERED]) begin
        int waited;
        u_mesh.trigger_snoop(j);
        waited = 0;
        while (!u_mesh.snp_answered[j]) begin
          mesh_cycles(1);
          waited++;
          if (waited > limit) begin
            fail($sformatf("snoop on line %h never answered", u_mesh.snp[j].line[41:0]));
            break;
          end
        end
      end
    end
  endtask

  task automatic reset_mesh_for(input real length);
    mesh_rst_n = 1'b0;
    #(length);
    mesh_rst_n = 1'b1;
  endtask

  // TESTS
  task automatic test_workload();
    real figure;
    power_up();
    replay(0, 20000);
    stop_stream();
    if (u_mesh.segment_sends > 1) begin
      figure = real'(u_mesh.last_send_cycle - u_mesh.first_send_cycle) /
               real'(u_mesh.segment_sends - 1);
      $display("FIGURE replay_cycles_per_request %0.3f", figure);
      if (figure > 2.0) fail($sformatf("%0.3f mesh cycles per request, more than 2", figure));
      $display("FIGURE workload_start_ns %0.1f", u_mesh.first_send_ns);
      $display("FIGURE workload_end_ns %0.1f", u_mesh.last_send_ns);
    end else begin
      fail("workload sent fewer than two requests");
    end
  endtask

  // Snoops while disarmed and idle, each after a quiet gap. The idle responder must answer each
  // within its bound, counted from the snoop or from the release of withheld TXRSP credits.
  localparam int IDLE_ANSWER_CYCLES = 16;

  // The receive link is taken down this many mesh cycles after the CTRL write starts, so that
  // its fifteen LCrdReturn flits on RXRSP span the cycle in which ARM reaches the mesh domain.
  localparam int ARM_LINK_DROP_CYCLES = 8;

  task automatic answer_idle(input int number, input int gap, input logic hold_credits);
    int first;
    logic [31:0] data;
    first = int'(u_mesh.segments[number].first_snp);
    for (int j = first; j < first + int'(u_mesh.segments[number].snp_total); j++) begin
      int waited;
      if (!u_mesh.snp[j].flags[S_IDLE]) continue;
      if (j != first) mesh_cycles(gap);

      // Held for want of a credit, the snoop must leave STATUS.busy low
      if (hold_credits && j == first) begin
        u_mesh.withhold[1] = 1'b1;
        u_mesh.trigger_snoop(j);
        mesh_cycles(100);
        reg_read(REG_STATUS, data);
        if (data[STATUS_BUSY]) fail("STATUS.busy high while the idle responder holds a snoop");
        u_mesh.withhold[1] = 1'b0;
      end else begin
        u_mesh.trigger_snoop(j);
      end

      waited = 0;
      while (!u_mesh.snp_answered[j] && waited <= 2000) begin
        mesh_cycles(1);
        waited++;
      end
      if (!u_mesh.snp_answered[j]) begin
        fail($sformatf("idle snoop on line %h never answered", u_mesh.snp[j].line[41:0]));
      end else if (waited > IDLE_ANSWER_CYCLES) begin
        fail($sformatf("idle snoop on line %h answered after %0d mesh cycles, more than %0d",
                       u_mesh.snp[j].line[41:0], waited, IDLE_ANSWER_CYCLES));
      end
    end
  endtask

  task automatic test_idle();
    int first;
    int waited;
    power_up();

    // Never armed, the first snoop as soon as the receive link is up
    u_mesh.start_segment(0);
    answer_idle(0, 1200, 1'b0);
    mesh_cycles(1200);
    check_registers(0);

    // After a replay whose drain has ended
    replay(1, 10000);
    disarm_and_drain(1);
    u_mesh.check_drained();
    u_mesh.start_segment(2);
    answer_idle(2, 300, 1'b1);
    check_registers(2);

    // A snoop still waiting for a TXRSP credit when the engine is armed
    u_mesh.start_segment(3);
    first = int'(u_mesh.segments[3].first_snp);
    u_mesh.withhold[1] = 1'b1;
    u_mesh.trigger_snoop(first);
    mesh_cycles(50);
    configure(3);
    start_stream(3);
    mesh_cycles(100);
    u_mesh.withhold[1] = 1'b0;
    waited = 0;
    while (!u_mesh.snp_answered[first] && waited <= 3000) begin
      mesh_cycles(1);
      waited++;
    end
    if (!u_mesh.snp_answered[first]) fail("snoop held at arming never answered");
    check_registers(3);
    stop_stream();
    disarm_and_drain(3);
    reg_write(REG_ERR_CLEAR, 32'h1);

    // The PCrdGrant of a retried read is the last response before the idle gap
    replay(4, 5000);
    disarm_and_drain(4);
    u_mesh.check_drained();

    // Armed while the mesh takes the receive link down. The response flit register sits behind
    // the main gate and still holds that PCrdGrant, so the LCrdReturn flits that arrive while
    // the gate opens must not pass it on as a second grant.
    u_mesh.start_segment(5);
    fork
      begin
        mesh_cycles(ARM_LINK_DROP_CYCLES);
        u_mesh.drop_rx_link();
      end
    join_none
    configure(5);
    start_stream(5);
    wait_segment(5000);
    check_registers(5);
    u_mesh.check_segment(1'b0);
    if (u_mesh.rx_return_first < 0 || u_mesh.rx_return_first >= u_mesh.tx_request_cycle ||
        u_mesh.rx_return_last < u_mesh.tx_request_cycle - 1) begin
      fail($sformatf("LCrdReturn on RXRSP in cycles %0d to %0d, not in cycle %0d before the transmit link request",
                     u_mesh.rx_return_first, u_mesh.rx_return_last, u_mesh.tx_request_cycle - 1));
    end
    stop_stream();
  endtask

  task automatic test_plain(input int limit);
    power_up();
    replay(0, limit);
    stop_stream();
  endtask

  // Reads that can provoke one snoop each are held back once seven wait ahead of the head
  // record's own, so the forty in a row keep seven or eight waiting
  task automatic test_race();
    power_up();
    replay(0, 20000);
    if (u_mesh.peak_snoop_wait < 7 || u_mesh.peak_snoop_wait > 8) begin
      fail($sformatf("at most %0d requests waited for snoops at once, expected 7 or 8",
                     u_mesh.peak_snoop_wait));
    end
    stop_stream();
  endtask

  task automatic test_retry();
    power_up();
    u_mesh.start_segment(0);

    // Every entry fills and waits for a TXREQ credit, then all leave oldest first
    u_mesh.withhold[0] = 1'b1;
    configure(0);
    start_stream(0);
    mesh_cycles(600);
    if (u_mesh.sent_count != 0) fail("requests sent with no TXREQ credit given");
    u_mesh.withhold[0] = 1'b0;

    // Credits run out in mid-stream
    wait_sent(20, 5000);
    u_mesh.withhold[0] = 1'b1;
    mesh_cycles(300);
    u_mesh.withhold[0] = 1'b0;
    wait_sent(38, 5000);
    u_mesh.withhold[1] = 1'b1;
    u_mesh.withhold[2] = 1'b1;
    mesh_cycles(200);
    u_mesh.withhold[1] = 1'b0;
    u_mesh.withhold[2] = 1'b0;
    wait_segment(20000);
    check_registers(0);
    u_mesh.check_segment(1'b0);
    if (u_mesh.starved[0] < 50) begin
      fail($sformatf("TXREQ credits ran out for only %0d cycles while withheld", u_mesh.starved[0]));
    end
    begin
      int retried;
      retried = 0;
      for (int k = 0; k < int'(u_mesh.segments[0].req_total); k++) begin
        if (u_mesh.req[k].flags[F_RETRY]) retried++;
      end
      if (u_mesh.retry_sends != retried) begin
        fail($sformatf("%0d requests re-sent after RetryAck, expected %0d", u_mesh.retry_sends, retried));
      end
    end
    stop_stream();

    // Grants that overtake their RetryAcks fill the pool of four, and the fifth is lost. The
    // disarm drops the request that waits for it, so the drain ends with no mesh reset. That
    // request never retired, so done stays low.
    disarm_and_drain(0);
    u_mesh.check_drained();
    replay(1, 5000);
    stop_stream();
    disarm_and_drain(1);
    expect_reg(REG_STATUS, 32'h0000_0080, 32'h0000_00FF);
    u_mesh.check_segment(1'b0);
    u_mesh.check_drained();
    reg_write(REG_ERR_CLEAR, 32'h1);
    replay(2, 5000);
    stop_stream();
  endtask

  task automatic test_errors();
    logic [31:0] data;
    power_up();
    for (int number = 0; number < u_mesh.segment_total; number++) begin
      replay_and_drain(number);

      // The wait covers the shadow clear and the APB accesses refused after the release
      if (u_mesh.segments[number].flags[G_MESH_RESET]) begin
        reset_mesh_for(100.0);
        wait_link(400);
        mesh_cycles(300);
      end
    end
  endtask

  task automatic test_snoops();
    power_up();
    u_mesh.start_segment(0);
    configure(0);
    start_stream(0);
    wait_segment(20000);
    answer_triggered(0, int'(u_mesh.segments[0].snp_wait) + 3000);
    check_registers(0);
    u_mesh.check_segment(1'b0);
    stop_stream();
    if (u_mesh.reversed_snoops() == 0) fail("no two snoops reached the engine out of logged order");
    if (early_snoops() == 0) fail("no snoop reached the engine before its record");
    disarm_and_drain(0);
    u_mesh.check_drained();
    reg_write(REG_ERR_CLEAR, 32'h1);

    // Snoops of later records fill the places before the head record's request is granted
    replay(1, 20000);
    stop_stream();
    disarm_and_drain(1);
    u_mesh.check_drained();

    // Four unmatched snoops in flight, answered from the shadow while disarmed
    u_mesh.start_segment(2);
    configure(2);
    start_stream(2);
    mesh_cycles(100);
    u_mesh.drain_allowed = 1'b1;
    snoop_stream(2, 1'b1);
    poll_status(16'h0006, 16'h0000, 40);
    stop_stream();
    check_registers(2);
    u_mesh.check_segment(1'b0);

    // The same while armed, each answered once its wait expires
    u_mesh.start_segment(3);
    configure(3);
    start_stream(3);
    mesh_cycles(100);
    snoop_stream(3, 1'b0);
    check_registers(3);
    u_mesh.check_segment(1'b0);
    stop_stream();
    disarm_and_drain(3);
    reg_write(REG_ERR_CLEAR, 32'h1);

    // Snoops of later records fill the places again, now with an SNP_WAIT that runs out
    // within the segment's limit if the head record's snoop finds no place
    replay(4, 20000);
    stop_stream();
    disarm_and_drain(4);
    u_mesh.check_drained();
  endtask

  // Keeps four snoops of the segment in flight and sends the next as soon as one is answered.
  // A snoop may see at most eight others answered between its send and its own answer.
  task automatic snoop_stream(input int number, input logic disarm);
    int first;
    int last;
    int next;
    int answered;
    int waited;
    int base [0:MAX_SNP-1];
    logic counted [0:MAX_SNP-1];
    first = int'(u_mesh.segments[number].first_snp);
    last = first + int'(u_mesh.segments[number].snp_total);
    for (int j = first; j < last; j++) begin
      counted[j] = 1'b0;
      base[j] = 0;
    end
    answered = 0;
    for (next = first; next < last && next < first + 4; next++) begin
      u_mesh.trigger_snoop(next);
    end
    if (disarm) begin
      mesh_cycles(20);
      reg_write(REG_CTRL, {17'd0, u_mesh.segments[number].node_base[6:0], 8'h00});
    end
    waited = 0;
    while (answered < last - first && waited < 400 * (last - first)) begin
      mesh_cycles(1);
      waited++;
      for (int j = first; j < last; j++) begin
        if (u_mesh.snp_answered[j] && !counted[j]) begin
          counted[j] = 1'b1;
          if (answered - base[j] > 8) begin
            fail($sformatf("snoop on line %h answered after %0d others that came after it",
                           u_mesh.snp[j].line[41:0], answered - base[j]));
          end
          answered++;
          if (next < last) begin
            base[next] = answered;
            u_mesh.trigger_snoop(next);
            next++;
          end
        end
      end
    end
    if (answered < last - first) begin
      fail($sformatf("only %0d of %0d streamed snoops answered", answered, last - first));
    end
  endtask

  function automatic int early_snoops();
    int count;
    count = 0;
    for (int j = 0; j < u_mesh.snp_total; j++) begin
      for (int word = 0; word < LOG_DEPTH; word++) begin
        if (u_mesh.log_words[word][255:254] == 2'b10 && u_mesh.log_words[word][253:222] == u_mesh.snp[j].seq &&
            u_mesh.snp_sent[j] && u_mesh.snp_sent_cycle[j] < word_taken[word]) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  task automatic test_disarm();
    power_up();
    u_mesh.start_segment(0);
    configure(0);
    start_stream(0);
    wait_sent(16, 5000);
    if (u_mesh.in_flight() < 8) begin
      fail($sformatf("only %0d requests in flight at disarm", u_mesh.in_flight()));
    end
    disarm_and_drain(0);
    u_mesh.check_segment(1'b1);
    u_mesh.check_drained();
    check_registers(0);
    if (trace_ready) fail("trace_ready high after the drain");
    if (chi_txlinkactivereq) fail("transmit link not in STOP after the drain");
    mesh_cycles(20);
    if (chi_txlinkactiveack || u_mesh.tx_credits[0] != 0 || u_mesh.tx_credits[1] != 0 ||
        u_mesh.tx_credits[2] != 0) begin
      fail($sformatf("transmit credits not returned after the drain: %0d %0d %0d",
                     u_mesh.tx_credits[0], u_mesh.tx_credits[1], u_mesh.tx_credits[2]));
    end
    u_mesh.start_segment(1);
    mesh_cycles(200);
    answer_triggered(1, 2000);
    check_registers(1);

    // Drain cases, each after a whole replay. A case that stops at a record asking for data
    // that the engine lacks is judged here too, because its drain must still give the line up.
    reg_write(REG_ERR_CLEAR, 32'h1);
    for (int number = 2; number < u_mesh.segment_total; number++) begin
      replay_and_drain(number);
    end
  endtask

  task automatic test_regs();
    power_up();

    // Reset values
    expect_reg(REG_CTRL, 32'h0000_1000, '1);
    expect_reg(REG_STATUS, 32'h0, 32'h0000_00FF);
    expect_reg(REG_SNP_WAIT, 32'd1024, '1);
    expect_reg(REG_REQ_COUNT, 32'h0, '1);
    expect_reg(REG_RETIRE_COUNT, 32'h0, '1);
    expect_reg(REG_ERR_SEQ, 32'h0, '1);
    expect_reg(REG_CRC_ERR_COUNT, 32'h0, 32'h0000_FFFF);
    expect_reg(REG_CONFIG, 32'h0E00_401E, '1);
    expect_reg(REG_ID, 32'h4443_5245, '1);

    // Read-write fields
    reg_write(REG_CTRL, 32'hFFFF_FF00);
    expect_reg(REG_CTRL, 32'h0000_7F00, '1);
    reg_write(REG_CTRL, 32'h0000_2500);
    expect_reg(REG_CTRL, 32'h0000_2500, '1);
    reg_write(REG_SNP_WAIT, 32'hABCD_1234);
    expect_reg(REG_SNP_WAIT, 32'h0000_1234, '1);
    reg_write(REG_SNP_WAIT, 32'd1024);
    reg_write(REG_ERR_CLEAR, 32'h1);
    expect_reg(REG_ERR_CLEAR, 32'h0, '1);

    // Byte strobes
    apb_strobe = 4'b0010;
    reg_write(REG_CTRL, 32'hFFFF_3301);
    expect_reg(REG_CTRL, 32'h0000_3300, '1);
    apb_strobe = 4'b0001;
    reg_write(REG_CTRL, 32'hFFFF_FF00);
    expect_reg(REG_CTRL, 32'h0000_3300, '1);
    reg_write(REG_SNP_WAIT, 32'hFFFF_5678);
    expect_reg(REG_SNP_WAIT, 32'h0000_0478, '1);
    apb_strobe = 4'b0010;
    reg_write(REG_SNP_WAIT, 32'hFFFF_AB00);
    expect_reg(REG_SNP_WAIT, 32'h0000_AB78, '1);
    apb_strobe = 4'b1100;
    reg_write(REG_SNP_WAIT, 32'hFFFF_FFFF);
    reg_write(REG_CTRL, 32'hFFFF_FFFF);
    expect_reg(REG_SNP_WAIT, 32'h0000_AB78, '1);
    expect_reg(REG_CTRL, 32'h0000_3300, '1);
    apb_strobe = 4'b0000;
    reg_write(REG_SNP_WAIT, 32'h0000_0000);
    expect_reg(REG_SNP_WAIT, 32'h0000_AB78, '1);
    apb_strobe = 4'hF;
    reg_write(REG_SNP_WAIT, 32'd1024);
    reg_write(REG_CTRL, 32'h0000_2500);

    // Writes to read-only registers and unmapped addresses
    expect_slverr(1'b1, REG_STATUS);
    expect_slverr(1'b1, REG_REQ_COUNT);
    expect_slverr(1'b1, REG_RETIRE_COUNT);
    expect_slverr(1'b1, REG_ERR_SEQ);
    expect_slverr(1'b1, REG_CRC_ERR_COUNT);
    expect_slverr(1'b1, REG_CONFIG);
    expect_slverr(1'b1, REG_ID);
    expect_slverr(1'b0, 12'h028);
    expect_slverr(1'b1, 12'h028);
    expect_slverr(1'b0, 12'h100);
    expect_slverr(1'b1, 12'h7FC);
    expect_slverr(1'b0, 12'hFFC);
    expect_reg(REG_CONFIG, 32'h0E00_401E, '1);
    expect_reg(REG_ID, 32'h4443_5245, '1);
    expect_reg(REG_REQ_COUNT, 32'h0, '1);
    expect_reg(REG_CTRL, 32'h0000_2500, '1);

    // Counters after a short replay from node IDs 0x25 on
    replay(0, 10000);
    expect_slverr(1'b1, REG_ERR_CLEAR);

    // ERR_CLEAR with byte 0 not strobed writes no 1, so it is not refused while armed
    apb_strobe = 4'b1110;
    reg_write(REG_ERR_CLEAR, 32'hFFFF_FFFF);
    apb_strobe = 4'hF;
    stop_stream();
  endtask

  // Mesh reset in mid-traffic, across an APB transfer, and while idle
  task automatic test_reset_mesh();
    logic [31:0] data;
    logic error;
    logic finished;
    power_up();
    u_mesh.start_segment(0);
    configure(0);
    start_stream(0);
    wait_sent(12 + seed % 7, 5000);
    #(0.13 * (seed % 9));
    stop_stream_now();
    reset_mesh_for(100.0);

    // First APB cycle after the reset ends
    @(negedge apb_clk);
    apb_immediate = 1'b1;
    apb(1'b0, REG_CTRL, 32'd0, data, error, finished);
    if (!finished || (!error && data !== 32'h0000_1000)) begin
      fail($sformatf("CTRL access just after mesh reset: finished %b PSLVERR %b data %h", finished,
                     error, data));
    end
    wait_link(400);
    expect_reg(REG_CTRL, 32'h0000_1000, '1);
    expect_reg(REG_REQ_COUNT, 32'h0, '1);

    // Reset asserted in each mesh cycle of an APB write
    for (int offset = 0; offset < 40; offset++) begin
      realtime reset_time;
      realtime end_time;
      @(negedge apb_clk);
      fork
        begin
          apb_immediate = 1'b1;
          apb(1'b1, REG_SNP_WAIT, 32'h0000_0100 + offset, data, error, finished);
          end_time = $realtime;
        end
        begin
          #(1.25 * offset + 0.4);
          reset_time = $realtime;
          reset_mesh_for(100.0);
        end
      join
      if (!finished) begin
        fail($sformatf("APB write overlapping mesh reset at offset %0d never finished", offset));
      end else if (reset_time < end_time - 30.0 && !error) begin
        fail($sformatf("APB write overlapping mesh reset at offset %0d ended without PSLVERR", offset));
      end

      // A write just after the release is either refused with no effect or done
      apb_immediate = 1'b1;
      apb(1'b1, REG_SNP_WAIT, 32'h0000_0200 + offset, data, error, finished);
      if (!finished) begin
        fail($sformatf("APB write just after mesh reset at offset %0d never finished", offset));
      end
      wait_link(400);
      expect_reg(REG_SNP_WAIT, error ? 32'd1024 : 32'h0000_0200 + offset, '1);
      reg_write(REG_SNP_WAIT, 32'd1024);
    end

    // Reset while disarmed long enough for the root gate to close
    mesh_cycles(1500);
    reset_mesh_for(100.0);
    wait_link(400);

    replay(1, 20000);
    stop_stream();
  endtask

  task automatic stop_stream_now();
    stream_abort = 1'b1;
  endtask

  // Trace reset in each cycle of the FIFO crossing, while requests are outstanding
  task automatic test_reset_trace();
    power_up();
    u_mesh.start_segment(0);
    configure(0);
    start_stream(0);
    for (int window = 0; window < u_mesh.pace_total && window < 8; window++) begin
      int target;
      int waited;
      target = u_mesh.pace_word[window] + 1 + window % 7;
      waited = 0;
      while (stream_index < target && waited < 20000) begin
        mesh_cycles(1);
        waited++;
      end
      if (stream_index < target) begin
        fail($sformatf("trace stream never reached word %0d", target));
        break;
      end
      #(0.19 * window);
      trace_rst_n = 1'b0;
      #100.0;
      trace_rst_n = 1'b1;
    end
    wait_segment(30000);
    check_registers(0);
    u_mesh.check_segment(1'b0);
    stop_stream();

    // Trace reset at the minimum length while disarmed and idle. Each release lands one
    // trace_clk cycle later in the apb_clk period, so the arm written after it reaches the
    // trace domain in a different cycle after the release.
    for (int number = 1; number < u_mesh.segment_total; number++) begin
      disarm_and_drain(number - 1);
      u_mesh.check_drained();
      mesh_cycles(200);
      @(negedge apb_clk);
      #(1.4286 * (number - 1));
      trace_rst_n = 1'b0;
      #100.0;
      trace_rst_n = 1'b1;
      replay(number, 20000);
      stop_stream();
    end
  endtask

  // APB reset across the register handshake, then every reset together
  task automatic test_reset_apb_all();
    logic [31:0] data;
    logic error;
    logic finished;
    logic [31:0] previous;
    power_up();
    u_mesh.start_segment(0);
    configure(0);
    start_stream(0);
    previous = 32'd1024;
    for (int offset = 0; offset < 8; offset++) begin
      fork
        begin
          apb(1'b1, REG_SNP_WAIT, 32'h0000_0300 + offset, data, error, finished);
        end
        begin
          #(7.3 * offset + 10.4);
          apb_rst_n = 1'b0;
          #100.0;
          @(negedge apb_clk);
          apb_rst_n = 1'b1;
        end
      join

      // First cycle after the reset ends
      apb_immediate = 1'b1;
      apb(1'b0, REG_SNP_WAIT, 32'd0, data, error, finished);
      if (!finished || error || (data !== previous && data !== 32'h0000_0300 + offset)) begin
        fail($sformatf("SNP_WAIT after APB reset at offset %0d: finished %b PSLVERR %b data %h",
                       offset, finished, error, data));
      end
      reg_write(REG_SNP_WAIT, 32'h0000_0380 + offset);
      expect_reg(REG_SNP_WAIT, 32'h0000_0380 + offset, '1);
      previous = 32'h0000_0380 + offset;
    end
    wait_segment(30000);
    check_registers(0);
    u_mesh.check_segment(1'b0);
    stop_stream();

    // Every reset together at the minimum length, across an APB read and then in mid-traffic
    for (int offset = 0; offset < 6; offset++) begin
      fork
        begin
          apb(1'b0, REG_ID, 32'd0, data, error, finished);
        end
        begin
          #(9.1 * offset + 3.3);
          all_resets(100.0, 0.0);
        end
      join
      expect_reg(REG_ID, 32'h4443_5245, '1);
      expect_reg(REG_CTRL, 32'h0000_1000, '1);
    end
    u_mesh.start_segment(1);
    configure(1);
    start_stream(1);
    wait_sent(8 + seed % 11, 5000);
    #(0.37 * (seed % 13));
    stop_stream_now();
    all_resets(100.0, 0.0);

    // A mesh capture from the reset state, then a replay in functional mode
    capture_from_reset();
    replay(2, 20000);
    stop_stream();
  endtask

  // Test mode is entered, and the resets released, with scan_clk held low so that every root
  // is stopped. scan_en stays low, so the scan-inserted netlist never shifts and starts the
  // capture from the same reset state. The two mesh pulses take chi_rxlinkactivereq into the
  // port register and then raise the acknowledge, and no mesh output may follow the scan_clk
  // edges after them.
  task automatic capture_from_reset();
    mesh_rst_n = 1'b0;
    trace_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #100.0;
    scan_clock_run = 1'b0;
    wait (!scan_clk);
    #10.0;
    test_mode = 1'b1;
    test_capture_sel = 1'b0;
    scan_en = 1'b0;
    #10.0;
    apb_rst_n = 1'b1;
    trace_rst_n = 1'b1;
    mesh_rst_n = 1'b1;
    mesh_cycles(8);
    if (!chi_rxlinkactivereq || chi_rxlinkactiveack) begin
      fail($sformatf("receive link request %b, acknowledge %b before the capture", chi_rxlinkactivereq,
                     chi_rxlinkactiveack));
    end

    capture_changes = 0;
    capture_watch = 1'b1;
    scan_clock_run = 1'b1;
    repeat (6) @(negedge scan_clk);
    capture_watch = 1'b0;
    if (!chi_rxlinkactiveack) fail("chi_rxlinkactiveack not raised by the two mesh capture pulses");
    if (capture_changes != 1) begin
      fail($sformatf("%0d changes of the mesh link outputs in a capture, expected 1", capture_changes));
    end

    // Back to functional mode in reset
    @(posedge scan_clk);
    #4.0;
    mesh_rst_n = 1'b0;
    trace_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    @(posedge scan_clk);
    #4.0;
    test_mode = 1'b0;
    #100.0;
    apb_rst_n = 1'b1;
    #3.3;
    trace_rst_n = 1'b1;
    #2.1;
    mesh_rst_n = 1'b1;

    // The wait covers the shadow clear and the APB accesses refused after the release
    wait_link(400);
    mesh_cycles(300);
  endtask

  task automatic all_resets(input real length, input real skew);
    mesh_rst_n = 1'b0;
    trace_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #(length);
    mesh_rst_n = 1'b1;
    trace_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    wait_link(400);
    if (!stream_running) begin
      stream_abort = 1'b0;
    end
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    $display("test %s, mesh period %0.4f ns", test, mesh_period);
    u_mesh.load(test);
    case (test)
      "workload": test_workload();
      "idle": test_idle();
      "race": test_race();
      "writes": test_plain(20000);
      "retry": test_retry();
      "errors": test_errors();
      "snoops": test_snoops();
      "disarm": test_disarm();
      "regs": test_regs();
      "reset_mesh": test_reset_mesh();
      "reset_trace": test_reset_trace();
      "reset_apb_all": test_reset_apb_all();
      default: fail($sformatf("unknown test %s", test));
    endcase
    mesh_cycles(20);
    finish();
  end

  // WATCHDOG
  initial begin
    #200000.0;
    fail("watchdog: test did not finish in 200 us");
    finish();
  end

endmodule
