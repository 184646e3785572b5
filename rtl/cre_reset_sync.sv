// Reset synchronizer with asynchronous assertion and synchronous release.
module cre_reset_sync #(
  parameter bit PORT_COPY = 1'b0
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out,
  output logic port_rst_n_out                  // for the port control outputs only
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

  // PORT COPY
  // The port control outputs are gated by a second copy of the last stage. It releases in
  // the same cycle as the domain reset, and its light load keeps the gating off the reset tree.
  if (PORT_COPY) begin : g_port_copy
    logic port_stage2_qn;

    DFFASRHQNx1_ASAP7_75t_R u_port_stage2 (
      .CLK    (clk),
      .D      (stage1_qn),
      .RESETN (1'b1),
      .SETN   (rst_n_in),
      .QN     (port_stage2_qn)
    );

    assign port_rst_n_out = test_mode ? rst_n_in : port_stage2_qn;
  end else begin : g_no_port_copy
    assign port_rst_n_out = rst_n_out;
  end

endmodule
