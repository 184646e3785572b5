// Snoop answers in logged order and CRC check of returned read data.
module cre_reconstructor
  import cre_pkg::*;
#(
  parameter int SB_ENTRIES = 32
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // CONTROL
  input  logic                   arm,
  input  logic [NODE_W-1:0]      node_base,
  input  logic [15:0]            snp_wait,
  output logic                   busy,
  output logic                   ev_divergence,
  output logic                   ev_crc_error,
  output logic [SEQ_W-1:0]       ev_seq,
  output logic                   head_valid,
  output logic [SLOT_W-1:0]      head_slot,

  // SNOOP-RESPONSE RECORDS
  input  logic                   snprec_valid,
  output logic                   snprec_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  snp_rec_t               snprec,         // kind and padding are not kept
  /* verilator lint_on UNUSEDSIGNAL */

  // SNOOPS
  input  logic                   snp_valid,
  output logic                   snp_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  snp_flit_t              snp_flit,       // forwarding and MPAM fields are not used
  /* verilator lint_on UNUSEDSIGNAL */

  // ANSWERS
  output logic                   rc_rsp_valid,
  input  logic                   rc_rsp_ready,
  output rsp_flit_t              rc_rsp_flit,
  output logic                   rc_dat_valid,
  input  logic                   rc_dat_ready,
  output logic [WDB_LINE_W-1:0]  rc_dat_line,
  input  logic                   rc_dat_held,
  output logic                   rc_dat_free,
  output logic                   rc_dat_drop,
  output dat_flit_t              rc_dat_hdr,

  // DIRTY LINE LOOKUP
  output logic [SLOT_W-1:0]      lk_slot,
  input  logic                   lk_hit,
  input  logic [WDB_LINE_W-1:0]  lk_line,
  input  logic [REQR_W-1:0]      lk_owner,

  // SHADOW
  output logic                   snp_upd_valid,
  input  logic                   snp_upd_ready,
  output logic [SLOT_W-1:0]      snp_upd_slot,
  output logic [STATE_W-1:0]     snp_upd_state,
  output logic [7:0]             snp_upd_sharers,
  output logic                   snp_upd_release,
  output logic [SEQ_W-1:0]       snp_upd_seq,
  output logic                   find_valid,
  input  logic                   find_ready,
  output logic [LINE_W-1:0]      find_line,
  input  logic                   find_done,
  input  logic                   find_hit,
  input  logic [SLOT_W-1:0]      find_slot,
  /* verilator lint_off UNUSEDSIGNAL */
  input  shadow_word_t           find_word,      // state and sharers only
  /* verilator lint_on UNUSEDSIGNAL */

  // READ DATA CHECK
  input  logic                   rxdat_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  dat_flit_t              rxdat_flit,
  input  logic [TXN_W-1:0]       crc_set_txnid,  // TxnID is the entry index
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   crc_set_valid,
  input  logic [31:0]            crc_set_value,
  input  logic [SEQ_W-1:0]       crc_set_seq
);

  localparam int RECORDS = SB_ENTRIES;
  localparam int PTR_W = $clog2(RECORDS);
  localparam int HOLD = 8;
  localparam int HOLD_W = 3;
  localparam int IDX_W = (SB_ENTRIES > 1) ? $clog2(SB_ENTRIES) : 1;
  localparam logic [31:0] ZERO_LINE_CRC = 32'h758D6336;  // CRC-32 of 64 zero bytes

  typedef struct packed {
    logic [SEQ_W-1:0] seq;
    logic [REQR_W-1:0] requester;
    logic [SLOT_W-1:0] slot;
    logic [LINE_W-1:0] line;
    logic [4:0] snp_opcode;
    logic with_data;
    logic [2:0] resp;
    logic [STATE_W-1:0] post_state;
    logic [7:0] post_sharers;
  } record_t;

  function automatic logic [HOLD_W-1:0] lowest(input logic [HOLD-1:0] bits);
    logic [HOLD_W-1:0] index;
    index = '0;
    for (int i = HOLD - 1; i >= 0; i--) begin
      if (bits[i]) begin
        index = HOLD_W'(i);
      end
    end
    return index;
  endfunction

  // First set bit after the last place searched, wrapping, so every held snoop is searched
  // within HOLD searches however fast new snoops refill the low places.
  function automatic logic [HOLD_W-1:0] after(input logic [HOLD-1:0] bits, input logic [HOLD_W-1:0] last);
    logic [HOLD_W-1:0] index;
    index = last;
    for (int step = HOLD; step >= 1; step--) begin
      if (bits[HOLD_W'(int'(last) + step)]) begin
        index = HOLD_W'(int'(last) + step);
      end
    end
    return index;
  endfunction

  // Borrow chain as a parallel prefix, so a wait timer costs four OR levels and an XOR.
  function automatic logic [15:0] decrement(input logic [15:0] value);
    logic [15:0] prefix;
    prefix = value;
    for (int step = 1; step < 16; step = step * 2) begin
      prefix = prefix | (prefix << step);
    end
    return value ^ ~(prefix << 1);
  endfunction

  typedef enum logic [2:0] {
    IDLE,
    FIND,
    FIND_WAIT,
    LOOKUP,
    UPDATE,
    SEND,
    RELEASE,
    SETTLE
  } answer_state_t;

  answer_state_t state_q;
  logic answer_done;
  logic answer_release;
  logic record_answer_q;

  // RECORD QUEUE
  // The head record sits in its own register, so the snoop compare works from flip-flops.
  record_t incoming;
  record_t store_q [RECORDS];
  record_t head_q;
  logic head_valid_q;
  logic [PTR_W-1:0] read_ptr_q;
  logic [PTR_W-1:0] write_ptr_q;
  logic [PTR_W:0] store_count_q;
  logic record_push;
  logic head_pop;
  logic head_load;
  logic head_bypass;
  logic store_push;

  always_comb begin
    incoming.seq = snprec.seq;
    incoming.requester = snprec.requester;
    incoming.slot = snprec.slot;
    incoming.line = snprec.line;
    incoming.snp_opcode = snprec.snp_opcode;
    incoming.with_data = snprec.with_data;
    incoming.resp = snprec.resp;
    incoming.post_state = snprec.post_state;
    incoming.post_sharers = snprec.post_sharers;
  end

  // Records that arrive while disarmed are dropped.
  assign snprec_ready = !arm || (store_count_q != (PTR_W+1)'(RECORDS));
  assign record_push = snprec_valid && snprec_ready && arm;
  assign head_pop = answer_release && record_answer_q && head_valid_q;
  assign head_load = !head_valid_q || head_pop;
  assign head_bypass = head_load && (store_count_q == '0) && record_push;
  assign store_push = record_push && !head_bypass;

  always_ff @(posedge clk) begin
    if (!rst_n || !arm) begin
      head_valid_q <= 1'b0;
      read_ptr_q <= '0;
      write_ptr_q <= '0;
      store_count_q <= '0;
    end else begin
      if (head_load) begin
        head_valid_q <= (store_count_q != '0) || record_push;
      end
      if (head_load && (store_count_q != '0)) begin
        read_ptr_q <= (read_ptr_q == PTR_W'(RECORDS - 1)) ? '0 : read_ptr_q + 1'b1;
      end
      if (store_push) begin
        write_ptr_q <= (write_ptr_q == PTR_W'(RECORDS - 1)) ? '0 : write_ptr_q + 1'b1;
      end
      store_count_q <= store_count_q + (PTR_W+1)'(store_push) - (PTR_W+1)'(head_load && (store_count_q != '0));
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_q <= (store_count_q != '0) ? store_q[read_ptr_q] : incoming;
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < RECORDS; r++) begin
      if (store_push && write_ptr_q == PTR_W'(r)) begin
        store_q[r] <= incoming;
      end
    end
  end

  // HELD SNOOPS
  logic [HOLD-1:0] held_valid_q;
  logic [LINE_W-1:0] held_line_q [HOLD];
  logic [4:0] held_opcode_q [HOLD];
  logic [TXN_W-1:0] held_txn_q [HOLD];
  logic [NODE_W-1:0] held_src_q [HOLD];
  logic [1:0] held_ccid_q [HOLD];
  logic [3:0] held_qos_q [HOLD];
  logic [15:0] held_wait_q [HOLD];
  logic [HOLD-1:0] match_q;
  logic [HOLD-1:0] expired_q;
  logic [HOLD_W-1:0] insert_index;
  logic snp_take;
  logic [HOLD_W-1:0] sel_q;

  assign snp_ready = !(&held_valid_q);
  assign snp_take = snp_valid && snp_ready;
  assign insert_index = lowest(~held_valid_q);

  always_ff @(posedge clk) begin
    for (int h = 0; h < HOLD; h++) begin
      if (!rst_n) begin
        held_valid_q[h] <= 1'b0;
      end else if (snp_take && insert_index == HOLD_W'(h)) begin
        held_valid_q[h] <= 1'b1;
      end else if (answer_release && sel_q == HOLD_W'(h)) begin
        held_valid_q[h] <= 1'b0;
      end
    end
  end

  // The snoop address field starts at bit 3, so the line is its bits [44:3] and the
  // critical chunk is its bits [2:1].
  always_ff @(posedge clk) begin
    for (int h = 0; h < HOLD; h++) begin
      if (snp_take && insert_index == HOLD_W'(h)) begin
        held_line_q[h] <= snp_flit.addr[ADDR_W-4:3];
        held_opcode_q[h] <= snp_flit.opcode;
        held_txn_q[h] <= snp_flit.txn_id;
        held_src_q[h] <= snp_flit.src_id;
        held_ccid_q[h] <= snp_flit.addr[2:1];
        held_qos_q[h] <= snp_flit.qos;
      end
    end
  end

  // WAIT TIMERS
  always_ff @(posedge clk) begin
    for (int h = 0; h < HOLD; h++) begin
      if (snp_take && insert_index == HOLD_W'(h)) begin
        held_wait_q[h] <= snp_wait;
      end else if (arm && held_valid_q[h] && held_wait_q[h] != 16'd0) begin
        held_wait_q[h] <= decrement(held_wait_q[h]);
      end
    end
  end

  // HEAD MATCH
  always_ff @(posedge clk) begin
    for (int h = 0; h < HOLD; h++) begin
      if (!rst_n) begin
        match_q[h] <= 1'b0;
        expired_q[h] <= 1'b0;
      end else begin
        match_q[h] <= held_valid_q[h]
                   && head_valid_q
                   && (held_line_q[h] == head_q.line)
                   && (held_opcode_q[h] == head_q.snp_opcode);
        expired_q[h] <= held_valid_q[h] && (held_wait_q[h] == 16'd0);
      end
    end
  end

  // ANSWER SEQUENCER
  logic start_record;
  logic start_shadow;
  logic start_expired;
  logic [1:0] lookup_wait_q;
  logic want_data_q;
  logic update_q;
  logic [REQR_W-1:0] requester_q;
  logic [2:0] resp_q;
  logic [SLOT_W-1:0] lookup_slot_q;
  logic [WDB_LINE_W-1:0] answer_line_q;
  logic [SLOT_W-1:0] update_slot_q;
  logic [STATE_W-1:0] update_state_q;
  logic [7:0] update_sharers_q;
  logic [SEQ_W-1:0] update_seq_q;
  logic divergence_q;
  logic [SEQ_W-1:0] divergence_seq_q;
  logic shadow_dirty;
  logic make_invalid;
  logic [REQR_W-1:0] shadow_holder;
  logic owner_found;
  logic missing_data;
  logic line_lost;

  assign start_record = (state_q == IDLE) && arm && (match_q != '0);
  assign start_shadow = (state_q == IDLE) && !arm && (held_valid_q != '0);
  assign start_expired = (state_q == IDLE) && arm && (match_q == '0) && (expired_q != '0);

  assign shadow_dirty = find_hit && ((find_word.state == ST_SD) || (find_word.state == ST_UD));
  assign make_invalid = held_opcode_q[sel_q] == SNP_MAKEINVALID;
  // A buffer line is the slot's dirty data only while its recorded owner still holds the line:
  // for an answer from a record, the owner is the record's requester; for a shadow answer, it
  // is a holder in the searched word. An owner that gives the line up without its data frees
  // its buffer line (rc_dat_drop), so a line left behind never counts again, also once that
  // owner holds the line again.
  logic [7:0] find_sharers;

  assign find_sharers = find_word.sharers;
  assign owner_found = lk_hit && (record_answer_q ? (lk_owner == requester_q) : update_sharers_q[lk_owner]);
  assign missing_data = (state_q == LOOKUP) && (lookup_wait_q == 2'd0) && want_data_q && !owner_found;

  // A write-back of the slot that reads the buffer first takes the line, so the answer then
  // goes without data.
  assign line_lost = ((state_q == UPDATE) || (state_q == SEND)) && want_data_q && !rc_dat_held;

  always_comb begin
    shadow_holder = '0;
    for (int r = 7; r >= 0; r--) begin
      if (find_sharers[r]) begin
        shadow_holder = REQR_W'(r);
      end
    end
  end

  // A shadow answer gives the line up for the answering holder alone, so an identical snoop
  // for another holder still finds it. The others keep the line clean, because dirty data
  // leaves with the first answer.
  logic [REQR_W-1:0] shadow_answerer;

  assign shadow_answerer = (want_data_q && owner_found) ? lk_owner : requester_q;

  assign answer_done = (rc_dat_valid && rc_dat_ready) || (rc_rsp_valid && rc_rsp_ready);

  // The snoop slot and the head record are released a cycle after the answer is taken, which
  // keeps the port's ready out of the queue pointers. SETTLE then lets the head compare see
  // the next record before IDLE uses it.
  assign answer_release = state_q == RELEASE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
    end else begin
      case (state_q)
        IDLE: begin
          if (start_record) begin
            state_q <= LOOKUP;
          end else if (start_shadow || start_expired) begin
            state_q <= FIND;
          end
        end
        FIND: begin
          if (find_ready) begin
            state_q <= FIND_WAIT;
          end
        end
        FIND_WAIT: begin
          if (find_done) begin
            state_q <= LOOKUP;
          end
        end
        LOOKUP: begin
          if (lookup_wait_q == 2'd0) begin
            if (update_q) begin
              state_q <= UPDATE;
            end else begin
              state_q <= SEND;
            end
          end
        end
        UPDATE: begin
          if (snp_upd_ready) begin
            state_q <= SEND;
          end
        end
        SEND: begin
          if (answer_done) begin
            state_q <= RELEASE;
          end
        end
        RELEASE: begin
          state_q <= SETTLE;
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // ANSWER REGISTERS
  always_ff @(posedge clk) begin
    if (state_q == LOOKUP && lookup_wait_q != 2'd0) begin
      lookup_wait_q <= lookup_wait_q - 2'd1;
    end

    if (start_record) begin
      sel_q <= lowest(match_q);
      record_answer_q <= 1'b1;
      requester_q <= head_q.requester;
      resp_q <= head_q.resp;
      want_data_q <= head_q.with_data;
      update_q <= 1'b1;
      lookup_slot_q <= head_q.slot;
      lookup_wait_q <= 2'd2;
      update_slot_q <= head_q.slot;
      update_state_q <= head_q.post_state;
      update_sharers_q <= head_q.post_sharers;
      update_seq_q <= head_q.seq;
    end else if (start_shadow || start_expired) begin
      sel_q <= start_shadow ? after(held_valid_q, sel_q) : after(expired_q, sel_q);
      record_answer_q <= 1'b0;
    end

    // A line held dirty is given up with its data, any other line is given up clean.
    // SnpMakeInvalid is always answered I without data, because its home discards the line;
    // the answering holder's buffer line is then freed like that of any answer I without data.
    if (state_q == FIND_WAIT && find_done) begin
      requester_q <= find_hit ? shadow_holder : '0;
      resp_q <= (shadow_dirty && !make_invalid) ? RESP_I_PD : RESP_I;
      want_data_q <= shadow_dirty && !make_invalid;
      update_q <= find_hit;
      lookup_slot_q <= find_slot;
      lookup_wait_q <= 2'd2;
      update_slot_q <= find_slot;
      update_sharers_q <= find_sharers;
      update_seq_q <= head_valid_q ? head_q.seq : '0;
    end

    // A dirty line missing from the buffer is answered I without data.
    if (missing_data || line_lost) begin
      want_data_q <= 1'b0;
      resp_q <= RESP_I;
    end

    if (state_q == LOOKUP && lookup_wait_q == 2'd0) begin
      answer_line_q <= lk_line;
    end

    // A dirty line found by search is given up by its owner, which only the buffer keeps. The
    // shadow clears that holder's bit in the word as it stands at the write.
    if (state_q == LOOKUP && lookup_wait_q == 2'd0 && !record_answer_q) begin
      requester_q <= shadow_answerer;
      update_sharers_q <= 8'b1 << shadow_answerer;
    end
  end

  // DIVERGENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      divergence_q <= 1'b0;
    end else begin
      divergence_q <= start_expired || ((missing_data || line_lost) && arm);
    end
  end

  always_ff @(posedge clk) begin
    if (start_expired || missing_data || line_lost) begin
      divergence_seq_q <= head_valid_q ? head_q.seq : '0;
    end
  end

  // GIVEN-UP LINE
  // An answer I without data from the owner that the buffer line records gives that line up:
  // the owner's data is older than any store that follows, and its home keeps or drops the
  // line without it. The answer's line leaves the buffer one cycle after the lookup ends. The
  // buffer frees it only while it is still DIRTY; a line freed since the lookup cannot be
  // DIRTY again that soon, because a reservation turns DIRTY only when its read completes.
  logic drop_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_q <= 1'b0;
    end else begin
      drop_q <= (state_q == LOOKUP) && (lookup_wait_q == 2'd0) && update_q && lk_hit
             && (lk_owner == shadow_answerer) && !want_data_q && (resp_q == RESP_I);
    end
  end

  assign rc_dat_drop = drop_q;

  // ANSWER FLITS
  logic [NODE_W-1:0] answer_src;

  assign answer_src = node_base + NODE_W'(requester_q);

  always_comb begin
    rc_rsp_flit = '0;
    rc_rsp_flit.opcode = RSP_SNPRESP;
    rc_rsp_flit.resp = resp_q;
    rc_rsp_flit.txn_id = held_txn_q[sel_q];
    rc_rsp_flit.src_id = answer_src;
    rc_rsp_flit.tgt_id = held_src_q[sel_q];
    rc_rsp_flit.qos = held_qos_q[sel_q];
  end

  always_comb begin
    rc_dat_hdr = '0;
    rc_dat_hdr.opcode = DAT_SNPRESPDATA;
    rc_dat_hdr.resp = resp_q;
    rc_dat_hdr.ccid = held_ccid_q[sel_q];
    rc_dat_hdr.txn_id = held_txn_q[sel_q];
    rc_dat_hdr.src_id = answer_src;
    rc_dat_hdr.tgt_id = held_src_q[sel_q];
    rc_dat_hdr.qos = held_qos_q[sel_q];
  end

  // Data leaves only after the answer's shadow write has reached the scoreboard's copies,
  // which snp_upd_ready shows.
  assign rc_rsp_valid = (state_q == SEND) && !want_data_q;
  assign rc_dat_valid = (state_q == SEND) && want_data_q && rc_dat_held && snp_upd_ready;
  assign rc_dat_line = answer_line_q;

  // The buffer line is kept only while the answer leaves the line dirty here.
  assign rc_dat_free = resp_q[2] || (resp_q == RESP_I);

  assign lk_slot = lookup_slot_q;
  assign snp_upd_valid = state_q == UPDATE;
  assign snp_upd_slot = update_slot_q;
  assign snp_upd_state = update_state_q;
  assign snp_upd_sharers = update_sharers_q;
  assign snp_upd_release = !record_answer_q;
  assign snp_upd_seq = update_seq_q;
  assign find_valid = state_q == FIND;
  assign find_line = held_line_q[sel_q];

  assign busy = (held_valid_q != '0) || (state_q != IDLE);
  assign head_valid = head_valid_q;
  assign head_slot = head_q.slot;

  // READ DATA CRC
  logic crc_in_valid;
  logic crc_out_valid;
  logic crc_out_beat;
  logic [IDX_W-1:0] crc_out_index;
  logic [31:0] crc_out_value;
  logic [IDX_W-1:0] set_index;
  logic crc_live_q [SB_ENTRIES];
  logic [1:0] crc_seen_q [SB_ENTRIES];
  logic [31:0] crc_acc_q [SB_ENTRIES];
  logic [SEQ_W-1:0] crc_seq_q [SB_ENTRIES];
  logic [31:0] acc_next;
  logic out_live;
  logic other_seen;
  logic crc_error_q;
  logic [SEQ_W-1:0] crc_error_seq_q;

  assign crc_in_valid = rxdat_valid
                     && ((rxdat_flit.opcode == DAT_COMPDATA) || (rxdat_flit.opcode == DAT_DATASEPRESP))
                     && (rxdat_flit.txn_id < TXN_W'(SB_ENTRIES));
  assign set_index = crc_set_txnid[IDX_W-1:0];

  cre_crc32 #(
    .TAG_W (IDX_W)
  ) u_crc32 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (crc_in_valid),
    .in_beat   (rxdat_flit.data_id[1]),
    .in_tag    (rxdat_flit.txn_id[IDX_W-1:0]),
    .in_data   (rxdat_flit.data),
    .out_valid (crc_out_valid),
    .out_beat  (crc_out_beat),
    .out_tag   (crc_out_index),
    .out_crc   (crc_out_value)
  );

  assign out_live = crc_out_valid && crc_live_q[crc_out_index];
  assign other_seen = crc_seen_q[crc_out_index][!crc_out_beat];
  assign acc_next = crc_acc_q[crc_out_index] ^ crc_out_value;

  // The accumulator starts at the logged CRC folded with the CRC of a zero line, so it
  // reads zero after both beats exactly when the line matches its log.
  always_ff @(posedge clk) begin
    for (int t = 0; t < SB_ENTRIES; t++) begin
      if (!rst_n) begin
        crc_live_q[t] <= 1'b0;
        crc_seen_q[t] <= '0;
      end else if (crc_set_valid && set_index == IDX_W'(t)) begin
        crc_live_q[t] <= 1'b1;
        crc_seen_q[t] <= '0;
      end else if (out_live && crc_out_index == IDX_W'(t)) begin
        if (other_seen) begin
          crc_live_q[t] <= 1'b0;
        end
        crc_seen_q[t][crc_out_beat] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < SB_ENTRIES; t++) begin
      if (crc_set_valid && set_index == IDX_W'(t)) begin
        crc_acc_q[t] <= crc_set_value ^ ZERO_LINE_CRC;
        crc_seq_q[t] <= crc_set_seq;
      end else if (out_live && crc_out_index == IDX_W'(t)) begin
        crc_acc_q[t] <= acc_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_error_q <= 1'b0;
    end else begin
      crc_error_q <= out_live && other_seen && (acc_next != 32'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (out_live && other_seen) begin
      crc_error_seq_q <= crc_seq_q[crc_out_index];
    end
  end

  // EVENTS
  assign ev_divergence = divergence_q;
  assign ev_crc_error = crc_error_q;
  assign ev_seq = divergence_q ? divergence_seq_q : crc_error_seq_q;

endmodule
