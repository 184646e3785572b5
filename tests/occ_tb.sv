`timescale 1ps/1fs
// Pulse checks of both clock controllers in functional, shift and capture modes.
module occ_tb;

  // CLOCKS
  localparam realtime MESH_HALF = 625.0;
  localparam realtime TRACE_HALF = 714.2857;
  localparam realtime SCAN_HALF = 5000.0;
  localparam realtime SCAN_EN_DELAY = 4000.0;   // scan pins change 4.0 ns after the scan_clk rise
  localparam realtime MATCH = 100.0;            // an output edge must follow its source edge within this

  logic mesh_clk = 1'b0;
  logic trace_clk = 1'b0;
  logic scan_clk = 1'b0;
  realtime trace_phase = 0.0;

  initial forever #(MESH_HALF) mesh_clk = ~mesh_clk;
  initial begin
    #(trace_phase + 333.0);
    forever #(TRACE_HALF) trace_clk = ~trace_clk;
  end
  // The tester may stop scan_clk during a capture window.
  logic scan_run = 1'b1;

  initial begin
    #(1700.0);
    forever begin
      scan_clk = scan_run;
      #(SCAN_HALF);
      scan_clk = 1'b0;
      #(SCAN_HALF);
    end
  end

  // CONTROLLERS
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic test_capture_sel = 1'b0;
  logic mesh_enable = 1'b1;
  logic trace_enable = 1'b1;
  logic mesh_gated;
  logic mesh_free;
  logic trace_gated;
  logic trace_free;

  cre_occ #(.CAPTURE_SEL(1'b0)) u_occ_mesh (
    .pll_clk          (mesh_clk),
    .scan_clk         (scan_clk),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .test_capture_sel (test_capture_sel),
    .func_enable      (mesh_enable),
    .clk_gated        (mesh_gated),
    .clk_free         (mesh_free)
  );

  cre_occ #(.CAPTURE_SEL(1'b1)) u_occ_trace (
    .pll_clk          (trace_clk),
    .scan_clk         (scan_clk),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .test_capture_sel (test_capture_sel),
    .func_enable      (trace_enable),
    .clk_gated        (trace_gated),
    .clk_free         (trace_free)
  );

  // SOURCE EDGES
  realtime mesh_rise = -1.0e9;
  realtime trace_rise = -1.0e9;
  realtime scan_rise = -1.0e9;

  always @(posedge mesh_clk) mesh_rise = $realtime;
  always @(posedge trace_clk) trace_rise = $realtime;
  always @(posedge scan_clk) scan_rise = $realtime;

  // EDGE CLASSIFICATION
  // Every output edge must follow a rising edge of its own PLL clock or of scan_clk, the nearer
  // one counting, and every high phase must last at least 45% of that source's period.
  int errors = 0;
  int pll_edges [4];
  int scan_edges [4];
  realtime out_rise [4] = '{-1.0, -1.0, -1.0, -1.0};
  bit out_from_scan [4];
  string out_name [4] = '{"mesh gated", "mesh free", "trace gated", "trace free"};

  task automatic output_rise(input int index, input realtime pll_rise);
    realtime now = $realtime;
    out_rise[index] = now;
    if (now - scan_rise <= MATCH && now - scan_rise < now - pll_rise) begin
      scan_edges[index]++;
      out_from_scan[index] = 1'b1;
    end
    else if (now - pll_rise <= MATCH) begin
      pll_edges[index]++;
      out_from_scan[index] = 1'b0;
    end
    else begin
      $display("ERROR %0t %s: edge from no source", now, out_name[index]);
      errors++;
    end
  endtask

  task automatic output_fall(input int index, input realtime pll_half);
    realtime width = $realtime - out_rise[index];
    realtime half = out_from_scan[index] ? SCAN_HALF : pll_half;
    if (out_rise[index] >= 0.0 && width < 0.9 * half) begin
      $display("ERROR %0t %s: high for %0.1f ps", $realtime, out_name[index], width);
      errors++;
    end
  endtask

  always @(posedge mesh_gated) output_rise(0, mesh_rise);
  always @(posedge mesh_free) output_rise(1, mesh_rise);
  always @(posedge trace_gated) output_rise(2, trace_rise);
  always @(posedge trace_free) output_rise(3, trace_rise);
  always @(negedge mesh_gated) output_fall(0, MESH_HALF);
  always @(negedge mesh_free) output_fall(1, MESH_HALF);
  always @(negedge trace_gated) output_fall(2, TRACE_HALF);
  always @(negedge trace_free) output_fall(3, TRACE_HALF);

  task automatic clear_counts();
    for (int i = 0; i < 4; i++) begin
      pll_edges[i] = 0;
      scan_edges[i] = 0;
    end
  endtask

  task automatic expect_counts(input string phase, input int index, input int pll, input int scan);
    if (pll_edges[index] != pll || scan_edges[index] != scan) begin
      $display("ERROR %0t %s, %s: %0d pll and %0d scan_clk edges, expected %0d and %0d",
               $realtime, phase, out_name[index], pll_edges[index], scan_edges[index], pll, scan);
      errors++;
    end
  endtask

  // STIMULUS STEPS
  // The windows meet at the scan_clk falls where the muxes switch, so every edge is counted once.
  // Scan pins change a given delay after a scan_clk rise, as the tester drives them.
  task automatic shift_then_capture(input int cycles, input logic domain, input realtime delay, input bit stop_scan);
    repeat (cycles) @(posedge scan_clk);
    #(delay);
    scan_en = 1'b0;
    test_capture_sel = domain;
    @(negedge scan_clk);
    for (int i = 0; i < 4; i++)
      expect_counts("shift", i, 0, cycles);
    clear_counts();

    // With scan_clk stopped, scan_en rises while scan_clk is low, and the first rise after
    // that still belongs to the capture window.
    if (stop_scan) begin
      scan_run = 1'b0;
      #(3.0 * 2.0 * SCAN_HALF);
      scan_en = 1'b1;
      scan_run = 1'b1;
      @(posedge scan_clk);
    end
    else begin
      repeat (3) @(posedge scan_clk);
      #(delay);
      scan_en = 1'b1;
    end
    @(negedge scan_clk);
    for (int i = 0; i < 4; i++) begin
      if ((i < 2) == (domain == 1'b0))
        expect_counts(domain ? "capture of trace" : "capture of mesh", i, 2, 0);
      else
        expect_counts(domain ? "capture of trace" : "capture of mesh", i, 0, 0);
    end
    clear_counts();
  endtask

  // SEQUENCE
  realtime delay;

  initial begin
    // Functional mode: scan_clk and scan_en toggle, yet only PLL edges may pass.
    scan_en = 1'b1;
    #(100000.0);
    clear_counts();
    repeat (40) @(posedge scan_clk) scan_en = ~scan_en;
    @(negedge mesh_clk);
    for (int i = 0; i < 4; i++) begin
      if (scan_edges[i] != 0 || pll_edges[i] < 250) begin
        $display("ERROR functional %s: %0d pll and %0d scan_clk edges", out_name[i], pll_edges[i], scan_edges[i]);
        errors++;
      end
    end

    // Functional gating: a closed enable stops only the gated root.
    @(negedge mesh_clk) mesh_enable = 1'b0;
    @(negedge trace_clk) trace_enable = 1'b0;
    repeat (2) @(negedge trace_clk);
    clear_counts();
    repeat (20) @(posedge mesh_clk);
    #1.0;
    expect_counts("functional, gates closed", 0, 0, 0);
    expect_counts("functional, gates closed", 1, 20, 0);
    expect_counts("functional, gates closed", 2, 0, 0);
    @(negedge mesh_clk) mesh_enable = 1'b1;
    @(negedge trace_clk) trace_enable = 1'b1;

    // Test mode is entered with scan_en high, as under reset.
    @(negedge scan_clk);
    test_mode = 1'b1;
    scan_en = 1'b1;
    @(negedge scan_clk);
    clear_counts();

    // Captures of each domain at several pin delays inside the high phase of scan_clk, with
    // scan_clk running and stopped during the capture window.
    for (int round = 0; round < 6; round++) begin
      delay = 500.0 + 800.0 * round;
      if (delay > SCAN_EN_DELAY)
        delay = SCAN_EN_DELAY;
      shift_then_capture(12, 1'b0, delay, 1'b0);
      shift_then_capture(12, 1'b1, delay, 1'b0);
      shift_then_capture(12, 1'b0, delay, 1'b1);
      shift_then_capture(12, 1'b1, delay, 1'b1);
    end
    repeat (12) @(negedge scan_clk);
    for (int i = 0; i < 4; i++)
      expect_counts("final shift", i, 0, 12);

    // Back to functional mode with scan_clk stopped, so the retiming flops keep selecting
    // scan_clk. The raw test_mode pin alone must bring the PLL clocks back.
    @(negedge scan_clk);
    #(1000.0);
    scan_run = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    #(2000.0);
    clear_counts();
    #(40000.0);
    for (int i = 0; i < 4; i++) begin
      if (scan_edges[i] != 0 || pll_edges[i] < 25) begin
        $display("ERROR functional again %s: %0d pll and %0d scan_clk edges", out_name[i], pll_edges[i], scan_edges[i]);
        errors++;
      end
    end

    scan_run = 1'b1;
    clear_counts();
    #(40000.0);
    for (int i = 0; i < 4; i++) begin
      if (scan_edges[i] != 0 || pll_edges[i] < 25) begin
        $display("ERROR functional with scan_clk %s: %0d pll and %0d scan_clk edges", out_name[i], pll_edges[i], scan_edges[i]);
        errors++;
      end
    end

    if (errors == 0)
      $display("OCC PASS");
    else
      $display("OCC FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #(20000000.0);
    $display("ERROR watchdog");
    $display("OCC FAIL");
    $finish;
  end

endmodule
