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
  logic stage3_qn;

  // SYNCHRONIZER
  // The kit flop has only an inverted output, so each stage inverts. The first stage is set
  // (QN = 0), the second reset (QN = 1) and the third set (QN = 0), which gives an active-low
  // output with no inverter between the stages. The first two stages are the synchronizer: the
  // first feeds only the second, and the second's settled output may fan out.
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (1'b0),
    .RESETN (1'b1),
    .SETN   (rst_n_in),
    .QN     (stage1_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clk),
    .D      (stage1_qn),
    .RESETN (rst_n_in),
    .SETN   (1'b1),
    .QN     (stage2_qn)
  );

  // DOMAIN STAGE
  // A third stage drives the domain reset, so that the port copy below can take the same
  // settled input and release in the same cycle.
  DFFASRHQNx1_ASAP7_75t_R u_stage3 (
    .CLK    (clk),
    .D      (stage2_qn),
    .RESETN (1'b1),
    .SETN   (rst_n_in),
    .QN     (stage3_qn)
  );

  // TEST BYPASS
  assign rst_n_out = test_mode ? rst_n_in : stage3_qn;

  // PORT COPY
  // The port control outputs are gated by a copy of the domain stage. Both take the settled
  // second stage, so they release in the same cycle, and the copy's light load keeps the
  // gating off the domain's reset tree. Taking the copy from the first stage, as before, let a
  // metastable first stage release the ports one cycle apart from the domain (signoff's
  // crossings check on the pass-2 netlist).
  if (PORT_COPY) begin : g_port_copy
    logic port_stage3_qn;

    DFFASRHQNx1_ASAP7_75t_R u_port_stage3 (
      .CLK    (clk),
      .D      (stage2_qn),
      .RESETN (1'b1),
      .SETN   (rst_n_in),
      .QN     (port_stage3_qn)
    );

    assign port_rst_n_out = test_mode ? rst_n_in : port_stage3_qn;
  end else begin : g_no_port_copy
    assign port_rst_n_out = rst_n_out;
  end

endmodule
