// Two-port 64-word by 64-bit RAM, one write port and one read port on separate clocks.
module cre_sram_2p_64x64 (
  input  logic         write_clk,
  input  logic         write_en,
  input  logic [5:0]   write_addr,
  input  logic [63:0]  write_data,
  input  logic         read_clk,
  input  logic         read_en,
  input  logic [5:0]   read_addr,
  output logic [63:0]  read_data // unknown after a cycle without a read
);

  fakeregfile_64x64 u_ram (
    .wclk      (write_clk),
    .wen_in    (write_en),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (read_en),
    .raddr_in  (read_addr),
    .rdata_out (read_data)
  );

endmodule
