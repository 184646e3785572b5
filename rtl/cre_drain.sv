// Disarm sequencer that gives up every line the shadow shows held.
module cre_drain
  import cre_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // CONTROL
  input  logic                  arm,
  input  logic                  sb_empty,
  input  logic                  alloc_idle,
  output logic                  run_enable,
  output logic                  drain_busy,
  output logic                  drain_done,
  output logic                  wdb_flush,
  output logic                  wdb_reclaim,
  output logic                  ev_divergence,

  // SHADOW READ PORT
  output logic                  rd_valid,
  input  logic                  rd_ready,
  output logic [SLOT_W-1:0]     rd_slot,
  input  logic                  rd_resp_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  shadow_word_t          rd_word,      // sequence bits not needed
  /* verilator lint_on UNUSEDSIGNAL */

  // DIRTY LINE LOOKUP
  output logic [SLOT_W-1:0]     lk_slot,
  input  logic                  lk_hit,
  input  logic [WDB_LINE_W-1:0] lk_line,
  input  logic [REQR_W-1:0]     lk_owner,

  // BUFFER LINE FOR ZERO DATA
  input  logic                  wdb_free_valid,
  input  logic [WDB_LINE_W-1:0] wdb_free_line,
  output logic                  wdb_take,
  output logic                  dwr_valid,
  input  logic                  dwr_ready,
  output logic [WDB_LINE_W-1:0] dwr_line,
  output logic                  dwr_beat,

  // INJECTED REQUESTS
  output logic                  inj_valid,
  input  logic                  inj_ready,
  output req_rec_t              inj_rec,
  output logic [WDB_LINE_W-1:0] inj_line,
  output logic                  inj_keep
);

  typedef enum logic [3:0] {
    DONE,
    ARMED,
    WAIT_EMPTY,
    READ,
    WAIT_WORD,
    SELECT,
    ZERO0,
    ZERO1,
    INJECT,
    WAIT_HOLDER,
    WAIT_RETIRE
  } drain_state_t;

  drain_state_t state_q;
  logic [SLOT_W-1:0] slot_q;
  logic [LINE_W-1:0] word_line_q;
  logic [STATE_W-1:0] word_state_q;
  logic [NODE_W-1:0] word_home_q;
  logic word_ns_q;
  logic [7:0] pending_q;                      // holders not yet given up
  logic [REQR_W-1:0] owner_q;
  logic buffered_q;                           // the owner's data is in a DIRTY buffer line
  logic [WDB_LINE_W-1:0] dirty_line_q;
  req_rec_t rec_q;
  logic [WDB_LINE_W-1:0] line_q;
  logic keep_q;
  logic flush_q;
  logic reclaim_q;
  logic divergence_q;

  // OWNER OF A DIRTY LINE
  logic word_dirty;
  logic [REQR_W-1:0] lowest_sharer;
  logic owner_found;
  logic [7:0] word_sharers;

  assign word_sharers = rd_word.sharers;
  assign word_dirty = (rd_word.state == ST_UD) || (rd_word.state == ST_SD);
  assign owner_found = lk_hit && word_sharers[lk_owner];

  always_comb begin
    lowest_sharer = '0;
    for (int r = 7; r >= 0; r--) begin
      if (word_sharers[r]) begin
        lowest_sharer = REQR_W'(r);
      end
    end
  end

  // HOLDER SELECT
  // Every other holder sends Evict first, and the owner of a dirty line writes it back last.
  logic dirty;
  logic [7:0] owner_bit;
  logic [7:0] evict_set;
  logic [REQR_W-1:0] holder;
  logic [7:0] holder_bit;
  logic last_holder;
  logic write_back;
  req_rec_t rec_d;

  assign dirty = (word_state_q == ST_UD) || (word_state_q == ST_SD);
  assign owner_bit = 8'b1 << owner_q;
  assign evict_set = dirty ? (pending_q & ~owner_bit) : pending_q;
  assign write_back = dirty && (evict_set == 8'b0);

  always_comb begin
    holder = owner_q;
    for (int r = 0; r < 8; r++) begin
      if (evict_set[r]) begin
        holder = REQR_W'(r);
      end
    end
  end

  assign holder_bit = 8'b1 << holder;
  assign last_holder = (pending_q & ~holder_bit) == 8'b0;

  always_comb begin
    rec_d = '0;
    rec_d.kind = REC_REQ;
    rec_d.requester = holder;
    rec_d.slot = slot_q;
    rec_d.line = word_line_q;
    rec_d.tgt_id = word_home_q;
    rec_d.size = 3'b110;
    rec_d.snp_attr = 1'b1;
    rec_d.ns = word_ns_q;
    rec_d.pre_state = word_state_q;
    rec_d.post_state = last_holder ? ST_I : word_state_q;
    if (write_back) begin
      rec_d.opcode = REQ_WRITEBACKFULL;
      rec_d.mem_attr = 4'b1101;
      rec_d.has_data = 1'b1;
    end else begin
      rec_d.opcode = REQ_EVICT;
      rec_d.mem_attr = 4'b0101;
    end
  end

  // SEQUENCER
  logic select_go;
  logic zero_data;

  assign select_go = (state_q == SELECT) && (pending_q != 8'b0);
  assign zero_data = write_back && !buffered_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= DONE;
      slot_q <= '0;
      pending_q <= '0;
      flush_q <= 1'b0;
      reclaim_q <= 1'b0;
      divergence_q <= 1'b0;
    end else begin
      flush_q <= 1'b0;
      reclaim_q <= 1'b0;
      divergence_q <= 1'b0;
      case (state_q)
        DONE: begin
          if (arm) begin
            state_q <= ARMED;
          end
        end
        ARMED: begin
          if (!arm) begin
            state_q <= WAIT_EMPTY;
          end
        end
        // Lines of dropped writes are given back before the walk, because a zero-data
        // write-back could otherwise wait for a line that only the end of the drain frees.
        WAIT_EMPTY: begin
          if (sb_empty && alloc_idle) begin
            slot_q <= '0;
            reclaim_q <= 1'b1;
            state_q <= READ;
          end
        end
        READ: begin
          if (rd_ready) begin
            state_q <= WAIT_WORD;
          end
        end
        WAIT_WORD: begin
          if (rd_resp_valid) begin
            pending_q <= (rd_word.state == ST_I) ? 8'b0 : rd_word.sharers;
            state_q <= SELECT;
          end
        end
        SELECT: begin
          if (pending_q == 8'b0) begin
            slot_q <= slot_q + 1'b1;
            if (slot_q == SLOT_W'(511)) begin
              state_q <= WAIT_RETIRE;
            end else begin
              state_q <= READ;
            end
          end else if (!zero_data) begin
            state_q <= INJECT;
          end else if (wdb_free_valid) begin
            divergence_q <= 1'b1;
            state_q <= ZERO0;
          end
        end
        ZERO0: begin
          if (dwr_ready) begin
            state_q <= ZERO1;
          end
        end
        ZERO1: begin
          if (dwr_ready) begin
            state_q <= INJECT;
          end
        end
        // One holder of a line at a time, highest-numbered first: the slot is read again
        // once the request has retired, so a snoop answered from the shadow in the meantime
        // is seen, and the lowest-numbered holder is never one whose request the home may
        // already have completed.
        INJECT: begin
          if (inj_ready) begin
            pending_q <= pending_q & ~holder_bit;
            state_q <= WAIT_HOLDER;
          end
        end
        WAIT_HOLDER: begin
          if (sb_empty && alloc_idle) begin
            state_q <= READ;
          end
        end
        WAIT_RETIRE: begin
          if (sb_empty && alloc_idle) begin
            flush_q <= 1'b1;
            state_q <= DONE;
          end
        end
        default: begin
          state_q <= DONE;
        end
      endcase
    end
  end

  // WORD AND REQUEST REGISTERS
  // The lookup answers for slot_q, which has been stable since the read was issued.
  always_ff @(posedge clk) begin
    if (state_q == WAIT_WORD && rd_resp_valid) begin
      word_line_q <= rd_word.line;
      word_state_q <= rd_word.state;
      word_home_q <= rd_word.home;
      word_ns_q <= rd_word.ns;
      owner_q <= owner_found ? lk_owner : lowest_sharer;
      buffered_q <= owner_found || !word_dirty;
      dirty_line_q <= lk_line;
    end
  end

  always_ff @(posedge clk) begin
    if (select_go && (!zero_data || wdb_free_valid)) begin
      rec_q <= rec_d;
      line_q <= zero_data ? wdb_free_line : dirty_line_q;
      keep_q <= write_back && !zero_data;
    end
  end

  // OUTPUTS
  assign run_enable = state_q == ARMED;
  assign drain_busy = (state_q != ARMED) && (state_q != DONE);
  assign drain_done = state_q == DONE;
  assign wdb_flush = flush_q;
  assign wdb_reclaim = reclaim_q;
  assign ev_divergence = divergence_q;

  assign rd_valid = state_q == READ;
  assign rd_slot = slot_q;
  assign lk_slot = slot_q;
  assign wdb_take = select_go && zero_data && wdb_free_valid;
  assign dwr_valid = (state_q == ZERO0) || (state_q == ZERO1);
  assign dwr_line = line_q;
  assign dwr_beat = state_q == ZERO1;

  assign inj_valid = state_q == INJECT;
  assign inj_rec = rec_q;
  assign inj_line = line_q;
  assign inj_keep = keep_q;

endmodule
