// Behavioural model of the kit's flop with asynchronous set and reset, for simulators without UDP support.
module DFFASRHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  input  logic CLK
);

  logic state;

  // RESETN low gives QN = 1 and SETN low gives QN = 0, as in the Liberty
  always_ff @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN)
      state <= 1'b0;
    else if (!RESETN)
      state <= 1'b1;
    else
      state <= ~D;
  end

  // The levels also act on the output directly, because a simulation can start with a pin
  // already low and so without the edge that the process above waits for.
  assign QN = !SETN ? 1'b0 : (!RESETN ? 1'b1 : state);

endmodule
