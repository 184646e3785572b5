// Age matrix and one-level oldest-ready select of the scoreboard.
module cre_age_matrix #(
  parameter int ENTRIES = 32
) (
  input  logic               clk,
  input  logic               alloc,
  input  logic [ENTRIES-1:0] alloc_onehot,
  input  logic [ENTRIES-1:0] alloc_older,   // entries that stay older than the new one
  input  logic [ENTRIES-1:0] ready,
  input  logic               enable,
  output logic [ENTRIES-1:0] grant
);

  // ORDER BITS
  // Only the pairs i < j are stored. The bit says that i is older than j, and its inverse
  // gives the other direction. Pairs with an invalid entry hold stale values, which the
  // select never sees because an invalid entry is never ready.
  logic [ENTRIES-1:0][ENTRIES-1:0] older;   // older[i][j]: entry i is older than entry j

  for (genvar i = 0; i < ENTRIES; i++) begin : g_row
    assign older[i][i] = 1'b0;
    for (genvar j = i + 1; j < ENTRIES; j++) begin : g_col
      logic order_q;

      always_ff @(posedge clk) begin
        if (alloc && alloc_onehot[j]) begin
          order_q <= alloc_older[i];
        end else if (alloc && alloc_onehot[i]) begin
          order_q <= !alloc_older[j];
        end
      end

      assign older[i][j] = order_q;
      assign older[j][i] = !order_q;
    end
  end

  // OLDEST-READY SELECT
  for (genvar j = 0; j < ENTRIES; j++) begin : g_select
    logic [ENTRIES-1:0] column;

    for (genvar i = 0; i < ENTRIES; i++) begin : g_column
      assign column[i] = older[i][j];
    end

    assign grant[j] = enable && ready[j] && !(|(ready & column));
  end

endmodule
