// Two-input clock multiplexer.
module cre_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,                        // 1 selects clk1
  output logic clk_out
);

  logic select_n;

  assign select_n = ~select;

  // The kit has no multiplexer cell, so an AO22 with both select phases is used.
  // The select must change only while both clocks are low, or the output can glitch.
  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk0),
    .A2 (select_n),
    .B1 (clk1),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
