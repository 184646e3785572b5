// Directory shadow of the 512 line slots in two single-port banks.
module cre_shadow
  import cre_pkg::*;
#(
  parameter int IDX_W = 5
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,

  // ALLOCATION READ
  input  logic                  alc_valid,
  input  logic [SLOT_W-1:0]     alc_slot,
  output logic                  alc_go,
  output logic                  alc_bypass,
  output shadow_word_t          fill_word,

  // RETIRE WRITE
  input  logic                  ret_valid,
  input  logic [SLOT_W-1:0]     ret_slot,
  input  shadow_word_t          ret_word,
  input  logic [IDX_W-1:0]      ret_entry,

  // WRITE REGISTER
  output logic                  wr_valid,
  output logic [SLOT_W-1:0]     wr_slot,
  output shadow_word_t          wr_word,
  output logic                  wr_retire,
  output logic [IDX_W-1:0]      wr_entry,
  output logic                  su_busy,

  // SNOOP UPDATE
  input  logic                  snp_upd_valid,
  output logic                  snp_upd_ready,
  input  logic [SLOT_W-1:0]     snp_upd_slot,
  input  logic [STATE_W-1:0]    snp_upd_state,
  input  logic [7:0]            snp_upd_sharers,
  input  logic                  snp_upd_release,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SEQ_W-1:0]      snp_upd_seq,  // low bits kept
  /* verilator lint_on UNUSEDSIGNAL */

  // LINE SEARCH
  input  logic                  find_valid,
  output logic                  find_ready,
  input  logic [LINE_W-1:0]     find_line,
  output logic                  find_done,
  output logic                  find_hit,
  output logic [SLOT_W-1:0]     find_slot,
  output shadow_word_t          find_word,

  // DRAIN READ
  input  logic                  drn_rd_valid,
  output logic                  drn_rd_ready,
  input  logic [SLOT_W-1:0]     drn_rd_slot,
  output logic                  drn_rd_resp_valid,
  output shadow_word_t          drn_rd_word
);

  localparam int ROW_W = SLOT_W - 1;

  // CLEAR
  // Every slot is written to zero (state I, no sharers) after reset and when the engine is
  // armed, one row of both banks a cycle.
  logic init_q;
  logic [ROW_W-1:0] init_row_q;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      init_q <= 1'b1;
      init_row_q <= '0;
    end else if (init_q) begin
      init_row_q <= init_row_q + 1'b1;
      if (init_row_q == '1) begin
        init_q <= 1'b0;
      end
    end
  end

  // PIPELINE REGISTERS
  logic wr_valid_q;
  logic [SLOT_W-1:0] wr_slot_q;
  shadow_word_t wr_word_q;
  logic wr_retire_q;
  logic [IDX_W-1:0] wr_entry_q;

  logic su_valid_q;
  logic su2_valid_q;
  logic [SLOT_W-1:0] su_slot_q;
  logic [STATE_W-1:0] su_state_q;
  logic [7:0] su_sharers_q;
  logic su_release_q;
  logic [SHADOW_SEQ_W-1:0] su_seq_q;

  logic find_active_q;
  logic find_compare_q;
  logic [ROW_W-1:0] find_row_q;
  logic [LINE_W-1:0] find_line_q;

  // BANK ARBITRATION
  logic [1:0] write_bank;
  logic [1:0] su_bank;
  logic [1:0] alc_bank;
  logic [1:0] drain_bank;
  logic su_read;
  logic alc_read;
  logic find_read;
  logic drain_read;

  assign write_bank = {wr_valid_q && wr_slot_q[0], wr_valid_q && !wr_slot_q[0]};
  assign su_bank = {su_slot_q[0], !su_slot_q[0]};
  assign alc_bank = {alc_slot[0], !alc_slot[0]};
  assign drain_bank = {drn_rd_slot[0], !drn_rd_slot[0]};

  assign su_read = su_valid_q && !init_q && !(|(write_bank & su_bank));
  assign alc_bypass = wr_valid_q && (wr_slot_q == alc_slot);
  assign alc_go = alc_valid && !init_q && (alc_bypass || !(|((write_bank | (su_read ? su_bank : 2'b00)) & alc_bank)));
  assign alc_read = alc_go && !alc_bypass;

  logic [1:0] bank_taken;

  assign bank_taken = write_bank | (su_read ? su_bank : 2'b00) | (alc_read ? alc_bank : 2'b00);
  assign find_read = find_active_q && !init_q && (bank_taken == 2'b00);
  assign drain_read = drn_rd_valid && !init_q && !find_read && !(|(bank_taken & drain_bank));

  // BANKS
  logic [1:0] bank_en;
  logic [1:0] bank_write;
  logic [1:0][ROW_W-1:0] bank_addr;
  logic [1:0][63:0] bank_wdata;
  logic [1:0][63:0] bank_rdata;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    always_comb begin
      bank_en[b] = 1'b1;
      bank_write[b] = 1'b0;
      bank_addr[b] = find_row_q;
      bank_wdata[b] = wr_word_q;
      if (init_q) begin
        bank_write[b] = 1'b1;
        bank_addr[b] = init_row_q;
        bank_wdata[b] = '0;
      end else if (write_bank[b]) begin
        bank_write[b] = 1'b1;
        bank_addr[b] = wr_slot_q[SLOT_W-1:1];
      end else if (su_read && su_bank[b]) begin
        bank_addr[b] = su_slot_q[SLOT_W-1:1];
      end else if (alc_read && alc_bank[b]) begin
        bank_addr[b] = alc_slot[SLOT_W-1:1];
      end else if (find_read) begin
        bank_addr[b] = find_row_q;
      end else if (drain_read && drain_bank[b]) begin
        bank_addr[b] = drn_rd_slot[SLOT_W-1:1];
      end else begin
        bank_en[b] = 1'b0;
      end
    end

    cre_sram_1p_256x64 u_bank (
      .clk        (clk),
      .en         (bank_en[b]),
      .write_en   (bank_write[b]),
      .addr       (bank_addr[b]),
      .write_data (bank_wdata[b]),
      .read_data  (bank_rdata[b])
    );
  end

  // READ DATA ROUTING
  logic alc_bank_q;
  logic su2_bank_q;
  logic drain_resp_q;
  logic [SLOT_W-1:0] drain_slot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_resp_q <= 1'b0;
      find_compare_q <= 1'b0;
    end else begin
      drain_resp_q <= drain_read;
      find_compare_q <= find_read;
    end
  end

  always_ff @(posedge clk) begin
    alc_bank_q <= alc_slot[0];
    drain_slot_q <= drn_rd_slot;
  end

  assign fill_word = alc_bank_q ? bank_rdata[1] : bank_rdata[0];

  // A write that lands at the end of the response cycle is newer than the word read.
  shadow_word_t drain_read_word;

  assign drain_read_word = drain_slot_q[0] ? bank_rdata[1] : bank_rdata[0];
  assign drn_rd_ready = drain_read;
  assign drn_rd_resp_valid = drain_resp_q;
  assign drn_rd_word = (wr_valid_q && (wr_slot_q == drain_slot_q)) ? wr_word_q : drain_read_word;

  // SNOOP UPDATE
  assign snp_upd_ready = !su_valid_q && !su2_valid_q && !init_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      su_valid_q <= 1'b0;
      su2_valid_q <= 1'b0;
    end else begin
      su2_valid_q <= su_read;
      if (snp_upd_valid && snp_upd_ready) begin
        su_valid_q <= 1'b1;
      end else if (su_read) begin
        su_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (snp_upd_valid && snp_upd_ready) begin
      su_slot_q <= snp_upd_slot;
      su_state_q <= snp_upd_state;
      su_sharers_q <= snp_upd_sharers;
      su_release_q <= snp_upd_release;
      su_seq_q <= snp_upd_seq[SHADOW_SEQ_W-1:0];
    end
    su2_bank_q <= su_slot_q[0];
  end

  assign su_busy = su_valid_q || su2_valid_q;

  // WRITE REGISTER
  // No retire is picked while a snoop update is in flight, so the two never meet here. An
  // update that releases one holder clears its bit in the word as read now, because a retire
  // may have changed the word since the search that chose the holder. A holder that such a
  // retire has already removed leaves the state as the retire wrote it.
  shadow_word_t su_base;
  shadow_word_t su_word;
  logic [7:0] su_remaining;
  logic su_holds;

  assign su_base = su2_bank_q ? bank_rdata[1] : bank_rdata[0];
  assign su_remaining = su_base.sharers & ~su_sharers_q;
  assign su_holds = (su_base.sharers & su_sharers_q) != 8'b0;

  always_comb begin
    su_word = su_base;
    su_word.seq = su_seq_q;
    if (su_release_q) begin
      if (su_remaining == 8'b0) begin
        su_word.state = ST_I;
      end else if (su_holds) begin
        su_word.state = ST_SC;
      end
      su_word.sharers = su_remaining;
    end else begin
      su_word.state = su_state_q;
      su_word.sharers = su_sharers_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || init_q) begin
      wr_valid_q <= 1'b0;
    end else begin
      wr_valid_q <= su2_valid_q || ret_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (su2_valid_q) begin
      wr_slot_q <= su_slot_q;
      wr_word_q <= su_word;
      wr_retire_q <= 1'b0;
    end else begin
      wr_slot_q <= ret_slot;
      wr_word_q <= ret_word;
      wr_retire_q <= ret_valid;
    end
    wr_entry_q <= ret_entry;
  end

  assign wr_valid = wr_valid_q;
  assign wr_slot = wr_slot_q;
  assign wr_word = wr_word_q;
  assign wr_retire = wr_valid_q && wr_retire_q;
  assign wr_entry = wr_entry_q;

  // LINE SEARCH
  // Both banks are read one row a cycle when neither has other work. A slot in state I never
  // matches, because cleared slots all carry line 0.
  shadow_word_t [1:0] find_candidate;
  logic [1:0] find_match;
  logic find_last;

  assign find_candidate = bank_rdata;
  assign find_match[0] = find_active_q && find_compare_q && (find_candidate[0].line == find_line_q) && (find_candidate[0].state != ST_I);
  assign find_match[1] = find_active_q && find_compare_q && (find_candidate[1].line == find_line_q) && (find_candidate[1].state != ST_I);
  assign find_last = find_active_q && find_compare_q && (find_row_q == '0);
  assign find_ready = !find_active_q && !find_compare_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      find_active_q <= 1'b0;
      find_done <= 1'b0;
      find_hit <= 1'b0;
    end else begin
      find_done <= 1'b0;
      if (find_valid && find_ready) begin
        find_active_q <= 1'b1;
      end else if ((|find_match) || find_last) begin
        find_active_q <= 1'b0;
        find_done <= 1'b1;
        find_hit <= |find_match;
      end
    end
  end

  // The row counter moves on after every read, so it has wrapped to 0 when the last row's
  // compare is made.
  always_ff @(posedge clk) begin
    if (find_valid && find_ready) begin
      find_row_q <= '0;
      find_line_q <= find_line;
    end else if (find_read) begin
      find_row_q <= find_row_q + 1'b1;
    end
    if ((|find_match) || find_last) begin
      find_slot <= {find_row_q - 1'b1, find_match[1]};
      find_word <= find_match[1] ? find_candidate[1] : find_candidate[0];
    end
  end

endmodule
