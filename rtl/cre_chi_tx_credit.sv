// Link credit count of one CHI transmit channel.
module cre_chi_tx_credit (
  input  logic clk,
  input  logic rst_n,
  input  logic chi_lcrdv,
  input  logic take,
  output logic has_credit,
  output logic has_credit_next               // has_credit one cycle ahead, outside reset
);

  logic lcrdv_q;
  logic [3:0] count_q;
  logic [3:0] count_d;

  assign count_d = count_q + 4'(lcrdv_q) - 4'(take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lcrdv_q <= 1'b0;
      count_q <= '0;
    end else begin
      lcrdv_q <= chi_lcrdv;
      count_q <= count_d;
    end
  end

  assign has_credit = count_q != 4'd0;
  assign has_credit_next = count_d != 4'd0;

endmodule
