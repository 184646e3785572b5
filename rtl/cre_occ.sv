// On-chip clock controller for one functional clock domain.
module cre_occ #(
  parameter bit CAPTURE_SEL = 1'b0            // test_capture_sel value that gives this domain its pulses
) (
  input  logic pll_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic test_capture_sel,
  input  logic func_enable,
  output logic clk_gated,
  output logic clk_free
);

  // MODE RETIMING
  // Both flops change on the falling edge of scan_clk, so the muxes below switch only while
  // scan_clk is low. The raw test_mode pin is ANDed in because scan_clk need not toggle in
  // functional mode, and test_mode = 0 must select pll_clk without a scan_clk edge.
  logic shift_q;
  logic capture_q;

  always_ff @(negedge scan_clk) begin
    shift_q <= test_mode & scan_en;
    capture_q <= test_mode & ~scan_en;
  end

  logic shift_select;

  assign shift_select = test_mode & shift_q;

  // CAPTURE PULSES
  logic capture_sync;
  logic capture_seen_q;
  logic [1:0] pulse_q;
  logic pulse_start;

  cre_sync u_capture_sync (
    .clk (pll_clk),
    .d   (capture_q),
    .q   (capture_sync)
  );

  assign pulse_start = test_mode & capture_sync & ~capture_seen_q & (test_capture_sel == CAPTURE_SEL);

  always_ff @(posedge pll_clk) begin
    capture_seen_q <= capture_sync;
    if (pulse_start)
      pulse_q <= 2'b11;
    else
      pulse_q <= {1'b0, pulse_q[1]};
  end

  // GATE ENABLES
  // In test mode both gates pass only the two capture pulses. In shift the gates stay closed
  // and the muxes take scan_clk, so an open gate can never meet the mux at the mode change.
  logic gated_enable;
  logic free_enable;

  assign gated_enable = test_mode ? pulse_q[0] : func_enable;
  assign free_enable = test_mode ? pulse_q[0] : 1'b1;

  // ROOTS
  logic pll_gated;
  logic pll_free;

  cre_clock_gate u_gate_gated (
    .clk         (pll_clk),
    .enable      (gated_enable),
    .test_enable (1'b0),
    .gated_clk   (pll_gated)
  );

  cre_clock_mux u_mux_gated (
    .clk0    (pll_gated),
    .clk1    (scan_clk),
    .select  (shift_select),
    .clk_out (clk_gated)
  );

  cre_clock_gate u_gate_free (
    .clk         (pll_clk),
    .enable      (free_enable),
    .test_enable (1'b0),
    .gated_clk   (pll_free)
  );

  cre_clock_mux u_mux_free (
    .clk0    (pll_free),
    .clk1    (scan_clk),
    .select  (shift_select),
    .clk_out (clk_free)
  );

endmodule
