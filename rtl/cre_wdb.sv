// Write-data buffer with its line table, reservations and access arbiter.
module cre_wdb
  import cre_pkg::*;
#(
  parameter int SB_ENTRIES = 32
) (
  input  logic                            clk,
  input  logic                            rst_n,

  // DECODER
  output logic                            wdb_free_valid,
  output logic [WDB_LINE_W-1:0]           wdb_free_line,
  input  logic                            wdb_take,
  input  logic [SLOT_W-1:0]               wdb_take_slot,
  input  logic                            dwr_valid,
  output logic                            dwr_ready,
  input  logic [WDB_LINE_W-1:0]           dwr_line,
  input  logic                            dwr_beat,
  input  logic [255:0]                    dwr_data,
  input  logic                            wdb_flush,
  input  logic                            wdb_reclaim,

  // RESERVATIONS
  input  logic                            rsv_req,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TXN_W-1:0]                rsv_txnid,    // TxnID is the entry index
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [SLOT_W-1:0]               rsv_slot,
  input  logic [REQR_W-1:0]               rsv_owner,
  output logic                            rsv_ok,
  input  logic                            rsv_done_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TXN_W-1:0]                rsv_done_txnid,
  /* verilator lint_on UNUSEDSIGNAL */

  // DIRTY LINE LOOKUP
  input  logic [1:0][SLOT_W-1:0]          lk_slot,
  output logic [1:0]                      lk_hit,
  output logic [1:0][WDB_LINE_W-1:0]      lk_line,
  output logic [1:0][REQR_W-1:0]          lk_owner,

  // LINE READS
  input  logic                            sb_dat_valid,
  output logic                            sb_dat_ready,
  input  logic [WDB_LINE_W-1:0]           sb_dat_line,
  input  logic [SLOT_W-1:0]               sb_dat_slot,
  input  logic                            sb_dat_free,
  /* verilator lint_off UNUSEDSIGNAL */
  input  dat_flit_t                       sb_dat_hdr,   // data, BE and DataID are filled here
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                            rc_dat_valid,
  output logic                            rc_dat_ready,
  input  logic [WDB_LINE_W-1:0]           rc_dat_line,
  output logic                            rc_dat_held,
  input  logic                            rc_dat_free,
  input  logic                            rc_dat_drop,  // frees rc_dat_line while DIRTY
  /* verilator lint_off UNUSEDSIGNAL */
  input  dat_flit_t                       rc_dat_hdr,
  /* verilator lint_on UNUSEDSIGNAL */

  // RETURNED DIRTY DATA
  input  logic                            rxdat_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  dat_flit_t                       rxdat_flit,
  /* verilator lint_on UNUSEDSIGNAL */

  // TXDAT BEATS
  output logic                            beat_valid,
  input  logic                            beat_ready,
  output dat_flit_t                       beat_flit,
  output logic                            busy
);

  localparam int LINES = WDB_LINES;
  localparam int IDX_W = (SB_ENTRIES > 1) ? $clog2(SB_ENTRIES) : 1;

  typedef enum logic [1:0] {
    LINE_FREE,
    LINE_WRDATA,
    LINE_RESERVED,
    LINE_DIRTY
  } line_state_t;

  function automatic logic [WDB_LINE_W-1:0] encode(input logic [LINES-1:0] onehot);
    logic [WDB_LINE_W-1:0] index;
    index = '0;
    for (int i = 0; i < LINES; i++) begin
      if (onehot[i]) begin
        index = index | WDB_LINE_W'(i);
      end
    end
    return index;
  endfunction

  // LINE TABLE
  line_state_t state_q [LINES];
  logic [SLOT_W-1:0] tag_q [LINES];
  logic [REQR_W-1:0] owner_q [LINES];         // requester whose read filled a DIRTY line
  logic [LINES-1:0] free_vec;
  logic [LINES-1:0] dirty_vec;

  always_comb begin
    for (int i = 0; i < LINES; i++) begin
      free_vec[i] = state_q[i] == LINE_FREE;
      dirty_vec[i] = state_q[i] == LINE_DIRTY;
    end
  end

  // FREE LINE OFFERS
  // The decoder is offered the lowest free line and a reservation the highest. Each offer
  // sits in a register and is replaced only after it is taken, from the free lines outside
  // both offers, so the take and the reservation reach only the final select and never the
  // search. A reservation takes the last free line only while the decoder's offer holds
  // another, so at most 63 lines are reserved or dirty and a drain always finds a line for a
  // write-back without data. From the reclaim to the flush of a drain no read reserves, so
  // the reservation offer is emptied and the decoder side gets every free line.
  logic [LINES-1:0] low_onehot_q;
  logic [LINES-1:0] high_onehot_q;
  logic [WDB_LINE_W-1:0] low_line_q;
  logic [WDB_LINE_W-1:0] high_line_q;
  logic low_valid_q;
  logic high_valid_q;
  logic take_fire;
  logic rsv_fire;
  logic low_refill;
  logic high_refill;
  logic [LINES-1:0] remaining;
  logic [LINES-1:0] low_prefix;
  logic [LINES-1:0] high_prefix;
  logic [LINES-1:0] low_candidate;
  logic [LINES-1:0] high_candidate;
  logic remaining_any;
  logic remaining_two;
  logic high_allowed;
  logic reserve_hold_q;                       // between drain reclaim and flush

  assign take_fire = wdb_take && low_valid_q;
  assign rsv_fire = rsv_req && high_valid_q;
  assign low_refill = take_fire || !low_valid_q;
  assign high_refill = rsv_fire || !high_valid_q;

  always_comb begin
    remaining = free_vec & ~low_onehot_q & ~high_onehot_q;
    low_prefix = remaining;
    high_prefix = remaining;
    for (int level = 0; level < $clog2(LINES); level++) begin
      low_prefix = low_prefix | (low_prefix << (1 << level));
      high_prefix = high_prefix | (high_prefix >> (1 << level));
    end
    low_candidate = remaining & ~(low_prefix << 1);
    high_candidate = remaining & ~(high_prefix >> 1);
    remaining_any = |remaining;
    remaining_two = |(remaining & ~low_candidate);
  end

  assign high_allowed = remaining_two || (remaining_any && low_valid_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_onehot_q <= '0;
      low_line_q <= '0;
      low_valid_q <= 1'b0;
    end else if (low_refill) begin
      if (remaining_two || (remaining_any && (!high_refill || !low_valid_q || reserve_hold_q))) begin
        low_onehot_q <= low_candidate;
        low_line_q <= encode(low_candidate);
        low_valid_q <= 1'b1;
      end else begin
        low_onehot_q <= '0;
        low_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      high_onehot_q <= '0;
      high_line_q <= '0;
      high_valid_q <= 1'b0;
    end else if (reserve_hold_q) begin
      high_onehot_q <= '0;
      high_valid_q <= 1'b0;
    end else if (high_refill) begin
      high_onehot_q <= high_allowed ? high_candidate : '0;
      high_line_q <= encode(high_candidate);
      high_valid_q <= high_allowed;
    end
  end

  assign wdb_free_valid = low_valid_q;
  assign wdb_free_line = low_line_q;
  assign rsv_ok = high_valid_q;

  // RESERVATIONS BY TXNID
  logic rsv_valid_q [SB_ENTRIES];
  logic rsv_dirty_q [SB_ENTRIES];
  logic [WDB_LINE_W-1:0] rsv_line_q [SB_ENTRIES];
  logic [SLOT_W-1:0] rsv_slot_q [SB_ENTRIES];
  logic [IDX_W-1:0] rsv_index;
  logic [IDX_W-1:0] done_index;
  logic [IDX_W-1:0] rx_index;
  logic rx_in_range;
  logic rx_dirty;
  logic flush_fire;

  assign rsv_index = rsv_txnid[IDX_W-1:0];
  assign done_index = rsv_done_txnid[IDX_W-1:0];
  assign rx_index = rxdat_flit.txn_id[IDX_W-1:0];
  assign rx_in_range = (rxdat_flit.txn_id < TXN_W'(SB_ENTRIES));

  // Only PassDirty data for a reserved TxnID is kept. Other read data goes to the CRC check.
  assign rx_dirty = rxdat_valid
                 && ((rxdat_flit.opcode == DAT_COMPDATA) || (rxdat_flit.opcode == DAT_DATASEPRESP))
                 && rxdat_flit.resp[2]
                 && rx_in_range
                 && rsv_valid_q[rx_index];

  always_ff @(posedge clk) begin
    for (int t = 0; t < SB_ENTRIES; t++) begin
      if (!rst_n || flush_fire) begin
        rsv_valid_q[t] <= 1'b0;
        rsv_dirty_q[t] <= 1'b0;
      end else if (rsv_fire && rsv_index == IDX_W'(t)) begin
        rsv_valid_q[t] <= 1'b1;
        rsv_dirty_q[t] <= 1'b0;
      end else begin
        if (rsv_done_valid && done_index == IDX_W'(t)) begin
          rsv_valid_q[t] <= 1'b0;
        end
        if (rx_dirty && rx_index == IDX_W'(t)) begin
          rsv_dirty_q[t] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < SB_ENTRIES; t++) begin
      if (rsv_fire && rsv_index == IDX_W'(t)) begin
        rsv_line_q[t] <= high_line_q;
        rsv_slot_q[t] <= rsv_slot;
      end
    end
  end

  // DIRTY DATA QUEUE
  // RXDAT has no backpressure, so its beats wait here while a read holds both macros. Reads
  // are refused while the queue is full, which bounds it at two entries, and a full queue
  // always pops. Entry 0 is the head, so the macros' write data comes from flip-flops with no
  // select by queue position.
  logic [1:0] queue_count_q;
  logic [WDB_LINE_W-1:0] queue_line_q [2];
  logic queue_beat_q [2];
  logic [255:0] queue_data_q [2];
  logic queue_pop;
  logic queue_write_index;
  logic queue_shift;
  logic head_valid;
  logic [WDB_LINE_W-1:0] head_line;
  logic head_beat;

  assign head_valid = queue_count_q != 2'd0;
  assign head_line = queue_line_q[0];
  assign head_beat = queue_beat_q[0];
  assign queue_write_index = (queue_count_q == 2'd2) || ((queue_count_q == 2'd1) && !queue_pop);
  assign queue_shift = queue_pop && (queue_count_q == 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n || flush_fire) begin
      queue_count_q <= '0;
    end else begin
      queue_count_q <= queue_count_q + 2'(rx_dirty) - 2'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (rx_dirty && !queue_write_index) begin
      queue_line_q[0] <= rsv_line_q[rx_index];
      queue_beat_q[0] <= rxdat_flit.data_id[1];
      queue_data_q[0] <= rxdat_flit.data;
    end else if (queue_shift) begin
      queue_line_q[0] <= queue_line_q[1];
      queue_beat_q[0] <= queue_beat_q[1];
      queue_data_q[0] <= queue_data_q[1];
    end
    if (rx_dirty && queue_write_index) begin
      queue_line_q[1] <= rsv_line_q[rx_index];
      queue_beat_q[1] <= rxdat_flit.data_id[1];
      queue_data_q[1] <= rxdat_flit.data;
    end
  end

  // ARBITER
  logic inflight_q;
  logic [1:0] beats_q;
  logic flush_pending_q;
  logic release_busy;
  logic stage_room;
  logic read_base_ok;
  logic rc_conflict;
  logic sb_conflict;
  logic read_go;
  logic read_rc;
  logic [WDB_LINE_W-1:0] read_line;
  logic read_free;
  logic [1:0] macro_en;
  logic [1:0] queue_write;
  logic [1:0] decoder_write;
  logic [1:0][WDB_LINE_W-1:0] macro_addr;
  logic [1:0][255:0] macro_write_data;
  logic [1:0][255:0] macro_read_data;

  assign stage_room = !inflight_q && ((beats_q == 2'd0) || ((beats_q == 2'd1) && beat_ready));
  assign read_base_ok = stage_room && (queue_count_q != 2'd2) && !flush_pending_q;

  // A read must not overtake a queued dirty-data write to the same line.
  assign rc_conflict = (head_valid && (head_line == rc_dat_line))
                    || ((queue_count_q == 2'd2) && (queue_line_q[1] == rc_dat_line));
  assign sb_conflict = (head_valid && (head_line == sb_dat_line))
                    || ((queue_count_q == 2'd2) && (queue_line_q[1] == sb_dat_line));

  // A snoop read waits while a release by slot is on its way, so it sees whether a
  // write-back has already taken its line.
  assign rc_dat_ready = read_base_ok && !rc_conflict && !release_busy;
  assign sb_dat_ready = read_base_ok && !sb_conflict && !rc_dat_valid;
  assign read_rc = rc_dat_valid && rc_dat_ready;
  assign read_go = read_rc || (sb_dat_valid && sb_dat_ready);
  assign read_line = read_rc ? rc_dat_line : sb_dat_line;
  assign read_free = read_rc ? rc_dat_free : sb_dat_free;

  assign queue_pop = head_valid && !read_go;
  assign dwr_ready = !read_go && !(head_valid && (head_beat == dwr_beat));

  // Macro 0 holds beat 0 of every line and macro 1 holds beat 1.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      queue_write[b] = !read_go && head_valid && (head_beat == b[0]);
      decoder_write[b] = !read_go && !queue_write[b] && dwr_valid && (dwr_beat == b[0]);
      macro_en[b] = read_go || queue_write[b] || decoder_write[b];
      if (read_go) begin
        macro_addr[b] = read_line;
      end else if (queue_write[b]) begin
        macro_addr[b] = head_line;
      end else begin
        macro_addr[b] = dwr_line;
      end
      // A read ignores the write data, so its select leaves read_go out.
      macro_write_data[b] = (head_valid && (head_beat == b[0])) ? queue_data_q[0] : dwr_data;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_macro
    cre_sram_1p_64x256 u_sram (
      .clk        (clk),
      .en         (macro_en[b]),
      .write_en   (!read_go),
      .addr       (macro_addr[b]),
      .write_data (macro_write_data[b]),
      .read_data  (macro_read_data[b])
    );
  end

  // READ STAGE
  logic [255:0] stage_data_q [2];
  logic [NODE_W-1:0] inflight_tgt_q;
  logic [NODE_W-1:0] inflight_src_q;
  logic [TXN_W-1:0] inflight_txn_q;
  logic [3:0] inflight_opcode_q;
  logic [2:0] inflight_resp_q;
  logic [TXN_W-1:0] inflight_dbid_q;
  logic [1:0] inflight_ccid_q;
  logic [3:0] inflight_qos_q;
  logic [NODE_W-1:0] stage_tgt_q;
  logic [NODE_W-1:0] stage_src_q;
  logic [TXN_W-1:0] stage_txn_q;
  logic [3:0] stage_opcode_q;
  logic [2:0] stage_resp_q;
  logic [TXN_W-1:0] stage_dbid_q;
  logic [1:0] stage_ccid_q;
  logic [3:0] stage_qos_q;
  /* verilator lint_off UNUSEDSIGNAL */
  dat_flit_t read_hdr;
  /* verilator lint_on UNUSEDSIGNAL */
  logic beat_fire;

  assign read_hdr = read_rc ? rc_dat_hdr : sb_dat_hdr;
  assign beat_valid = beats_q != 2'd0;
  assign beat_fire = beat_valid && beat_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inflight_q <= 1'b0;
      beats_q <= '0;
    end else begin
      inflight_q <= read_go;
      if (inflight_q) begin
        beats_q <= 2'd2;
      end else if (beat_fire) begin
        beats_q <= beats_q - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      inflight_tgt_q <= read_hdr.tgt_id;
      inflight_src_q <= read_hdr.src_id;
      inflight_txn_q <= read_hdr.txn_id;
      inflight_opcode_q <= read_hdr.opcode;
      inflight_resp_q <= read_hdr.resp;
      inflight_dbid_q <= read_hdr.dbid;
      inflight_ccid_q <= read_hdr.ccid;
      inflight_qos_q <= read_hdr.qos;
    end
  end

  always_ff @(posedge clk) begin
    if (inflight_q) begin
      stage_data_q[0] <= macro_read_data[0];
      stage_data_q[1] <= macro_read_data[1];
      stage_tgt_q <= inflight_tgt_q;
      stage_src_q <= inflight_src_q;
      stage_txn_q <= inflight_txn_q;
      stage_opcode_q <= inflight_opcode_q;
      stage_resp_q <= inflight_resp_q;
      stage_dbid_q <= inflight_dbid_q;
      stage_ccid_q <= inflight_ccid_q;
      stage_qos_q <= inflight_qos_q;
    end
  end

  always_comb begin
    beat_flit = '0;
    beat_flit.data = (beats_q == 2'd1) ? stage_data_q[1] : stage_data_q[0];
    // CopyBackWrData I carries no valid byte, so the home leaves memory as it is
    beat_flit.be = (stage_opcode_q == DAT_COPYBACKWRDATA && stage_resp_q == RESP_I) ? '0 : '1;
    beat_flit.data_id = (beats_q == 2'd1) ? 2'd2 : 2'd0;
    beat_flit.ccid = stage_ccid_q;
    beat_flit.dbid = stage_dbid_q;
    beat_flit.resp = stage_resp_q;
    beat_flit.opcode = stage_opcode_q;
    beat_flit.txn_id = stage_txn_q;
    beat_flit.src_id = stage_src_q;
    beat_flit.tgt_id = stage_tgt_q;
    beat_flit.qos = stage_qos_q;
  end

  // A flush still to come keeps the engine busy, so the main gate stays open until it is done.
  assign busy = inflight_q || beat_valid || head_valid || wdb_flush || flush_pending_q;

  // FLUSH
  // The flush waits until no line read is in flight, so no snoop data is cut off.
  assign flush_fire = flush_pending_q && !inflight_q && !beat_valid && !rc_dat_valid && !sb_dat_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_pending_q <= 1'b0;
    end else if (wdb_flush) begin
      flush_pending_q <= 1'b1;
    end else if (flush_fire) begin
      flush_pending_q <= 1'b0;
    end
  end

  // DRAIN RECLAIM
  // The drain pulses wdb_reclaim once the scoreboard is empty, so every WRDATA or RESERVED
  // line then belongs to a dropped request and goes back to FREE. The empty flag is two
  // cycles behind the last retire, which lets a retiring reservation reach DIRTY first.
  always_ff @(posedge clk) begin
    if (!rst_n || flush_fire) begin
      reserve_hold_q <= 1'b0;
    end else if (wdb_reclaim) begin
      reserve_hold_q <= 1'b1;
    end
  end

  // FREE AFTER READ
  logic read_free_q;
  logic [WDB_LINE_W-1:0] read_free_line_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_free_q <= 1'b0;
    end else begin
      read_free_q <= read_go && read_free;
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      read_free_line_q <= read_line;
    end
  end

  // RELEASE BY SLOT
  // Retire of a reservation and a CopyBackWrData read that carries the line both free every
  // other DIRTY line of the slot two cycles later. A release that meets a retire in one cycle
  // waits in release_hold_q.
  logic dirty_release_valid;
  logic [SLOT_W-1:0] dirty_release_slot;
  logic release2_valid_q;
  logic release1_valid_q;
  logic release1_done_q;
  logic release1_dirty_q;
  logic [WDB_LINE_W-1:0] release1_line_q;
  logic [SLOT_W-1:0] release1_slot_q;
  logic release_hold_q;
  logic [SLOT_W-1:0] release_hold_slot_q;
  logic [LINES-1:0] release_match;
  logic [LINES-1:0] release2_match_q;
  logic release2_done_q;
  logic release2_dirty_q;
  logic [WDB_LINE_W-1:0] release2_line_q;

  always_ff @(posedge clk) begin
    if (!rst_n || flush_fire) begin
      release1_valid_q <= 1'b0;
      release1_done_q <= 1'b0;
      release_hold_q <= 1'b0;
    end else begin
      release1_valid_q <= rsv_done_valid || dirty_release_valid || release_hold_q;
      release1_done_q <= rsv_done_valid;
      if (rsv_done_valid) begin
        release_hold_q <= dirty_release_valid || release_hold_q;
      end else if (release_hold_q) begin
        release_hold_q <= dirty_release_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rsv_done_valid) begin
      release1_line_q <= rsv_line_q[done_index];
      release1_slot_q <= rsv_slot_q[done_index];
      release1_dirty_q <= rsv_dirty_q[done_index];
    end else if (release_hold_q) begin
      release1_slot_q <= release_hold_slot_q;
    end else if (dirty_release_valid) begin
      release1_slot_q <= dirty_release_slot;
    end
    if (dirty_release_valid && (rsv_done_valid || release_hold_q)) begin
      release_hold_slot_q <= dirty_release_slot;
    end
  end

  assign dirty_release_valid = sb_dat_valid && sb_dat_ready
                            && (sb_dat_hdr.opcode == DAT_COPYBACKWRDATA) && (sb_dat_hdr.resp != RESP_I);
  assign dirty_release_slot = sb_dat_slot;
  assign release_busy = release1_valid_q || release_hold_q || release2_valid_q;

  always_comb begin
    for (int i = 0; i < LINES; i++) begin
      release_match[i] = release1_valid_q
                      && dirty_vec[i]
                      && (tag_q[i] == release1_slot_q)
                      && !(release1_done_q && (release1_line_q == WDB_LINE_W'(i)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush_fire) begin
      release2_match_q <= '0;
      release2_done_q <= 1'b0;
      release2_valid_q <= 1'b0;
    end else begin
      release2_valid_q <= release1_valid_q;
      release2_match_q <= release_match;
      release2_done_q <= release1_valid_q && release1_done_q;
    end
  end

  always_ff @(posedge clk) begin
    if (release1_valid_q && release1_done_q) begin
      release2_line_q <= release1_line_q;
      release2_dirty_q <= release1_dirty_q;
    end
  end

  // LINE STATE UPDATE
  // A DIRTY line is freed by a release of its slot, a read that frees it, or a snoop answer I
  // without data from its recorded owner (rc_dat_drop, with the answer's rc_dat_line).
  always_ff @(posedge clk) begin
    for (int i = 0; i < LINES; i++) begin
      if (!rst_n || flush_fire) begin
        state_q[i] <= LINE_FREE;
      end else if (take_fire && low_onehot_q[i]) begin
        state_q[i] <= LINE_WRDATA;
      end else if (rsv_fire && high_onehot_q[i]) begin
        state_q[i] <= LINE_RESERVED;
      end else if (release2_done_q && (release2_line_q == WDB_LINE_W'(i))) begin
        if (release2_dirty_q) begin
          state_q[i] <= LINE_DIRTY;
        end else begin
          state_q[i] <= LINE_FREE;
        end
      end else if (release2_match_q[i] || (read_free_q && (read_free_line_q == WDB_LINE_W'(i))) || (wdb_reclaim && !dirty_vec[i])
                   || (rc_dat_drop && (rc_dat_line == WDB_LINE_W'(i)) && dirty_vec[i])) begin
        state_q[i] <= LINE_FREE;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LINES; i++) begin
      if (take_fire && low_onehot_q[i]) begin
        tag_q[i] <= wdb_take_slot;
      end else if (rsv_fire && high_onehot_q[i]) begin
        tag_q[i] <= rsv_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LINES; i++) begin
      if (rsv_fire && high_onehot_q[i]) begin
        owner_q[i] <= rsv_owner;
      end
    end
  end

  // DIRTY LINE LOOKUP
  logic [1:0][LINES-1:0] lookup_match;
  logic [1:0] lookup_hit_q;
  logic [1:0][WDB_LINE_W-1:0] lookup_line_q;
  logic [1:0][REQR_W-1:0] lookup_owner_d;
  logic [1:0][REQR_W-1:0] lookup_owner_q;

  for (genvar k = 0; k < 2; k++) begin : g_lookup
    logic [LINES-1:0] match;
    logic [REQR_W-1:0] owner;

    always_comb begin
      for (int i = 0; i < LINES; i++) begin
        match[i] = dirty_vec[i] && (tag_q[i] == lk_slot[k]);
      end
    end

    always_comb begin
      owner = '0;
      for (int i = 0; i < LINES; i++) begin
        if (match[i]) begin
          owner = owner | owner_q[i];
        end
      end
    end

    assign lookup_match[k] = match;
    assign lookup_owner_d[k] = owner;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_hit_q <= '0;
      lookup_line_q <= '0;
      lookup_owner_q <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        lookup_hit_q[k] <= |lookup_match[k];
        lookup_line_q[k] <= encode(lookup_match[k]);
        lookup_owner_q[k] <= lookup_owner_d[k];
      end
    end
  end

  assign rc_dat_held = dirty_vec[rc_dat_line];
  assign lk_hit = lookup_hit_q;
  assign lk_line = lookup_line_q;
  assign lk_owner = lookup_owner_q;

endmodule
