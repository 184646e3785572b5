module cre_shift_hold_tb;

  cre_test_mode_tb u_bench ();

  // PROBES
  logic scan_clk;
  logic scan_en;
  logic test_mode;
  logic mesh_clk;
  logic trace_clk;
  logic [4:0] roots;
  logic mesh_capture_d;
  logic trace_capture_d;

  assign scan_clk = u_bench.scan_clk;
  assign scan_en = u_bench.scan_en;
  assign test_mode = u_bench.test_mode;
  assign mesh_clk = u_bench.mesh_clk;
  assign trace_clk = u_bench.trace_clk;
  assign roots = {u_bench.dut.mesh_clk_gated, u_bench.dut.mesh_clk_free, u_bench.dut.trace_clk_gated,
                  u_bench.dut.trace_clk_free, u_bench.dut.apb_clk_root};
  assign mesh_capture_d = u_bench.dut.u_occ_mesh.u_capture_sync.d;
  assign trace_capture_d = u_bench.dut.u_occ_trace.u_capture_sync.d;

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 25) begin
      $display("SHIFT HOLD FAIL at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // SHIFT STATE
  // The controllers retime scan_en on the falling scan_clk edge. Shift counts from the first
  // falling edge that sees test_mode and scan_en high, and ends when either pin falls.
  // Entry into test mode is left out. The tester raises test_mode while scan_clk is high, so
  // the apb mux, which follows the raw pin, gives its root one early edge, and the rule that
  // test_mode changes only while every reset is asserted makes that edge harmless.
  logic shifting = 1'b0;
  logic test_mode_settled = 1'b0;
  logic scan_en_high = 1'b0;

  always @(negedge scan_clk) begin
    shifting = test_mode && scan_en;
    test_mode_settled = test_mode;
    scan_en_high = test_mode_settled && scan_en;
  end

  always @(test_mode or scan_en) begin
    if (!(test_mode && scan_en)) shifting = 1'b0;
    if (!test_mode) test_mode_settled = 1'b0;
    scan_en_high = test_mode_settled && scan_en;
  end

  // ROOTS FOLLOW SCAN_CLK
  // In shift each of the five domain roots must equal scan_clk, so both ends of every
  // crossing run on the same scan_clk edge. The check waits 1 ps for the zero-delay muxes.
  int root_checks = 0;

  always @(scan_clk or roots) begin
    #0.001;
    if (shifting) begin
      root_checks++;
      if (roots != {5{scan_clk}}) begin
        fail($sformatf("domain roots %b with scan_clk %b in shift", roots, scan_clk));
      end
    end
  end

  // NO PLL EDGE WHILE SCAN_EN IS HIGH
  // This covers the window between the scan_en rise and the retiming edge as well, in which
  // the muxes still select the gated PLL clocks.
  realtime scan_rise = -1.0;
  int edge_checks = 0;

  always @(posedge scan_clk) scan_rise = $realtime;

  for (genvar r = 0; r < 5; r++) begin : g_root
    always @(posedge roots[r]) begin
      if (scan_en_high) begin
        edge_checks++;
        if ($realtime - scan_rise > 0.0005) begin
          fail($sformatf("root %0d rose away from a scan_clk edge with scan_en high", r));
        end
      end
    end
  end

  // CONTROLLER SYNCHRONIZERS
  // The controllers' capture synchronizers are the only crossing first stages that stay out
  // of the scan chains. Their D input must hold low on every PLL edge once scan_en has been
  // retimed high.
  int sync_checks = 0;

  always @(posedge mesh_clk) begin
    if (shifting) begin
      sync_checks++;
      if (mesh_capture_d !== 1'b0) fail("mesh controller capture request high in shift");
    end
  end

  always @(posedge trace_clk) begin
    if (shifting) begin
      sync_checks++;
      if (trace_capture_d !== 1'b0) fail("trace controller capture request high in shift");
    end
  end

  // FIRST CAPTURE PULSE
  // The capture constraints check scan_en at the PLL domains' SE pins and test enables on the
  // sixth PLL edge after the tester's scan_clk rise. That rests on the first pulse at a root
  // coming at least 5 ns and three PLL periods after that rise: the falling scan_clk edge
  // retimes scan_en, and the synchronizer's second stage, the pulse register and the gate
  // follow the first stage. Each capture's first root rise is timed from the rise before
  // scan_en fell.
  real trace_period = 1.4286;
  realtime launch_rise = -1.0;
  logic mesh_waiting = 1'b0;
  logic trace_waiting = 1'b0;
  int pulse_checks = 0;

  always @(negedge scan_en) begin
    if (test_mode) launch_rise = scan_rise;
  end

  always @(posedge mesh_capture_d) mesh_waiting = 1'b1;
  always @(negedge mesh_capture_d) mesh_waiting = 1'b0;
  always @(posedge trace_capture_d) trace_waiting = 1'b1;
  always @(negedge trace_capture_d) trace_waiting = 1'b0;

  task automatic check_first_pulse(input string domain, input real period);
    realtime interval;
    interval = $realtime - launch_rise;
    pulse_checks++;
    $display("first %s capture pulse %0.3f ns after the scan_clk rise, %0.2f periods after 5 ns",
             domain, interval, (interval - 5.0) / period);
    if (interval < 5.0 + 3.0 * period - 0.001) begin
      fail($sformatf("first %s capture pulse %0.3f ns after the scan_clk rise, under 5 ns and three periods",
                     domain, interval));
    end
  endtask

  always @(posedge roots[4] or posedge roots[3]) begin
    if (mesh_waiting) begin
      mesh_waiting = 1'b0;
      check_first_pulse("mesh", u_bench.mesh_period);
    end
  end

  always @(posedge roots[2] or posedge roots[1]) begin
    if (trace_waiting) begin
      trace_waiting = 1'b0;
      check_first_pulse("trace", trace_period);
    end
  end

  // RESULT
  // The bench below ends the run. Each assertion must have been reached often enough to mean
  // something.
  final begin
    if (root_checks < 100 || edge_checks < 100 || sync_checks < 100 || pulse_checks < 2) begin
      fail($sformatf("too few checks: %0d root, %0d edge, %0d synchronizer, %0d pulse", root_checks,
                     edge_checks, sync_checks, pulse_checks));
    end
    $display("shift checks: %0d root, %0d edge, %0d synchronizer, %0d pulse", root_checks, edge_checks,
             sync_checks, pulse_checks);
    if (errors == 0 && u_bench.errors == 0) begin
      $display("SHIFT HOLD PASS");
    end else begin
      $display("SHIFT HOLD FAIL: %0d errors", errors + u_bench.errors);
    end
  end

endmodule
