// Simulation model of the fakeregfile_32x46 two-port macro, with the pins of its LEF and Liberty.
module fakeregfile_32x46 (
  input               wclk,
  input               wen_in,
  input      [4:0]    waddr_in,
  input      [45:0]   wdata_in,
  input      [45:0]   wmask_in,
  input               rclk,
  input               ren_in,
  input      [4:0]    raddr_in,
  output reg [45:0]   rdata_out
);

  reg [45:0] mem [0:31];

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // READ PORT
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
    else
      rdata_out <= {46{1'bx}};
  end

endmodule
