// Single-port 256-word by 64-bit RAM.
module cre_sram_1p_256x64 (
  input  logic         clk,
  input  logic         en,
  input  logic         write_en,
  input  logic [7:0]   addr,
  input  logic [63:0]  write_data,
  output logic [63:0]  read_data // old word on every access, unknown after an idle cycle
);

  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (en),
    .we_in   (write_en),
    .addr_in (addr),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
