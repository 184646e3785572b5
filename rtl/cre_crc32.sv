// CRC-32 contribution of one 256-bit data beat to its 64-byte line.
module cre_crc32 #(
  parameter int TAG_W = 6
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  input  logic             in_beat,
  input  logic [TAG_W-1:0] in_tag,
  input  logic [255:0]     in_data,

  output logic             out_valid,
  output logic             out_beat,
  output logic [TAG_W-1:0] out_tag,
  output logic [31:0]      out_crc
);

  // CONSTANT MATRICES
  localparam logic [31:0] POLY = 32'hEDB88320;  // 0x04C11DB7 reflected
  localparam int GROUPS = 8;
  localparam int GROUP_W = 256 / GROUPS;

  function automatic logic [31:0] shift_zero(input logic [31:0] state);
    return (state >> 1) ^ (state[0] ? POLY : 32'h0);
  endfunction

  // Data bits that reach CRC bit k when the beat is the last of the line.
  function automatic logic [255:0] data_row(input logic [4:0] k);
    logic [255:0] row;
    logic [31:0] column;
    row = '0;
    column = POLY;
    for (int j = 255; j >= 0; j--) begin
      row[j] = column[k];
      column = shift_zero(column);
    end
    return row;
  endfunction

  // Row k of the matrix that moves a contribution 256 bits earlier in the line.
  function automatic logic [31:0] skip_row(input logic [4:0] k);
    logic [31:0] row;
    logic [31:0] column;
    row = '0;
    for (int i = 0; i < 32; i++) begin
      column = 32'h1 << i;
      for (int n = 0; n < 256; n++) begin
        column = shift_zero(column);
      end
      row[i] = column[k];
    end
    return row;
  endfunction

  // STAGE 1 PARTIAL SUMS
  logic [GROUPS-1:0][31:0] partial_d;
  logic [GROUPS-1:0][31:0] partial_q;
  logic stage1_valid_q;
  logic stage1_beat_q;
  logic [TAG_W-1:0] stage1_tag_q;

  // Each row is a parameter of its own, because a parameter may not be a packed array.
  for (genvar k = 0; k < 32; k++) begin : g_data_bit
    localparam logic [255:0] DATA_ROW = data_row(5'(k));

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      assign partial_d[g][k] = ^(in_data[g*GROUP_W +: GROUP_W] & DATA_ROW[g*GROUP_W +: GROUP_W]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid_q <= 1'b0;
    end else begin
      stage1_valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      partial_q <= partial_d;
      stage1_beat_q <= in_beat;
      stage1_tag_q <= in_tag;
    end
  end

  // STAGE 2 BEAT SUM
  logic [31:0] sum_d;
  logic [31:0] sum_q;
  logic stage2_valid_q;
  logic stage2_beat_q;
  logic [TAG_W-1:0] stage2_tag_q;

  always_comb begin
    sum_d = '0;
    for (int g = 0; g < GROUPS; g++) begin
      sum_d = sum_d ^ partial_q[g];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid_q <= 1'b0;
    end else begin
      stage2_valid_q <= stage1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid_q) begin
      sum_q <= sum_d;
      stage2_beat_q <= stage1_beat_q;
      stage2_tag_q <= stage1_tag_q;
    end
  end

  // STAGE 3 POSITION
  logic [31:0] skipped;
  logic [31:0] crc_q;
  logic stage3_valid_q;
  logic stage3_beat_q;
  logic [TAG_W-1:0] stage3_tag_q;

  for (genvar k = 0; k < 32; k++) begin : g_skip_bit
    localparam logic [31:0] SKIP_ROW = skip_row(5'(k));

    assign skipped[k] = ^(sum_q & SKIP_ROW);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid_q <= 1'b0;
    end else begin
      stage3_valid_q <= stage2_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid_q) begin
      crc_q <= stage2_beat_q ? sum_q : skipped;
      stage3_beat_q <= stage2_beat_q;
      stage3_tag_q <= stage2_tag_q;
    end
  end

  assign out_valid = stage3_valid_q;
  assign out_beat = stage3_beat_q;
  assign out_tag = stage3_tag_q;
  assign out_crc = crc_q;

endmodule
