// Link credits issued on one CHI receive channel.
module cre_chi_rx_credit (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       run,
  input  logic [3:0] limit,
  input  logic       flit_received,
  output logic       lcrdv,
  output logic       clear
);

  logic lcrdv_q;
  logic [3:0] outstanding_q;
  logic issue;

  assign issue = run && (outstanding_q < limit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lcrdv_q <= 1'b0;
      outstanding_q <= '0;
    end else begin
      lcrdv_q <= issue;
      outstanding_q <= outstanding_q + 4'(issue) - 4'(flit_received);
    end
  end

  assign lcrdv = lcrdv_q;
  assign clear = (outstanding_q == 4'd0) && !run;

endmodule
