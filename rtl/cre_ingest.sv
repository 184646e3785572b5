// Trace port register and 64-entry two-clock FIFO from the trace domain to the mesh domain.
module cre_ingest (
  // TRACE DOMAIN
  input  logic         trace_clk_gated,
  input  logic         trace_clk_free,
  input  logic         trace_rst_n,           // trace reset, synchronized in the trace domain
  input  logic         trace_mesh_rst_n,      // mesh reset, synchronized in the trace domain
  input  logic         trace_valid,
  input  logic [255:0] trace_data,
  output logic         trace_ready_q,         // before the reset forcing in the top
  output logic         write_busy,

  // MESH DOMAIN
  input  logic         mesh_clk_gated,
  input  logic         mesh_clk_free,
  input  logic         mesh_rst_n,            // mesh reset, synchronized in the mesh domain
  input  logic         mesh_trace_rst_n,      // trace reset, synchronized in the mesh domain
  input  logic         arm,
  output logic         fifo_valid,
  input  logic         fifo_ready,
  output logic [255:0] fifo_data,
  output logic         read_busy
);

  localparam int PTR_W = 7;

  function automatic logic [PTR_W-1:0] to_gray(input logic [PTR_W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PTR_W-1:0] from_gray(input logic [PTR_W-1:0] value);
    logic [PTR_W-1:0] result;
    result[PTR_W-1] = value[PTR_W-1];
    for (int i = PTR_W - 2; i >= 0; i--)
      result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  // CROSSINGS
  logic             write_arm;
  logic [PTR_W-1:0] write_side_read_gray;
  logic [PTR_W-1:0] write_gray_q;
  logic [PTR_W-1:0] read_side_write_gray;
  logic [PTR_W-1:0] read_gray_q;
  logic             write_active_q;
  logic             read_side_write_active;

  cre_sync u_arm_sync (
    .clk (trace_clk_free),
    .d   (arm),
    .q   (write_arm)
  );

  cre_sync #(.WIDTH(PTR_W)) u_read_ptr_sync (
    .clk (trace_clk_free),
    .d   (read_gray_q),
    .q   (write_side_read_gray)
  );

  cre_sync #(.WIDTH(PTR_W)) u_write_ptr_sync (
    .clk (mesh_clk_free),
    .d   (write_gray_q),
    .q   (read_side_write_gray)
  );

  cre_sync u_active_sync (
    .clk (mesh_clk_free),
    .d   (write_active_q),
    .q   (read_side_write_active)
  );

  // PORT REGISTER
  // A reset of either domain clears both pointer sets, so the FIFO comes back empty on both sides.
  logic             write_clear;
  logic             in_valid_q;
  logic [255:0]     in_data_q;
  logic [PTR_W-1:0] write_ptr_q;
  logic             write_en;
  logic [PTR_W-1:0] write_used;
  logic [PTR_W-1:0] write_committed;
  logic             ready_next;

  assign write_clear = ~(trace_rst_n & trace_mesh_rst_n);

  always_ff @(posedge trace_clk_gated) begin
    in_data_q <= trace_data;
    if (write_clear)
      in_valid_q <= 1'b0;
    else
      in_valid_q <= trace_valid & trace_ready_q;
  end

  // WRITE POINTER
  // trace_ready is registered, so a grant covers the word in the port register, the word that
  // the previous grant can still bring, and the one it admits. The active flag falls one cycle
  // after the last write, so the mesh side sees the final write pointer no later than the flag.
  assign write_en = in_valid_q & write_arm & ~write_clear;
  assign write_used = write_ptr_q - from_gray(write_side_read_gray);
  assign write_committed = write_used + {6'd0, in_valid_q} + {6'd0, trace_ready_q};
  assign ready_next = write_arm & ~write_clear & (write_committed < 7'd64);

  always_ff @(posedge trace_clk_gated) begin
    if (write_clear) begin
      write_ptr_q <= '0;
      write_gray_q <= '0;
      trace_ready_q <= 1'b0;
      write_active_q <= 1'b0;
    end
    else begin
      if (write_en) begin
        write_ptr_q <= write_ptr_q + 7'd1;
        write_gray_q <= to_gray(write_ptr_q + 7'd1);
      end
      trace_ready_q <= ready_next;
      write_active_q <= write_arm;
    end
  end

  assign write_busy = write_arm | write_active_q | in_valid_q;

  // STORAGE
  logic             read_en;
  logic [5:0]       read_addr;
  logic [255:0]     read_word;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    cre_sram_2p_64x64 u_sram (
      .write_clk  (trace_clk_gated),
      .write_en   (write_en),
      .write_addr (write_ptr_q[5:0]),
      .write_data (in_data_q[64*lane +: 64]),
      .read_clk   (mesh_clk_gated),
      .read_en    (read_en),
      .read_addr  (read_addr),
      .read_data  (read_word[64*lane +: 64])
    );
  end

  // READ POINTER
  // The macro output holds the word at head_q until it moves to the output register. While that
  // register is full the same address is read again, which keeps the word steady, and the word is
  // released to the writer only when it moves.
  // The Gray pointer follows head_q one cycle late. Taken from head_next_q, its lowest bit
  // equals head_next_q[1], and synthesis merged the two, which put logic on the crossing.
  logic             read_clear;
  logic [PTR_W-1:0] head_q;
  logic [PTR_W-1:0] head_next_q;
  logic [PTR_W-1:0] read_side_write_ptr;
  logic             macro_valid_q;
  logic             out_valid_q;
  logic [255:0]     out_data_q;
  logic             consume;
  logic             take;

  assign read_clear = ~(mesh_rst_n & mesh_trace_rst_n);
  assign read_side_write_ptr = from_gray(read_side_write_gray);

  // Words are dropped while disarmed, so the FIFO drains without the decoder.
  assign consume = out_valid_q & (fifo_ready | ~arm);
  assign take = macro_valid_q & (~out_valid_q | consume);
  assign read_en = ~read_clear & (take ? (head_next_q != read_side_write_ptr) : (head_q != read_side_write_ptr));
  assign read_addr = take ? head_next_q[5:0] : head_q[5:0];

  always_ff @(posedge mesh_clk_gated) begin
    if (read_clear) begin
      head_q <= '0;
      head_next_q <= 7'd1;
      read_gray_q <= '0;
      macro_valid_q <= 1'b0;
      out_valid_q <= 1'b0;
    end
    else begin
      if (take) begin
        head_q <= head_next_q;
        head_next_q <= head_next_q + 7'd1;
      end
      read_gray_q <= to_gray(head_q);
      macro_valid_q <= read_en;
      if (take)
        out_valid_q <= 1'b1;
      else if (consume)
        out_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge mesh_clk_gated) begin
    if (take)
      out_data_q <= read_word;
  end

  assign fifo_valid = out_valid_q & arm;
  assign fifo_data = out_data_q;
  assign read_busy = read_side_write_active | macro_valid_q | out_valid_q | (head_q != read_side_write_ptr);

endmodule
