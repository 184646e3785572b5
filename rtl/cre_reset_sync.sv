// Reset synchronizer with asynchronous assertion and synchronous release.
module cre_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1_qn;
  logic stage2_qn;

  // STAGES
  // The kit flop has only an inverted output. The first stage is reset (QN = 1) and the
  // second is set (QN = 0), so the pair needs no inverter between the stages.
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n_in),
    .SETN   (1'b1),
    .QN     (stage1_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clk),
    .D      (stage1_qn),
    .RESETN (1'b1),
    .SETN   (rst_n_in),
    .QN     (stage2_qn)
  );

  // TEST BYPASS
  assign rst_n_out = test_mode ? rst_n_in : stage2_qn;

endmodule
