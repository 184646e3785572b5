// Log record decoder with the disarm drain sequencer on its allocation path.
module cre_decoder
  import cre_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // CONTROL AND STATUS
  input  logic                  arm,
  input  logic                  stop,
  input  logic                  sb_empty,
  output logic                  draining,
  output logic                  drain_done,
  output logic                  done,
  output logic                  ev_seq_error,
  output logic                  ev_divergence,
  output logic [SEQ_W-1:0]      ev_seq,

  // FIFO
  input  logic                  fifo_valid,
  output logic                  fifo_ready,
  input  logic [255:0]          fifo_data,

  // ALLOCATION
  output logic                  alloc_valid,
  input  logic                  alloc_ready,
  output req_rec_t              alloc_rec,
  output logic [WDB_LINE_W-1:0] alloc_wdb_line,
  output logic                  alloc_drain,
  output logic                  alloc_wdb_keep,

  // SNOOP-RESPONSE RECORDS
  output logic                  snprec_valid,
  input  logic                  snprec_ready,
  output snp_rec_t              snprec,

  // WRITE-DATA BUFFER
  input  logic                  wdb_free_valid,
  input  logic [WDB_LINE_W-1:0] wdb_free_line,
  output logic                  wdb_take,
  output logic [SLOT_W-1:0]     wdb_take_slot,
  output logic                  dwr_valid,
  input  logic                  dwr_ready,
  output logic [WDB_LINE_W-1:0] dwr_line,
  output logic                  dwr_beat,
  output logic [255:0]          dwr_data,
  output logic                  wdb_flush,
  output logic                  wdb_reclaim,

  // SHADOW READ PORT
  output logic                  drn_rd_valid,
  input  logic                  drn_rd_ready,
  output logic [SLOT_W-1:0]     drn_rd_slot,
  input  logic                  drn_rd_resp_valid,
  input  shadow_word_t          drn_rd_word,

  // DIRTY LINE LOOKUP
  output logic [SLOT_W-1:0]     lk_slot,
  input  logic                  lk_hit,
  input  logic [WDB_LINE_W-1:0] lk_line,
  input  logic [REQR_W-1:0]     lk_owner
);

  typedef enum logic [1:0] {
    HEADER,
    BEAT0,
    BEAT1
  } phase_t;

  // WORD STAGE
  logic word_valid_q;
  logic [255:0] word_q;
  phase_t phase_q;

  // RECORD STATE
  logic started_q;
  logic [SEQ_W-1:0] expected_q;
  logic data_pending_q;                       // a data record waits for its request
  logic [WDB_LINE_W-1:0] data_line_q;
  logic [SLOT_W-1:0] data_slot_q;
  logic end_seen_q;
  logic done_q;
  logic error_q;
  logic ev_seq_error_q;
  logic ev_divergence_q;
  logic [SEQ_W-1:0] ev_seq_q;

  // ALLOCATION REGISTER
  logic alloc_valid_q;
  req_rec_t alloc_rec_q;
  logic [WDB_LINE_W-1:0] alloc_line_q;
  logic alloc_drain_q;
  logic alloc_keep_q;

  // DRAIN
  logic run_enable;
  logic drain_busy;
  logic drain_take;
  logic drain_divergence;
  logic drain_dwr_valid;
  logic [WDB_LINE_W-1:0] drain_dwr_line;
  logic drain_dwr_beat;
  logic inj_valid;
  logic inj_ready;
  req_rec_t inj_rec;
  logic [WDB_LINE_W-1:0] inj_line;
  logic inj_keep;

  cre_drain u_drain (
    .clk            (clk),
    .rst_n          (rst_n),
    .arm            (arm),
    .sb_empty       (sb_empty),
    .alloc_idle     (!alloc_valid_q),
    .run_enable     (run_enable),
    .drain_busy     (drain_busy),
    .drain_done     (drain_done),
    .wdb_flush      (wdb_flush),
    .wdb_reclaim    (wdb_reclaim),
    .ev_divergence  (drain_divergence),
    .rd_valid       (drn_rd_valid),
    .rd_ready       (drn_rd_ready),
    .rd_slot        (drn_rd_slot),
    .rd_resp_valid  (drn_rd_resp_valid),
    .rd_word        (drn_rd_word),
    .lk_slot        (lk_slot),
    .lk_hit         (lk_hit),
    .lk_line        (lk_line),
    .lk_owner       (lk_owner),
    .wdb_free_valid (wdb_free_valid),
    .wdb_free_line  (wdb_free_line),
    .wdb_take       (drain_take),
    .dwr_valid      (drain_dwr_valid),
    .dwr_ready      (dwr_ready),
    .dwr_line       (drain_dwr_line),
    .dwr_beat       (drain_dwr_beat),
    .inj_valid      (inj_valid),
    .inj_ready      (inj_ready),
    .inj_rec        (inj_rec),
    .inj_line       (inj_line),
    .inj_keep       (inj_keep)
  );

  // DECODE
  logic running;
  logic [1:0] kind;
  logic [3:0] ctrl_code;
  logic [SEQ_W-1:0] word_seq;
  req_rec_t word_req;
  logic in_header;
  logic is_ctrl;
  logic is_req;
  logic is_snp;
  logic is_data;
  logic is_end;
  logic seq_ok;
  logic order_bad;
  logic record_error;
  logic alloc_free;
  logic consume;
  logic take_word_request;

  assign running = arm && run_enable && !stop && !error_q && !end_seen_q;
  assign kind = word_q[255:254];
  assign ctrl_code = word_q[253:250];
  assign word_seq = word_q[253:222];

  always_comb begin
    word_req = req_rec_t'(word_q);
    word_req.zero = '0;
  end

  assign in_header = word_valid_q && running && (phase_q == HEADER);
  assign is_ctrl = in_header && (kind == REC_CTRL);
  assign is_req = in_header && (kind == REC_REQ);
  assign is_snp = in_header && (kind == REC_SNP);
  assign is_data = in_header && (kind == REC_DATA);
  assign is_end = is_ctrl && (ctrl_code == CTRL_END);

  // The first record after arming sets the sequence base.
  assign seq_ok = !started_q || (word_seq == expected_q);

  // A data record must stand directly before a request with has_data on the same slot. A
  // control word carries no sequence number, so it fails only on the order.
  always_comb begin
    order_bad = 1'b0;
    if (is_req) begin
      order_bad = (word_req.has_data != data_pending_q) || (word_req.has_data && (word_req.slot != data_slot_q));
    end
    if (is_snp || is_data || is_ctrl) begin
      order_bad = data_pending_q;
    end
  end

  assign record_error = ((is_req || is_snp || is_data) && (!seq_ok || order_bad)) || (is_ctrl && order_bad);
  assign alloc_free = !alloc_valid_q || alloc_ready;

  // Consumption ignores the sequence check to keep fifo_ready shallow. A word that fails the
  // check is never delivered, and the decoder stops on the next edge.
  always_comb begin
    consume = 1'b0;
    if (word_valid_q && running) begin
      case (phase_q)
        HEADER: begin
          case (kind)
            REC_CTRL: consume = 1'b1;
            REC_REQ: consume = alloc_free;
            REC_SNP: consume = snprec_ready;
            default: consume = wdb_free_valid;
          endcase
        end
        default: consume = dwr_ready;
      endcase
    end
  end

  assign fifo_ready = !arm || (running && (!word_valid_q || consume));
  assign take_word_request = is_req && seq_ok && !order_bad && alloc_free;

  // WORD REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid_q <= 1'b0;
      phase_q <= HEADER;
    end else if (!arm) begin
      word_valid_q <= 1'b0;
      phase_q <= HEADER;
    end else begin
      if (fifo_valid && fifo_ready) begin
        word_valid_q <= 1'b1;
      end else if (consume) begin
        word_valid_q <= 1'b0;
      end
      if (consume) begin
        case (phase_q)
          HEADER: begin
            if (kind == REC_DATA) begin
              phase_q <= BEAT0;
            end
          end
          BEAT0: phase_q <= BEAT1;
          default: phase_q <= HEADER;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (arm && fifo_valid && fifo_ready) begin
      word_q <= fifo_data;
    end
  end

  // SEQUENCE, ORDER AND END
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started_q <= 1'b0;
      expected_q <= '0;
      data_pending_q <= 1'b0;
      end_seen_q <= 1'b0;
      done_q <= 1'b0;
      error_q <= 1'b0;
      ev_seq_error_q <= 1'b0;
      ev_divergence_q <= 1'b0;
      ev_seq_q <= '0;
    end else begin
      ev_seq_error_q <= 1'b0;
      ev_divergence_q <= drain_divergence;
      if (!arm) begin
        started_q <= 1'b0;
        data_pending_q <= 1'b0;
        error_q <= 1'b0;
      end else begin
        if ((is_req || is_snp || is_data) && consume && !record_error) begin
          started_q <= 1'b1;
          expected_q <= word_seq + 1'b1;
        end
        if (is_data && wdb_free_valid && !record_error) begin
          data_pending_q <= 1'b1;
        end else if (take_word_request) begin
          data_pending_q <= 1'b0;
        end
        // A control word out of place reports the number that the missing request should carry
        if (record_error) begin
          error_q <= 1'b1;
          ev_seq_error_q <= 1'b1;
          ev_seq_q <= is_ctrl ? expected_q : word_seq;
        end
      end

      // A drain divergence belongs to no record.
      if (drain_divergence) begin
        ev_seq_q <= '0;
      end

      // End and done hold through the drain and clear when the engine is armed again.
      if (arm && drain_done) begin
        end_seen_q <= 1'b0;
        done_q <= 1'b0;
      end else begin
        if (is_end && !order_bad) begin
          end_seen_q <= 1'b1;
        end
        if (end_seen_q && run_enable && !alloc_valid_q && sb_empty) begin
          done_q <= 1'b1;
        end
      end
    end
  end

  // A data header keeps its slot where a request record does.
  always_ff @(posedge clk) begin
    if (is_data && wdb_free_valid) begin
      data_line_q <= wdb_free_line;
      data_slot_q <= word_req.slot;
    end
  end

  // ALLOCATION REGISTER
  assign inj_ready = alloc_free && !take_word_request;

  // A request still held when the engine is disarmed is dropped without a handshake.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_valid_q <= 1'b0;
      alloc_drain_q <= 1'b0;
    end else if (take_word_request) begin
      alloc_valid_q <= 1'b1;
      alloc_drain_q <= 1'b0;
    end else if (inj_valid && inj_ready) begin
      alloc_valid_q <= 1'b1;
      alloc_drain_q <= 1'b1;
    end else if (alloc_ready || (!arm && !alloc_drain_q)) begin
      alloc_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_word_request) begin
      alloc_rec_q <= word_req;
      alloc_line_q <= data_line_q;
      alloc_keep_q <= 1'b0;
    end else if (inj_valid && inj_ready) begin
      alloc_rec_q <= inj_rec;
      alloc_line_q <= inj_line;
      alloc_keep_q <= inj_keep;
    end
  end

  // OUTPUTS
  assign alloc_valid = alloc_valid_q;
  assign alloc_rec = alloc_rec_q;
  assign alloc_wdb_line = alloc_line_q;
  assign alloc_drain = alloc_drain_q;
  assign alloc_wdb_keep = alloc_keep_q;

  assign snprec_valid = is_snp && !record_error;
  assign snprec = snp_rec_t'(word_q);

  assign wdb_take = (is_data && seq_ok && !order_bad && wdb_free_valid) || drain_take;
  assign wdb_take_slot = drain_busy ? lk_slot : word_req.slot;
  // The drain writes zero beats while the decoder is stopped.
  assign dwr_valid = (word_valid_q && running && (phase_q != HEADER)) || drain_dwr_valid;
  assign dwr_line = drain_busy ? drain_dwr_line : data_line_q;
  assign dwr_beat = drain_busy ? drain_dwr_beat : (phase_q == BEAT1);
  assign dwr_data = drain_busy ? 256'b0 : word_q;

  assign draining = drain_busy;
  assign done = done_q;
  assign ev_seq_error = ev_seq_error_q;
  assign ev_divergence = ev_divergence_q;
  assign ev_seq = ev_seq_q;

endmodule
