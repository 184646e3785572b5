// Single-port 64-word by 256-bit RAM.
module cre_sram_1p_64x256 (
  input  logic         clk,
  input  logic         en,
  input  logic         write_en,
  input  logic [5:0]   addr,
  input  logic [255:0] write_data,
  output logic [255:0] read_data // old word on every access, unknown after an idle cycle
);

  fakeram7_64x256 u_ram (
    .clk     (clk),
    .ce_in   (en),
    .we_in   (write_en),
    .addr_in (addr),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
