// Race-ordering scoreboard that releases logged requests in order and tracks their responses.
module cre_scoreboard
  import cre_pkg::*;
#(
  parameter int SB_ENTRIES = 32
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // CONTROL AND STATUS
  input  logic                  arm,
  input  logic                  stop,
  input  logic                  drain_done,
  input  logic [NODE_W-1:0]     node_base,
  output logic                  sb_empty,
  output logic                  ev_req_sent,
  output logic                  ev_retire,
  output logic                  ev_capacity_error,
  output logic [SEQ_W-1:0]      ev_seq,

  // HEAD SNOOP RECORD
  input  logic                  head_valid,
  input  logic [SLOT_W-1:0]     head_slot,

  // ALLOCATION
  input  logic                  alloc_valid,
  output logic                  alloc_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  req_rec_t              alloc_rec,    // CRC and sequence also go to the reconstructor
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [WDB_LINE_W-1:0] alloc_wdb_line,
  input  logic                  alloc_drain,
  input  logic                  alloc_wdb_keep,

  // TXREQ
  output logic                  txreq_valid,
  input  logic                  txreq_ready,
  output req_flit_t             txreq_flit,

  // COMPACK
  output logic                  sb_rsp_valid,
  input  logic                  sb_rsp_ready,
  output rsp_flit_t             sb_rsp_flit,

  // WRITE DATA
  output logic                  sb_dat_valid,
  input  logic                  sb_dat_ready,
  output logic [WDB_LINE_W-1:0] sb_dat_line,
  output logic [SLOT_W-1:0]     sb_dat_slot,
  output logic                  sb_dat_free,
  output dat_flit_t             sb_dat_hdr,

  // BUFFER RESERVATIONS
  output logic                  rsv_req,
  output logic [TXN_W-1:0]      rsv_txnid,
  output logic [SLOT_W-1:0]     rsv_slot,
  output logic [REQR_W-1:0]     rsv_owner,
  input  logic                  rsv_ok,
  output logic                  rsv_done_valid,
  output logic [TXN_W-1:0]      rsv_done_txnid,

  // RESPONSES
  input  logic                  rxrsp_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  rsp_flit_t             rxrsp_flit,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  rxdat_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  dat_flit_t             rxdat_flit,   // header fields only
  /* verilator lint_on UNUSEDSIGNAL */

  // READ DATA CHECK
  output logic                  crc_set_valid,
  output logic [TXN_W-1:0]      crc_set_txnid,
  output logic [31:0]           crc_set_value,
  output logic [SEQ_W-1:0]      crc_set_seq,

  // SHADOW SNOOP UPDATE
  input  logic                  snp_upd_valid,
  output logic                  snp_upd_ready,
  input  logic [SLOT_W-1:0]     snp_upd_slot,
  input  logic [STATE_W-1:0]    snp_upd_state,
  input  logic [7:0]            snp_upd_sharers,
  input  logic                  snp_upd_release,
  input  logic [SEQ_W-1:0]      snp_upd_seq,

  // SHADOW LINE SEARCH
  input  logic                  find_valid,
  output logic                  find_ready,
  input  logic [LINE_W-1:0]     find_line,
  output logic                  find_done,
  output logic                  find_hit,
  output logic [SLOT_W-1:0]     find_slot,
  output shadow_word_t          find_word,

  // SHADOW DRAIN READ
  input  logic                  drn_rd_valid,
  output logic                  drn_rd_ready,
  input  logic [SLOT_W-1:0]     drn_rd_slot,
  output logic                  drn_rd_resp_valid,
  output shadow_word_t          drn_rd_word
);

  localparam int N = SB_ENTRIES;
  localparam int IDX_W = $clog2(N);
  localparam int POOL = 4;
  localparam int TAIL_W = $bits(shadow_word_t) - LINE_W;   // shadow word below the line

  // Expected-response bits
  localparam int P_DATA0 = 0;
  localparam int P_DATA1 = 1;
  localparam int P_COMP = 2;
  localparam int P_DBID = 3;
  localparam int P_WDATA = 4;
  localparam int P_ACK = 5;

  // Lowest set bit, with a log-depth prefix OR.
  function automatic logic [N-1:0] lowest(input logic [N-1:0] vector);
    logic [N-1:0] prefix;
    prefix = vector;
    for (int step = 1; step < N; step = step * 2) begin
      prefix = prefix | (prefix << step);
    end
    return vector & ~(prefix << 1);
  endfunction

  function automatic logic [IDX_W-1:0] encode(input logic [N-1:0] onehot);
    logic [IDX_W-1:0] index;
    index = '0;
    for (int e = 0; e < N; e++) begin
      if (onehot[e]) begin
        index = index | IDX_W'(e);
      end
    end
    return index;
  endfunction

  function automatic logic [TXN_W-1:0] txn_of(input logic [IDX_W-1:0] index);
    return TXN_W'(index);
  endfunction

  // ENTRY REGISTERS
  logic [N-1:0] valid_q;
  logic [N-1:0] cv_q;
  logic [N-1:0] issued_q;
  logic [N-1:0] retiring_q;
  logic [N-1:0] ready_q;
  logic [N-1:0] done_q;
  logic [N-1:0] drain_q;
  logic [N-1:0] keep_q;
  logic [N-1:0] retry_q;
  logic [N-1:0] cgrant_q;                    // a PCrdGrant is held for the resend
  logic [N-1:0] reserved_q;
  logic [N-1:0] write_q;
  logic [N-1:0] copyback_q;
  logic [N-1:0] rsvop_q;                     // read that can return dirty data
  logic [N-1:0][SLOT_W-1:0] slot_q;
  logic [N-1:0][STATE_W-1:0] pre_q;
  logic [N-1:0][STATE_W-1:0] post_q;
  logic [N-1:0][N-1:0] dep_q;
  shadow_word_t [N-1:0] copy_q;
  logic [N-1:0][5:0] pend_q;
  logic [N-1:0][REQR_W-1:0] requester_q;
  logic [N-1:0][6:0] opcode_q;
  logic [N-1:0][NODE_W-1:0] tgt_q;
  logic [N-1:0][2:0] size_q;
  logic [N-1:0][1:0] order_q;
  logic [N-1:0] snp_attr_q;
  logic [N-1:0] likely_shared_q;
  logic [N-1:0] excl_q;
  logic [N-1:0] exp_comp_ack_q;
  logic [N-1:0] ns_q;
  logic [N-1:0][10:0] mpam_q;
  logic [N-1:0][SEQ_W-1:0] seq_q;
  logic [N-1:0][WDB_LINE_W-1:0] wdb_line_q;
  logic [N-1:0][3:0] pcrd_q;
  logic [N-1:0][TXN_W-1:0] dbid_q;
  logic [N-1:0][NODE_W-1:0] dbid_src_q;

  // CONTROL
  logic go_q;
  logic error_q;
  logic capacity_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      go_q <= 1'b0;
      error_q <= 1'b0;
    end else begin
      go_q <= arm && !stop && !error_q && !capacity_error;
      if (!arm) begin
        error_q <= 1'b0;
      end else if (capacity_error) begin
        error_q <= 1'b1;
      end
    end
  end

  // SHADOW
  logic alc_go;
  logic alc_bypass;
  /* verilator lint_off UNUSEDSIGNAL */
  shadow_word_t fill_word;                   // the line comes from the allocation record
  /* verilator lint_on UNUSEDSIGNAL */
  logic ret_valid;
  logic [SLOT_W-1:0] ret_slot;
  shadow_word_t ret_word;
  logic [IDX_W-1:0] ret_entry;
  logic wr_valid;
  logic [SLOT_W-1:0] wr_slot;
  /* verilator lint_off UNUSEDSIGNAL */
  shadow_word_t wr_word;                     // copies keep their own line
  /* verilator lint_on UNUSEDSIGNAL */
  logic wr_retire;
  logic [IDX_W-1:0] wr_entry;
  logic su_busy;
  logic room_q;

  cre_shadow #(
    .IDX_W (IDX_W)
  ) u_shadow (
    .clk               (clk),
    .rst_n             (rst_n),
    .clear             (arm && drain_done),
    .alc_valid         (alloc_valid && room_q),
    .alc_slot          (alloc_rec.slot),
    .alc_go            (alc_go),
    .alc_bypass        (alc_bypass),
    .fill_word         (fill_word),
    .ret_valid         (ret_valid),
    .ret_slot          (ret_slot),
    .ret_word          (ret_word),
    .ret_entry         (ret_entry),
    .wr_valid          (wr_valid),
    .wr_slot           (wr_slot),
    .wr_word           (wr_word),
    .wr_retire         (wr_retire),
    .wr_entry          (wr_entry),
    .su_busy           (su_busy),
    .snp_upd_valid     (snp_upd_valid),
    .snp_upd_ready     (snp_upd_ready),
    .snp_upd_slot      (snp_upd_slot),
    .snp_upd_state     (snp_upd_state),
    .snp_upd_sharers   (snp_upd_sharers),
    .snp_upd_release   (snp_upd_release),
    .snp_upd_seq       (snp_upd_seq),
    .find_valid        (find_valid),
    .find_ready        (find_ready),
    .find_line         (find_line),
    .find_done         (find_done),
    .find_hit          (find_hit),
    .find_slot         (find_slot),
    .find_word         (find_word),
    .drn_rd_valid      (drn_rd_valid),
    .drn_rd_ready      (drn_rd_ready),
    .drn_rd_slot       (drn_rd_slot),
    .drn_rd_resp_valid (drn_rd_resp_valid),
    .drn_rd_word       (drn_rd_word)
  );

  // Entry that leaves with the write in wr_q
  logic [N-1:0] wr_onehot;
  logic [N-1:0] hit;

  for (genvar e = 0; e < N; e++) begin : g_write_compare
    assign wr_onehot[e] = wr_retire && (wr_entry == IDX_W'(e));
    assign hit[e] = wr_valid && valid_q[e] && (slot_q[e] == wr_slot) && !wr_onehot[e];
  end

  // ALLOCATION
  // room_q says a free entry exists in this cycle. It counts entries freed at the last edge
  // one cycle late, which keeps alloc_ready off the free-entry search.
  logic [N-1:0] free_onehot;
  logic [IDX_W-1:0] free_index;
  logic alloc_fire;
  logic [N-1:0] match;
  logic alloc_read;
  logic alloc_write;
  logic alloc_copyback;
  logic alloc_rsvop;
  logic [5:0] alloc_pend;

  assign free_onehot = lowest(~valid_q);
  assign free_index = encode(free_onehot);
  assign alloc_ready = alc_go;
  assign alloc_fire = alloc_valid && alc_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_q <= 1'b0;
    end else begin
      room_q <= (|(~valid_q & ~free_onehot)) || ((|(~valid_q)) && !alloc_fire);
    end
  end

  for (genvar e = 0; e < N; e++) begin : g_match
    assign match[e] = valid_q[e] && (slot_q[e] == alloc_rec.slot);
  end

  always_comb begin
    alloc_read = 1'b0;
    alloc_write = 1'b0;
    alloc_copyback = 1'b0;
    alloc_rsvop = 1'b0;
    case (alloc_rec.opcode)
      REQ_READSHARED, REQ_READUNIQUE, REQ_READNOTSHAREDDIRTY: begin
        alloc_read = 1'b1;
        alloc_rsvop = !alloc_drain;
      end
      REQ_READCLEAN, REQ_READONCE, REQ_READNOSNP: begin
        alloc_read = 1'b1;
      end
      REQ_WRITEBACKFULL, REQ_WRITECLEANFULL, REQ_WRITEEVICTFULL: begin
        alloc_write = 1'b1;
        alloc_copyback = 1'b1;
      end
      REQ_WRITEUNIQUEFULL, REQ_WRITENOSNPFULL: begin
        alloc_write = 1'b1;
      end
      default: begin
      end
    endcase
  end

  always_comb begin
    alloc_pend = '0;
    alloc_pend[P_COMP] = 1'b1;
    alloc_pend[P_ACK] = alloc_rec.exp_comp_ack;
    if (alloc_read) begin
      alloc_pend[P_DATA0] = 1'b1;
      alloc_pend[P_DATA1] = 1'b1;
    end
    if (alloc_write) begin
      alloc_pend[P_DBID] = 1'b1;
      alloc_pend[P_WDATA] = 1'b1;
    end
  end

  // Copy fill, two edges after the allocation
  logic alc2_valid_q;
  logic [N-1:0] alc2_onehot_q;
  logic alc2_hit_q;
  logic [TAIL_W-1:0] alc2_tail_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alc2_valid_q <= 1'b0;
    end else begin
      alc2_valid_q <= alloc_fire;
    end
  end

  always_ff @(posedge clk) begin
    alc2_onehot_q <= free_onehot;
    alc2_hit_q <= alc_bypass;
    alc2_tail_q <= wr_word[TAIL_W-1:0];
  end

  // Payload macro: line address and MemAttr
  logic payload_read;
  logic [IDX_W-1:0] payload_read_index;
  logic [LINE_W+3:0] payload_rdata;

  if (N <= 32) begin : g_payload_32
    cre_sram_2p_32x46 u_payload (
      .write_clk  (clk),
      .write_en   (alloc_fire),
      .write_addr (5'(free_index)),
      .write_data ({alloc_rec.line, alloc_rec.mem_attr}),
      .read_clk   (clk),
      .read_en    (payload_read),
      .read_addr  (5'(payload_read_index)),
      .read_data  (payload_rdata)
    );
  end else begin : g_payload_64
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] payload_word;               // upper 18 bits unused
    /* verilator lint_on UNUSEDSIGNAL */

    cre_sram_2p_64x64 u_payload (
      .write_clk  (clk),
      .write_en   (alloc_fire),
      .write_addr (6'(free_index)),
      .write_data ({18'b0, alloc_rec.line, alloc_rec.mem_attr}),
      .read_clk   (clk),
      .read_en    (payload_read),
      .read_addr  (6'(payload_read_index)),
      .read_data  (payload_word)
    );

    assign payload_rdata = payload_word[LINE_W+3:0];
  end

  // Read data check value, sent at allocation for every logged read
  logic crc_set_valid_q;
  logic [IDX_W-1:0] crc_set_index_q;
  logic [31:0] crc_set_value_q;
  logic [SEQ_W-1:0] crc_set_seq_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_set_valid_q <= 1'b0;
    end else begin
      crc_set_valid_q <= alloc_fire && alloc_read && !alloc_drain;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_fire) begin
      crc_set_index_q <= free_index;
      crc_set_value_q <= alloc_rec.crc;
      crc_set_seq_q <= alloc_rec.seq;
    end
  end

  assign crc_set_valid = crc_set_valid_q;
  assign crc_set_txnid = txn_of(crc_set_index_q);
  assign crc_set_value = crc_set_value_q;
  assign crc_set_seq = crc_set_seq_q;

  // RESPONSE DECODE
  logic [N-1:0] rsp_onehot;
  logic [N-1:0] dat_onehot;
  logic [5:0] rsp_clear;
  logic [5:0] dat_clear;
  logic rsp_keeps_dbid;
  logic rsp_is_comp;

  for (genvar e = 0; e < N; e++) begin : g_response_match
    assign rsp_onehot[e] = rxrsp_valid && (rxrsp_flit.txn_id == TXN_W'(e)) && valid_q[e] && issued_q[e];
    assign dat_onehot[e] = rxdat_valid && (rxdat_flit.txn_id == TXN_W'(e)) && valid_q[e] && issued_q[e];
  end

  always_comb begin
    rsp_clear = '0;
    rsp_keeps_dbid = 1'b0;
    rsp_is_comp = 1'b0;
    case (rxrsp_flit.opcode)
      RSP_COMP: begin
        rsp_clear[P_COMP] = 1'b1;
        rsp_is_comp = 1'b1;
      end
      RSP_DBIDRESP: begin
        rsp_clear[P_DBID] = 1'b1;
        rsp_keeps_dbid = 1'b1;
      end
      RSP_COMPDBIDRESP: begin
        rsp_clear[P_COMP] = 1'b1;
        rsp_clear[P_DBID] = 1'b1;
        rsp_keeps_dbid = 1'b1;
      end
      RSP_RESPSEPDATA: begin
        rsp_clear[P_COMP] = 1'b1;
        rsp_keeps_dbid = 1'b1;
      end
      default: begin
      end
    endcase
  end

  always_comb begin
    dat_clear = '0;
    if ((rxdat_flit.opcode == DAT_COMPDATA) || (rxdat_flit.opcode == DAT_DATASEPRESP)) begin
      dat_clear[P_DATA0] = !rxdat_flit.data_id[1];
      dat_clear[P_DATA1] = rxdat_flit.data_id[1];
      dat_clear[P_COMP] = rxdat_flit.opcode == DAT_COMPDATA;
    end
  end

  // RETRY AND PROTOCOL CREDITS
  // RetryAck and PCrdGrant are handled one cycle after the port register, in arrival order.
  // A grant that finds no waiting entry is kept in a small pool until its RetryAck comes.
  logic credit_valid_q;
  logic credit_grant_q;
  logic credit_ours_q;
  logic [TXN_W-1:0] credit_txn_q;
  logic [NODE_W-1:0] credit_home_q;
  logic [REQR_W-1:0] credit_requester_q;
  logic [3:0] credit_type_q;
  logic [NODE_W-1:0] grant_target;

  assign grant_target = rxrsp_flit.tgt_id - node_base;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_valid_q <= 1'b0;
    end else begin
      credit_valid_q <= rxrsp_valid && ((rxrsp_flit.opcode == RSP_RETRYACK) || (rxrsp_flit.opcode == RSP_PCRDGRANT));
    end
  end

  always_ff @(posedge clk) begin
    credit_grant_q <= rxrsp_flit.opcode == RSP_PCRDGRANT;
    credit_ours_q <= grant_target < NODE_W'(8);
    credit_txn_q <= rxrsp_flit.txn_id;
    credit_home_q <= rxrsp_flit.src_id;
    credit_requester_q <= grant_target[REQR_W-1:0];
    credit_type_q <= rxrsp_flit.pcrd_type;
  end

  logic [N-1:0] retry_onehot;
  logic [N-1:0] credit_waiting;
  logic [N-1:0] credit_onehot;
  logic [REQR_W-1:0] retry_requester;
  logic [NODE_W-1:0] retry_home;

  for (genvar e = 0; e < N; e++) begin : g_credit_match
    assign retry_onehot[e] = credit_valid_q && !credit_grant_q && (credit_txn_q == TXN_W'(e)) && valid_q[e] && issued_q[e];
    assign credit_waiting[e] = valid_q[e] && retry_q[e] && !cgrant_q[e] && (requester_q[e] == credit_requester_q) && (tgt_q[e] == credit_home_q) && (pcrd_q[e] == credit_type_q);
  end

  always_comb begin
    retry_requester = '0;
    retry_home = '0;
    for (int e = 0; e < N; e++) begin
      retry_requester = retry_requester | (requester_q[e] & {REQR_W{retry_onehot[e]}});
      retry_home = retry_home | (tgt_q[e] & {NODE_W{retry_onehot[e]}});
    end
  end

  logic grant_event;

  assign grant_event = credit_valid_q && credit_grant_q && credit_ours_q;
  assign credit_onehot = grant_event ? lowest(credit_waiting) : '0;

  // Credit pool
  logic [POOL-1:0] pool_valid_q;
  logic [POOL-1:0][REQR_W-1:0] pool_requester_q;
  logic [POOL-1:0][NODE_W-1:0] pool_home_q;
  logic [POOL-1:0][3:0] pool_type_q;
  logic [POOL-1:0] pool_match;
  logic [POOL-1:0] pool_take;
  logic [POOL-1:0] pool_put;
  logic pool_overflow;

  for (genvar k = 0; k < POOL; k++) begin : g_pool_match
    assign pool_match[k] = pool_valid_q[k] && (pool_requester_q[k] == retry_requester) && (pool_home_q[k] == retry_home) && (pool_type_q[k] == credit_type_q);
  end

  always_comb begin
    pool_take = '0;
    pool_put = '0;
    if (|retry_onehot) begin
      for (int k = POOL - 1; k >= 0; k--) begin
        if (pool_match[k]) begin
          pool_take = POOL'(1) << k;
        end
      end
    end
    if (grant_event && !(|credit_waiting)) begin
      for (int k = POOL - 1; k >= 0; k--) begin
        if (!pool_valid_q[k]) begin
          pool_put = POOL'(1) << k;
        end
      end
    end
  end

  assign pool_overflow = grant_event && !(|credit_waiting) && (pool_valid_q == '1);

  always_ff @(posedge clk) begin
    if (!rst_n || (!arm && drain_done)) begin
      pool_valid_q <= '0;
    end else begin
      pool_valid_q <= (pool_valid_q & ~pool_take) | pool_put;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < POOL; k++) begin
      if (pool_put[k]) begin
        pool_requester_q[k] <= credit_requester_q;
        pool_home_q[k] <= credit_home_q;
        pool_type_q[k] <= credit_type_q;
      end
    end
  end

  // SNOOP ROOM
  // The head record's snoop must always find one of the reconstructor's eight places, so a
  // request that can provoke snoops waits until those of the granted requests fit in seven.
  // The request on the head record's slot never waits. An entry that is ready now may be
  // granted before the count sees it, so no other such entry becomes ready behind it.
  logic [N-1:0] grant;
  logic [N-1:0] snoop_one;
  logic [N-1:0] snoop_all;
  logic [N-1:0] snoop_head;
  logic [N-1:0] snoop_open;
  logic [IDX_W:0] open_one;
  logic open_all;
  logic snoop_waiting;
  logic room_one;
  logic room_all;

  for (genvar e = 0; e < N; e++) begin : g_snoop_class
    logic can_snoop;

    assign can_snoop = snp_attr_q[e] && !copyback_q[e] && !drain_q[e];
    assign snoop_one[e] = can_snoop && ((pre_q[e] == ST_UC) || (pre_q[e] == ST_UD));
    assign snoop_all[e] = can_snoop && ((pre_q[e] == ST_SC) || (pre_q[e] == ST_SD));
    assign snoop_head[e] = head_valid && (slot_q[e] == head_slot);
  end

  assign snoop_open = valid_q & issued_q;
  assign open_all = |(snoop_open & snoop_all);
  assign snoop_waiting = |(ready_q & (snoop_one | snoop_all) & ~snoop_head);
  assign room_one = !open_all && (open_one < (IDX_W+1)'(7)) && !snoop_waiting;
  assign room_all = !open_all && (open_one == '0) && !snoop_waiting;

  // Count as a pairwise adder tree
  localparam int LEAVES = 1 << IDX_W;
  logic [IDX_W:0] partial [1:2*LEAVES-1];

  always_comb begin
    for (int k = 0; k < LEAVES; k++) begin
      partial[LEAVES + k] = (k < N) ? (IDX_W+1)'(snoop_open[k] && snoop_one[k]) : '0;
    end
    for (int k = LEAVES - 1; k >= 1; k--) begin
      partial[k] = partial[2*k] + partial[2*k + 1];
    end
  end

  assign open_one = partial[1];

  // READY
  logic [N-1:0] ready_d;
  logic [N-1:0] drop;

  for (genvar e = 0; e < N; e++) begin : g_ready
    logic first_send;
    logic resend;
    logic snoop_room;

    assign snoop_room = snoop_head[e] || (snoop_one[e] ? room_one : (!snoop_all[e] || room_all));

    // Drain requests skip the pre-state check and ignore stop, so a drain always finishes.
    assign first_send = valid_q[e] && cv_q[e] && !(|dep_q[e]) && (drain_q[e] || (copy_q[e].state == pre_q[e])) && !issued_q[e] && (drain_q[e] || go_q) && snoop_room;
    assign resend = valid_q[e] && retry_q[e] && cgrant_q[e];
    // Once disarmed, an entry that waits for a PCrdGrant is dropped as well, because its grant
    // may have been lost to a full pool and the home keeps no transaction for a retried request.
    assign drop[e] = !arm && valid_q[e] && !drain_q[e] && !grant[e] && (!issued_q[e] || (retry_q[e] && !cgrant_q[e]));
    assign ready_d[e] = (first_send || resend) && !grant[e] && !hit[e] && !drop[e];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= '0;
    end else begin
      ready_q <= ready_d;
    end
  end

  // OLDEST-READY SELECT
  logic s1_valid_q;
  logic s2_valid_q;
  logic out_ready;

  assign out_ready = !s1_valid_q || !s2_valid_q || txreq_ready;

  cre_age_matrix #(
    .ENTRIES (N)
  ) u_age (
    .clk          (clk),
    .alloc        (alloc_fire),
    .alloc_onehot (free_onehot),
    .alloc_older  (valid_q & ~wr_onehot),
    .ready        (ready_q),
    .enable       (out_ready),
    .grant        (grant)
  );

  // GRANT STAGE
  logic [N-1:0] s1_onehot_q;
  logic [IDX_W-1:0] s1_index_q;
  logic s1_resend_q;
  logic s1_advance;
  logic s1_cancel;
  logic s1_move;
  logic s1_needs_line;
  req_flit_t s1_flit;
  logic [SLOT_W-1:0] s1_slot;
  logic [SEQ_W-1:0] s1_seq;
  logic s1_rsvop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid_q <= 1'b0;
    end else if (|grant) begin
      s1_valid_q <= 1'b1;
    end else if (s1_advance) begin
      s1_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (|grant) begin
      s1_onehot_q <= grant;
      s1_index_q <= encode(grant);
      s1_resend_q <= |(grant & retry_q);
    end
  end

  always_comb begin
    s1_flit = '0;
    s1_slot = '0;
    s1_seq = '0;
    s1_rsvop = 1'b0;
    for (int e = 0; e < N; e++) begin
      if (s1_onehot_q[e]) begin
        s1_flit.mpam = s1_flit.mpam | mpam_q[e];
        s1_flit.exp_comp_ack = s1_flit.exp_comp_ack | exp_comp_ack_q[e];
        s1_flit.excl = s1_flit.excl | excl_q[e];
        s1_flit.snp_attr = s1_flit.snp_attr | snp_attr_q[e];
        s1_flit.pcrd_type = s1_flit.pcrd_type | pcrd_q[e];
        s1_flit.order = s1_flit.order | order_q[e];
        s1_flit.likely_shared = s1_flit.likely_shared | likely_shared_q[e];
        s1_flit.ns = s1_flit.ns | ns_q[e];
        s1_flit.size = s1_flit.size | size_q[e];
        s1_flit.opcode = s1_flit.opcode | opcode_q[e];
        s1_flit.src_id = s1_flit.src_id | NODE_W'(requester_q[e]);
        s1_flit.tgt_id = s1_flit.tgt_id | tgt_q[e];
        s1_slot = s1_slot | slot_q[e];
        s1_seq = s1_seq | seq_q[e];
        s1_rsvop = s1_rsvop | rsvop_q[e];
      end
    end
    rsv_owner = s1_flit.src_id[REQR_W-1:0];
    s1_flit.src_id = node_base + s1_flit.src_id;
    s1_flit.txn_id = txn_of(s1_index_q);
    s1_flit.allow_retry = !s1_resend_q;
    if (!s1_resend_q) begin
      s1_flit.pcrd_type = '0;
    end
  end

  // A read that can return dirty data takes its buffer line as it leaves this stage. With no
  // free line the send is cancelled, the entry goes back to not granted and the replay stops.
  assign s1_advance = s1_valid_q && (!s2_valid_q || txreq_ready);
  assign s1_needs_line = s1_rsvop && !s1_resend_q;
  assign s1_cancel = s1_advance && s1_needs_line && !rsv_ok;
  assign s1_move = s1_advance && !s1_cancel;

  assign rsv_req = s1_move && s1_needs_line;
  assign rsv_txnid = txn_of(s1_index_q);
  assign rsv_slot = s1_slot;

  assign payload_read = s1_move;
  assign payload_read_index = s1_index_q;

  // TXREQ STAGE
  // The payload macro output is valid only in the cycle after its read, so it is held when
  // the port stalls.
  req_flit_t s2_flit_q;
  logic s2_first_q;
  logic s2_fresh_q;
  logic [LINE_W+3:0] s2_hold_q;
  logic [LINE_W+3:0] s2_payload;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid_q <= 1'b0;
      s2_fresh_q <= 1'b0;
    end else begin
      if (s1_move) begin
        s2_valid_q <= 1'b1;
      end else if (txreq_ready) begin
        s2_valid_q <= 1'b0;
      end
      s2_fresh_q <= s1_move;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_move) begin
      s2_flit_q <= s1_flit;
      s2_first_q <= !s1_resend_q;
    end
    if (s2_fresh_q) begin
      s2_hold_q <= payload_rdata;
    end
  end

  assign s2_payload = s2_fresh_q ? payload_rdata : s2_hold_q;

  always_comb begin
    txreq_flit = s2_flit_q;
    txreq_flit.addr = {s2_payload[LINE_W+3:4], 6'b0};
    txreq_flit.mem_attr = s2_payload[3:0];
  end

  assign txreq_valid = s2_valid_q;

  // COMPACK SEND
  logic [N-1:0] ack_want;
  logic a1_valid_q;
  logic [N-1:0] a1_onehot_q;
  logic a2_valid_q;
  logic [N-1:0] a2_onehot_q;
  rsp_flit_t a2_flit_q;
  logic a1_move;
  logic [N-1:0] ack_pick;
  rsp_flit_t a1_flit;

  for (genvar e = 0; e < N; e++) begin : g_ack_want
    assign ack_want[e] = valid_q[e] && pend_q[e][P_ACK] && !pend_q[e][P_DATA0] && !pend_q[e][P_DATA1] && !pend_q[e][P_COMP] && !pend_q[e][P_DBID];
  end

  assign a1_move = a1_valid_q && (!a2_valid_q || sb_rsp_ready);
  assign ack_pick = (!a1_valid_q || a1_move) ? lowest(ack_want & ~a1_onehot_q & ~a2_onehot_q) : '0;

  always_comb begin
    a1_flit = '0;
    for (int e = 0; e < N; e++) begin
      if (a1_onehot_q[e]) begin
        a1_flit.tgt_id = a1_flit.tgt_id | dbid_src_q[e];
        a1_flit.txn_id = a1_flit.txn_id | dbid_q[e];
        a1_flit.src_id = a1_flit.src_id | NODE_W'(requester_q[e]);
      end
    end
    a1_flit.src_id = node_base + a1_flit.src_id;
    a1_flit.opcode = RSP_COMPACK;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a1_valid_q <= 1'b0;
      a1_onehot_q <= '0;
      a2_valid_q <= 1'b0;
      a2_onehot_q <= '0;
    end else begin
      if (|ack_pick) begin
        a1_valid_q <= 1'b1;
        a1_onehot_q <= ack_pick;
      end else if (a1_move) begin
        a1_valid_q <= 1'b0;
        a1_onehot_q <= '0;
      end
      if (a1_move) begin
        a2_valid_q <= 1'b1;
        a2_onehot_q <= a1_onehot_q;
      end else if (sb_rsp_ready) begin
        a2_valid_q <= 1'b0;
        a2_onehot_q <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (a1_move) begin
      a2_flit_q <= a1_flit;
    end
  end

  assign sb_rsp_valid = a2_valid_q;
  assign sb_rsp_flit = a2_flit_q;

  // WRITE DATA SEND
  logic [N-1:0] dat_want;
  logic d1_valid_q;
  logic [N-1:0] d1_onehot_q;
  logic d2_valid_q;
  logic [N-1:0] d2_onehot_q;
  dat_flit_t d2_hdr_q;
  logic [WDB_LINE_W-1:0] d2_line_q;
  logic [SLOT_W-1:0] d2_slot_q;
  logic d2_free_q;
  logic d1_move;
  logic [N-1:0] dat_pick;
  dat_flit_t d1_hdr;
  logic [WDB_LINE_W-1:0] d1_line;
  logic [SLOT_W-1:0] d1_slot;
  logic d1_keep;

  for (genvar e = 0; e < N; e++) begin : g_dat_want
    assign dat_want[e] = valid_q[e] && pend_q[e][P_WDATA] && !pend_q[e][P_DBID];
  end

  assign d1_move = d1_valid_q && (!d2_valid_q || sb_dat_ready);
  assign dat_pick = (!d1_valid_q || d1_move) ? lowest(dat_want & ~d1_onehot_q & ~d2_onehot_q) : '0;

  // CopyBackWrData carries the line state at the send. A snoop that has taken the line from
  // the requester since the grant leaves its sharer bit clear, and the data goes with Resp I.
  // A drain write-back whose line holds no buffered data (keep clear) also goes with Resp I,
  // which gives the line up and leaves memory as it is.
  logic [N-1:0][3:0] data_opcode;
  logic [N-1:0][2:0] data_resp;
  logic [N-1:0] data_given_up;

  for (genvar e = 0; e < N; e++) begin : g_data_resp
    logic [7:0] copy_sharers;

    assign copy_sharers = copy_q[e].sharers;
    assign data_given_up[e] = !copy_sharers[requester_q[e]];

    always_comb begin
      data_resp[e] = RESP_I;
      data_opcode[e] = DAT_NONCOPYBACKWRDATA;
      if (copyback_q[e]) begin
        data_opcode[e] = DAT_COPYBACKWRDATA;
        if (copy_sharers[requester_q[e]] && !(drain_q[e] && !keep_q[e])) begin
          case (copy_q[e].state)
            ST_UD: data_resp[e] = RESP_UC_PD;
            ST_SD: data_resp[e] = RESP_SD_PD;
            ST_UC: data_resp[e] = RESP_UC;
            ST_SC: data_resp[e] = RESP_SC;
            default: data_resp[e] = RESP_I;
          endcase
        end
      end
    end
  end

  always_comb begin
    d1_hdr = '0;
    d1_line = '0;
    d1_slot = '0;
    d1_keep = 1'b0;
    for (int e = 0; e < N; e++) begin
      if (d1_onehot_q[e]) begin
        d1_hdr.tgt_id = d1_hdr.tgt_id | dbid_src_q[e];
        d1_hdr.txn_id = d1_hdr.txn_id | dbid_q[e];
        d1_hdr.src_id = d1_hdr.src_id | NODE_W'(requester_q[e]);
        d1_hdr.opcode = d1_hdr.opcode | data_opcode[e];
        d1_hdr.resp = d1_hdr.resp | data_resp[e];
        d1_line = d1_line | wdb_line_q[e];
        d1_slot = d1_slot | slot_q[e];
        d1_keep = d1_keep | keep_q[e];
      end
    end
    d1_hdr.src_id = node_base + d1_hdr.src_id;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d1_valid_q <= 1'b0;
      d1_onehot_q <= '0;
      d2_valid_q <= 1'b0;
      d2_onehot_q <= '0;
    end else begin
      if (|dat_pick) begin
        d1_valid_q <= 1'b1;
        d1_onehot_q <= dat_pick;
      end else if (d1_move) begin
        d1_valid_q <= 1'b0;
        d1_onehot_q <= '0;
      end
      if (d1_move) begin
        d2_valid_q <= 1'b1;
        d2_onehot_q <= d1_onehot_q;
      end else if (sb_dat_ready) begin
        d2_valid_q <= 1'b0;
        d2_onehot_q <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (d1_move) begin
      d2_hdr_q <= d1_hdr;
      d2_line_q <= d1_line;
      d2_slot_q <= d1_slot;
      d2_free_q <= !d1_keep;
    end
  end

  // The Resp is settled at the buffer read, not at the pick. A snoop answer from the shadow
  // writes the shadow before it reads the buffer, so whichever of the two reads the line first
  // carries the data.
  always_comb begin
    sb_dat_hdr = d2_hdr_q;
    if (|(d2_onehot_q & data_given_up)) begin
      sb_dat_hdr.resp = RESP_I;
    end
  end

  assign sb_dat_valid = d2_valid_q;
  assign sb_dat_line = d2_line_q;
  assign sb_dat_slot = d2_slot_q;
  assign sb_dat_free = d2_free_q;

  // RETIRE PICK AND MERGE
  // Only the sharer field needs the bypass from wr_q. State, home, NS and sequence bits are
  // replaced, and the line of a slot never changes.
  logic [N-1:0] retire_pick;
  shadow_word_t [N-1:0] merged;

  assign retire_pick = su_busy ? '0 : lowest(done_q);

  for (genvar e = 0; e < N; e++) begin : g_merge
    logic [7:0] base_sharers;
    logic [7:0] merged_sharers;
    logic holds;

    assign base_sharers = hit[e] ? wr_word.sharers : copy_q[e].sharers;
    assign holds = (post_q[e] != ST_I) && !drain_q[e];

    always_comb begin
      merged_sharers = base_sharers;
      merged_sharers[requester_q[e]] = holds;
    end

    always_comb begin
      merged[e].line = copy_q[e].line;
      merged[e].state = post_q[e];
      merged[e].sharers = merged_sharers;
      merged[e].home = tgt_q[e];
      merged[e].ns = ns_q[e];
      merged[e].seq = seq_q[e][SHADOW_SEQ_W-1:0];
    end
  end

  always_comb begin
    ret_word = '0;
    ret_slot = '0;
    for (int e = 0; e < N; e++) begin
      if (retire_pick[e]) begin
        ret_word = ret_word | merged[e];
        ret_slot = ret_slot | slot_q[e];
      end
    end
  end

  assign ret_valid = |retire_pick;
  assign ret_entry = encode(retire_pick);

  // Retire side effects, from wr_q
  logic retire_reserved;

  assign retire_reserved = |(wr_onehot & reserved_q);
  assign rsv_done_valid = retire_reserved;
  assign rsv_done_txnid = txn_of(wr_entry);

  // ENTRY UPDATE
  logic [N-1:0] alloc_onehot;

  assign alloc_onehot = alloc_fire ? free_onehot : '0;

  for (genvar e = 0; e < N; e++) begin : g_entry
    logic [5:0] pend_d;
    logic valid_d;
    logic retiring_d;
    logic rsp_here;
    logic dat_here;
    logic ack_sent;
    logic dat_sent;
    logic fill_here;

    assign rsp_here = rsp_onehot[e];
    assign dat_here = dat_onehot[e];
    assign ack_sent = a2_valid_q && a2_onehot_q[e] && sb_rsp_ready;
    assign dat_sent = d2_valid_q && d2_onehot_q[e] && sb_dat_ready;
    assign fill_here = alc2_valid_q && alc2_onehot_q[e];

    always_comb begin
      pend_d = pend_q[e];
      if (rsp_here) begin
        pend_d = pend_d & ~rsp_clear;
      end
      if (dat_here) begin
        pend_d = pend_d & ~dat_clear;
      end
      if (ack_sent) begin
        pend_d[P_ACK] = 1'b0;
      end
      if (dat_sent) begin
        pend_d[P_WDATA] = 1'b0;
      end
      valid_d = valid_q[e] && !wr_onehot[e] && !drop[e];
      retiring_d = (retiring_q[e] || retire_pick[e]) && !wr_onehot[e];
      if (alloc_onehot[e]) begin
        pend_d = alloc_pend;
        valid_d = 1'b1;
        retiring_d = 1'b0;
      end
    end

    // Control bits
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q[e] <= 1'b0;
        retiring_q[e] <= 1'b0;
        done_q[e] <= 1'b0;
        issued_q[e] <= 1'b0;
        retry_q[e] <= 1'b0;
        cgrant_q[e] <= 1'b0;
        reserved_q[e] <= 1'b0;
        cv_q[e] <= 1'b0;
      end else begin
        valid_q[e] <= valid_d;
        retiring_q[e] <= retiring_d;
        done_q[e] <= valid_d && (pend_d == '0) && !retiring_d;
        if (alloc_onehot[e]) begin
          issued_q[e] <= 1'b0;
          retry_q[e] <= 1'b0;
          cgrant_q[e] <= 1'b0;
          reserved_q[e] <= 1'b0;
          cv_q[e] <= 1'b0;
        end else begin
          if (grant[e]) begin
            issued_q[e] <= 1'b1;
            retry_q[e] <= 1'b0;
            cgrant_q[e] <= 1'b0;
          end else if (s1_cancel && s1_onehot_q[e]) begin
            issued_q[e] <= 1'b0;
          end
          if (retry_onehot[e]) begin
            retry_q[e] <= 1'b1;
            cgrant_q[e] <= |pool_match;
          end else if (credit_onehot[e]) begin
            cgrant_q[e] <= 1'b1;
          end
          if (s1_move && s1_needs_line && s1_onehot_q[e]) begin
            reserved_q[e] <= 1'b1;
          end
          if (fill_here) begin
            cv_q[e] <= 1'b1;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (alloc_onehot[e] || rsp_here || dat_here || ack_sent || dat_sent) begin
        pend_q[e] <= pend_d;
      end
    end

    // Dependency row and column
    always_ff @(posedge clk) begin
      if (alloc_onehot[e]) begin
        dep_q[e] <= match & ~wr_onehot;
      end else if (wr_retire) begin
        dep_q[e] <= dep_q[e] & ~wr_onehot;
      end
    end

    // Shadow copy
    always_ff @(posedge clk) begin
      if (free_onehot[e]) begin
        copy_q[e].line <= alloc_rec.line;
      end
      if (hit[e]) begin
        copy_q[e][TAIL_W-1:0] <= wr_word[TAIL_W-1:0];
      end else if (fill_here) begin
        copy_q[e][TAIL_W-1:0] <= alc2_hit_q ? alc2_tail_q : fill_word[TAIL_W-1:0];
      end
    end

    // Request fields
    // The next free entry copies the allocation record every cycle, so that the wide load
    // enable does not wait for the bank arbitration. A free entry holds no state.
    always_ff @(posedge clk) begin
      if (free_onehot[e]) begin
        slot_q[e] <= alloc_rec.slot;
        pre_q[e] <= alloc_rec.pre_state;
        post_q[e] <= alloc_rec.post_state;
        requester_q[e] <= alloc_rec.requester;
        opcode_q[e] <= alloc_rec.opcode;
        tgt_q[e] <= alloc_rec.tgt_id;
        size_q[e] <= alloc_rec.size;
        order_q[e] <= alloc_rec.order;
        snp_attr_q[e] <= alloc_rec.snp_attr;
        likely_shared_q[e] <= alloc_rec.likely_shared;
        excl_q[e] <= alloc_rec.excl;
        exp_comp_ack_q[e] <= alloc_rec.exp_comp_ack;
        ns_q[e] <= alloc_rec.ns;
        mpam_q[e] <= alloc_rec.mpam;
        seq_q[e] <= alloc_rec.seq;
        wdb_line_q[e] <= alloc_wdb_line;
        drain_q[e] <= alloc_drain;
        keep_q[e] <= alloc_wdb_keep;
        write_q[e] <= alloc_write;
        copyback_q[e] <= alloc_copyback;
        rsvop_q[e] <= alloc_rsvop;
      end
    end

    // Response identifiers for CompAck and write data
    always_ff @(posedge clk) begin
      if (retry_onehot[e]) begin
        pcrd_q[e] <= credit_type_q;
      end
      if (rsp_here && (rsp_keeps_dbid || (rsp_is_comp && !write_q[e]))) begin
        dbid_q[e] <= rxrsp_flit.dbid;
        dbid_src_q[e] <= rxrsp_flit.src_id;
      end else if (dat_here && (rxdat_flit.opcode == DAT_COMPDATA)) begin
        dbid_q[e] <= rxdat_flit.dbid;
        dbid_src_q[e] <= rxdat_flit.home_nid;
      end
    end
  end

  // EVENTS AND STATUS
  logic sb_empty_q;
  logic ev_req_sent_q;
  logic ev_capacity_q;
  logic [SEQ_W-1:0] ev_seq_q;

  assign capacity_error = s1_cancel || pool_overflow;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sb_empty_q <= 1'b1;
      ev_req_sent_q <= 1'b0;
      ev_capacity_q <= 1'b0;
      ev_seq_q <= '0;
    end else begin
      sb_empty_q <= !(|valid_q) && !alloc_fire;
      ev_req_sent_q <= s2_valid_q && txreq_ready && s2_first_q;
      ev_capacity_q <= capacity_error;
      if (capacity_error) begin
        ev_seq_q <= s1_cancel ? s1_seq : '0;
      end
    end
  end

  assign sb_empty = sb_empty_q;
  assign ev_req_sent = ev_req_sent_q;
  assign ev_retire = wr_retire;
  assign ev_capacity_error = ev_capacity_q;
  assign ev_seq = ev_seq_q;

endmodule
