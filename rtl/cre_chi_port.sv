// CHI Issue E requester port with link layer and write-data buffer.
module cre_chi_port
  import cre_pkg::*;
#(
  parameter int SB_ENTRIES = 32
) (
  input  logic                        clk_free,
  input  logic                        clk_gated,
  input  logic                        rst_n,
  input  logic                        port_rst_n,

  // CONTROL
  input  logic [NODE_W-1:0]           node_base,
  input  logic                        idle_mode,
  input  logic                        idle_mode_next,       // idle_mode one cycle ahead
  input  logic                        engine_idle,          // disarmed and idle
  input  logic                        link_run,
  input  logic                        snoop_busy,
  output logic                        tx_link_up,
  output logic                        rx_link_up,
  output logic                        port_busy,

  // CHI TRANSMIT PINS
  output logic                        chi_txreq_flitpend,
  output logic                        chi_txreq_flitv,
  output logic [REQ_FLIT_W-1:0]       chi_txreq_flit,
  input  logic                        chi_txreq_lcrdv,
  output logic                        chi_txrsp_flitpend,
  output logic                        chi_txrsp_flitv,
  output logic [RSP_FLIT_W-1:0]       chi_txrsp_flit,
  input  logic                        chi_txrsp_lcrdv,
  output logic                        chi_txdat_flitpend,
  output logic                        chi_txdat_flitv,
  output logic [DAT_FLIT_W-1:0]       chi_txdat_flit,
  input  logic                        chi_txdat_lcrdv,

  // CHI RECEIVE PINS
  input  logic                        chi_rxrsp_flitv,
  input  logic [RSP_FLIT_W-1:0]       chi_rxrsp_flit,
  output logic                        chi_rxrsp_lcrdv,
  input  logic                        chi_rxdat_flitv,
  input  logic [DAT_FLIT_W-1:0]       chi_rxdat_flit,
  output logic                        chi_rxdat_lcrdv,
  input  logic                        chi_rxsnp_flitv,
  input  logic [SNP_FLIT_W-1:0]       chi_rxsnp_flit,
  output logic                        chi_rxsnp_lcrdv,

  // CHI LINK PINS
  output logic                        chi_txlinkactivereq,
  input  logic                        chi_txlinkactiveack,
  input  logic                        chi_rxlinkactivereq,
  output logic                        chi_rxlinkactiveack,
  output logic                        chi_txsactive,
  input  logic                        chi_rxsactive,

  // SCOREBOARD
  input  logic                        txreq_valid,
  output logic                        txreq_ready,
  input  req_flit_t                   txreq_flit,
  input  logic                        sb_rsp_valid,
  output logic                        sb_rsp_ready,
  input  rsp_flit_t                   sb_rsp_flit,
  input  logic                        sb_dat_valid,
  output logic                        sb_dat_ready,
  input  logic [WDB_LINE_W-1:0]       sb_dat_line,
  input  logic [SLOT_W-1:0]           sb_dat_slot,
  input  logic                        sb_dat_free,
  input  dat_flit_t                   sb_dat_hdr,
  input  logic                        rsv_req,
  input  logic [TXN_W-1:0]            rsv_txnid,
  input  logic [SLOT_W-1:0]           rsv_slot,
  input  logic [REQR_W-1:0]           rsv_owner,
  output logic                        rsv_ok,
  input  logic                        rsv_done_valid,
  input  logic [TXN_W-1:0]            rsv_done_txnid,
  output logic                        rxrsp_valid,
  output rsp_flit_t                   rxrsp_flit,
  output logic                        rxdat_valid,
  output dat_flit_t                   rxdat_flit,

  // DIRTY LINE LOOKUP
  input  logic [1:0][SLOT_W-1:0]      lk_slot,
  output logic [1:0]                  lk_hit,
  output logic [1:0][WDB_LINE_W-1:0]  lk_line,
  output logic [1:0][REQR_W-1:0]      lk_owner,

  // DECODER
  output logic                        wdb_free_valid,
  output logic [WDB_LINE_W-1:0]       wdb_free_line,
  input  logic                        wdb_take,
  input  logic [SLOT_W-1:0]           wdb_take_slot,
  input  logic                        dwr_valid,
  output logic                        dwr_ready,
  input  logic [WDB_LINE_W-1:0]       dwr_line,
  input  logic                        dwr_beat,
  input  logic [255:0]                dwr_data,
  input  logic                        wdb_flush,
  input  logic                        wdb_reclaim,

  // RECONSTRUCTOR
  output logic                        snp_valid,
  input  logic                        snp_ready,
  output snp_flit_t                   snp_flit,
  input  logic                        rc_rsp_valid,
  output logic                        rc_rsp_ready,
  input  rsp_flit_t                   rc_rsp_flit,
  input  logic                        rc_dat_valid,
  output logic                        rc_dat_ready,
  input  logic [WDB_LINE_W-1:0]       rc_dat_line,
  output logic                        rc_dat_held,
  input  logic                        rc_dat_free,
  input  logic                        rc_dat_drop,
  input  dat_flit_t                   rc_dat_hdr
);

  localparam int SNP_DEPTH = 2;

  // ENGINE CLOCK STATE
  // Units on the gated root keep their last outputs while that root is stopped. Their
  // handshakes are ignored until idle_mode has been low for two cycles, which covers the
  // clock gate opening. engine_on is registered from idle_mode_next, because it qualifies
  // every handshake with the gated units and so starts paths that reach the FIFO macros.
  logic idle_last_q;
  logic engine_on;
  logic engine_on_next;

  assign engine_on_next = !idle_mode_next && !idle_mode && !idle_last_q;

  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      idle_last_q <= 1'b1;
      engine_on <= 1'b0;
    end else begin
      idle_last_q <= idle_mode;
      engine_on <= engine_on_next;
    end
  end

  // Snoops follow the engine's idle state, not the gate, so one that comes during a reset
  // stretch goes to the idle responder and never waits for the shadow clear. A snoop that the
  // reconstructor takes in the cycle that the engine goes idle makes it busy again.
  logic idle_q;

  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      idle_q <= 1'b1;
    end else begin
      idle_q <= engine_idle;
    end
  end

  // RECEIVE PORT REGISTERS
  logic rxrsp_flitv_q;
  logic rxdat_flitv_q;
  logic rxsnp_flitv_q;
  snp_flit_t rxsnp_flit_q;
  rsp_flit_t rxrsp_flit_q;
  dat_flit_t rxdat_flit_q;

  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      rxrsp_flitv_q <= 1'b0;
      rxdat_flitv_q <= 1'b0;
      rxsnp_flitv_q <= 1'b0;
    end else begin
      rxrsp_flitv_q <= chi_rxrsp_flitv;
      rxdat_flitv_q <= chi_rxdat_flitv;
      rxsnp_flitv_q <= chi_rxsnp_flitv;
    end
  end

  always_ff @(posedge clk_free) begin
    if (chi_rxsnp_flitv) begin
      rxsnp_flit_q <= chi_rxsnp_flit;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (chi_rxrsp_flitv) begin
      rxrsp_flit_q <= chi_rxrsp_flit;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (chi_rxdat_flitv) begin
      rxdat_flit_q <= chi_rxdat_flit;
    end
  end

  // RESPONSE AND DATA BROADCAST
  assign rxrsp_valid = rxrsp_flitv_q && engine_on && (rxrsp_flit_q.opcode != RSP_LCRDRETURN);
  assign rxrsp_flit = rxrsp_flit_q;
  assign rxdat_valid = rxdat_flitv_q && engine_on && (rxdat_flit_q.opcode != DAT_LCRDRETURN);
  assign rxdat_flit = rxdat_flit_q;

  // SNOOP QUEUE
  logic [1:0] snp_count_q;
  logic snp_head_q;
  snp_flit_t snp_entry_q [SNP_DEPTH];
  logic snp_push;
  logic snp_pop;
  logic snp_pending;
  logic snp_write_index;
  logic idle_answer;

  assign snp_push = rxsnp_flitv_q && (rxsnp_flit_q.opcode != SNP_LCRDRETURN);
  assign snp_pending = snp_count_q != 2'd0;
  assign snp_flit = snp_entry_q[snp_head_q];
  assign snp_valid = snp_pending && engine_on && !idle_q;
  assign snp_pop = (snp_valid && snp_ready) || idle_answer;
  assign snp_write_index = (snp_count_q == 2'd1) ? !snp_head_q : snp_head_q;

  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      snp_count_q <= '0;
      snp_head_q <= 1'b0;
    end else begin
      snp_count_q <= snp_count_q + 2'(snp_push) - 2'(snp_pop);
      if (snp_pop) begin
        snp_head_q <= !snp_head_q;
      end
    end
  end

  always_ff @(posedge clk_free) begin
    for (int e = 0; e < SNP_DEPTH; e++) begin
      if (snp_push && snp_write_index == e[0]) begin
        snp_entry_q[e] <= rxsnp_flit_q;
      end
    end
  end

  // LINK STATE
  logic tx_want;
  logic tx_run;
  logic tx_run_next;
  logic tx_deactivate;
  logic tx_active;
  logic rx_run;
  logic rx_credits_clear;
  logic engine_work;
  logic wdb_busy;
  logic beat_valid;
  logic txlinkactivereq;
  logic rxlinkactiveack;

  assign engine_work = engine_on
                    && (txreq_valid || sb_rsp_valid || rc_rsp_valid || sb_dat_valid || rc_dat_valid || wdb_busy || snoop_busy);
  // RXSACTIVE keeps only the receive link out of STOP. It does not hold the transmit link up,
  // so a mesh that keeps it high cannot keep the engine clock running.
  assign tx_want = link_run || snp_pending || engine_work;

  cre_chi_link u_link (
    .clk                 (clk_free),
    .rst_n               (rst_n),
    .tx_want             (tx_want),
    .tx_run              (tx_run),
    .tx_run_next         (tx_run_next),
    .tx_deactivate       (tx_deactivate),
    .tx_active           (tx_active),
    .rx_credits_clear    (rx_credits_clear),
    .rx_run              (rx_run),
    .chi_txlinkactivereq (txlinkactivereq),
    .chi_txlinkactiveack (chi_txlinkactiveack),
    .chi_rxlinkactivereq (chi_rxlinkactivereq),
    .chi_rxlinkactiveack (rxlinkactiveack),
    .chi_rxsactive       (chi_rxsactive)
  );

  assign tx_link_up = tx_run;
  assign rx_link_up = rx_run;
  assign port_busy = wdb_busy;

  // RECEIVE CREDITS
  // Responses and data are consumed in the cycle after they arrive, so those channels run
  // on the full fifteen credits. Snoop credits never exceed the free snoop queue entries.
  logic rxrsp_clear;
  logic rxdat_clear;
  logic rxsnp_clear;
  logic rxrsp_lcrdv;
  logic rxdat_lcrdv;
  logic rxsnp_lcrdv;
  logic [3:0] snp_limit;

  assign snp_limit = 4'(SNP_DEPTH) - 4'(snp_count_q);

  cre_chi_rx_credit u_rxrsp_credit (
    .clk           (clk_free),
    .rst_n         (rst_n),
    .run           (rx_run),
    .limit         (4'd15),
    .flit_received (rxrsp_flitv_q),
    .lcrdv         (rxrsp_lcrdv),
    .clear         (rxrsp_clear)
  );

  cre_chi_rx_credit u_rxdat_credit (
    .clk           (clk_free),
    .rst_n         (rst_n),
    .run           (rx_run),
    .limit         (4'd15),
    .flit_received (rxdat_flitv_q),
    .lcrdv         (rxdat_lcrdv),
    .clear         (rxdat_clear)
  );

  cre_chi_rx_credit u_rxsnp_credit (
    .clk           (clk_free),
    .rst_n         (rst_n),
    .run           (rx_run),
    .limit         (snp_limit),
    .flit_received (rxsnp_flitv_q),
    .lcrdv         (rxsnp_lcrdv),
    .clear         (rxsnp_clear)
  );

  assign rx_credits_clear = rxrsp_clear && rxdat_clear && rxsnp_clear;

  // TRANSMIT CREDITS
  logic req_credit;
  logic rsp_credit;
  logic dat_credit;
  logic dat_credit_next;
  logic req_take;
  logic rsp_take;
  logic dat_take;

  /* verilator lint_off PINCONNECTEMPTY */
  cre_chi_tx_credit u_txreq_credit (
    .clk             (clk_free),
    .rst_n           (rst_n),
    .chi_lcrdv       (chi_txreq_lcrdv),
    .take            (req_take),
    .has_credit      (req_credit),
    .has_credit_next ()
  );

  cre_chi_tx_credit u_txrsp_credit (
    .clk             (clk_free),
    .rst_n           (rst_n),
    .chi_lcrdv       (chi_txrsp_lcrdv),
    .take            (rsp_take),
    .has_credit      (rsp_credit),
    .has_credit_next ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  cre_chi_tx_credit u_txdat_credit (
    .clk             (clk_free),
    .rst_n           (rst_n),
    .chi_lcrdv       (chi_txdat_lcrdv),
    .take            (dat_take),
    .has_credit      (dat_credit),
    .has_credit_next (dat_credit_next)
  );

  // TXREQ
  logic req_load;
  logic req_return;
  logic txreq_flitv_q;
  req_flit_t txreq_flit_q;

  assign txreq_ready = tx_run && req_credit && engine_on;
  assign req_load = txreq_valid && txreq_ready;
  assign req_return = tx_deactivate && req_credit;
  assign req_take = req_load || req_return;

  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      txreq_flitv_q <= 1'b0;
    end else begin
      txreq_flitv_q <= req_take;
    end
  end

  // A link credit is returned with an all-zero flit, whose opcode is LCrdReturn.
  always_ff @(posedge clk_free) begin
    if (req_take) begin
      txreq_flit_q <= req_return ? '0 : txreq_flit;
    end
  end

  // TXRSP
  logic rsp_can;
  logic rc_rsp_load;
  logic sb_rsp_load;
  logic rsp_return;
  logic txrsp_flitv_q;
  rsp_flit_t txrsp_flit_q;
  rsp_flit_t idle_flit;

  assign rsp_can = tx_run && rsp_credit;
  assign rc_rsp_ready = rsp_can && engine_on;
  assign sb_rsp_ready = rsp_can && engine_on && !rc_rsp_valid;
  assign rc_rsp_load = rc_rsp_valid && rc_rsp_ready;
  assign sb_rsp_load = sb_rsp_valid && sb_rsp_ready;
  assign idle_answer = rsp_can && idle_q && snp_pending;
  assign rsp_return = tx_deactivate && rsp_credit;
  assign rsp_take = rc_rsp_load || sb_rsp_load || idle_answer || rsp_return;

  // The idle responder answers every snoop SnpResp I from the first node ID.
  always_comb begin
    idle_flit = '0;
    idle_flit.opcode = RSP_SNPRESP;
    idle_flit.resp = RESP_I;
    idle_flit.txn_id = snp_flit.txn_id;
    idle_flit.src_id = node_base;
    idle_flit.tgt_id = snp_flit.src_id;
    idle_flit.qos = snp_flit.qos;
  end

  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      txrsp_flitv_q <= 1'b0;
    end else begin
      txrsp_flitv_q <= rsp_take;
    end
  end

  always_ff @(posedge clk_free) begin
    if (rsp_take) begin
      if (rsp_return) begin
        txrsp_flit_q <= '0;
      end else if (idle_answer) begin
        txrsp_flit_q <= idle_flit;
      end else if (rc_rsp_load) begin
        txrsp_flit_q <= rc_rsp_flit;
      end else begin
        txrsp_flit_q <= sb_rsp_flit;
      end
    end
  end

  // TXDAT
  logic beat_ready;
  logic dat_load;
  logic dat_return;
  logic txdat_flitv_q;
  dat_flit_t beat_flit;
  dat_flit_t txdat_flit_q;

  // beat_ready is registered from the next-state terms of tx_run, dat_credit and engine_on,
  // so it has their AND in every cycle. It sets the buffer's macro access in the same cycle,
  // and a late one reached both buffer macros and, through dwr_ready, the FIFO macros.
  logic beat_ready_q;

  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      beat_ready_q <= 1'b0;
    end else begin
      beat_ready_q <= tx_run_next && dat_credit_next && engine_on_next;
    end
  end

  assign beat_ready = beat_ready_q;
  assign dat_load = beat_valid && beat_ready;
  assign dat_return = tx_deactivate && dat_credit;
  assign dat_take = dat_load || dat_return;

  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      txdat_flitv_q <= 1'b0;
    end else begin
      txdat_flitv_q <= dat_take;
    end
  end

  always_ff @(posedge clk_free) begin
    if (dat_take) begin
      txdat_flit_q <= dat_return ? '0 : beat_flit;
    end
  end

  // FLIT PENDING AND SACTIVE
  // FLITPEND is held for as long as the transmit link is out of STOP, which always covers
  // the cycle before a flit.
  logic [2:0] flitpend_q;
  logic txsactive_q;

  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      flitpend_q <= '0;
      txsactive_q <= 1'b0;
    end else begin
      flitpend_q <= {3{tx_active}};
      txsactive_q <= link_run || snp_pending || engine_work;
    end
  end

  // CONTROL PINS
  // Each control output falls with the asserting edge of the reset. The gating takes the
  // reset synchronizer's port copy, because the domain reset net is too slow for the output
  // budget.
  assign chi_txreq_flitpend = flitpend_q[0] && port_rst_n;
  assign chi_txreq_flitv = txreq_flitv_q && port_rst_n;
  assign chi_txrsp_flitpend = flitpend_q[1] && port_rst_n;
  assign chi_txrsp_flitv = txrsp_flitv_q && port_rst_n;
  assign chi_txdat_flitpend = flitpend_q[2] && port_rst_n;
  assign chi_txdat_flitv = txdat_flitv_q && port_rst_n;
  assign chi_txsactive = txsactive_q && port_rst_n;
  assign chi_txlinkactivereq = txlinkactivereq && port_rst_n;
  assign chi_rxlinkactiveack = rxlinkactiveack && port_rst_n;
  assign chi_rxrsp_lcrdv = rxrsp_lcrdv && port_rst_n;
  assign chi_rxdat_lcrdv = rxdat_lcrdv && port_rst_n;
  assign chi_rxsnp_lcrdv = rxsnp_lcrdv && port_rst_n;

  // FLIT PINS
  assign chi_txreq_flit = txreq_flit_q;
  assign chi_txrsp_flit = txrsp_flit_q;
  assign chi_txdat_flit = txdat_flit_q;

  // WRITE-DATA BUFFER
  cre_wdb #(
    .SB_ENTRIES (SB_ENTRIES)
  ) u_wdb (
    .clk                 (clk_gated),
    .rst_n               (rst_n),
    .wdb_free_valid      (wdb_free_valid),
    .wdb_free_line       (wdb_free_line),
    .wdb_take            (wdb_take),
    .wdb_take_slot       (wdb_take_slot),
    .dwr_valid           (dwr_valid),
    .dwr_ready           (dwr_ready),
    .dwr_line            (dwr_line),
    .dwr_beat            (dwr_beat),
    .dwr_data            (dwr_data),
    .wdb_flush           (wdb_flush),
    .wdb_reclaim         (wdb_reclaim),
    .rsv_req             (rsv_req),
    .rsv_txnid           (rsv_txnid),
    .rsv_slot            (rsv_slot),
    .rsv_owner           (rsv_owner),
    .rsv_ok              (rsv_ok),
    .rsv_done_valid      (rsv_done_valid),
    .rsv_done_txnid      (rsv_done_txnid),
    .lk_slot             (lk_slot),
    .lk_hit              (lk_hit),
    .lk_line             (lk_line),
    .lk_owner            (lk_owner),
    .sb_dat_valid        (sb_dat_valid),
    .sb_dat_ready        (sb_dat_ready),
    .sb_dat_line         (sb_dat_line),
    .sb_dat_slot         (sb_dat_slot),
    .sb_dat_free         (sb_dat_free),
    .sb_dat_hdr          (sb_dat_hdr),
    .rc_dat_valid        (rc_dat_valid),
    .rc_dat_ready        (rc_dat_ready),
    .rc_dat_line         (rc_dat_line),
    .rc_dat_held         (rc_dat_held),
    .rc_dat_free         (rc_dat_free),
    .rc_dat_drop         (rc_dat_drop),
    .rc_dat_hdr          (rc_dat_hdr),
    .rxdat_valid         (rxdat_valid),
    .rxdat_flit          (rxdat_flit_q),
    .beat_valid          (beat_valid),
    .beat_ready          (beat_ready),
    .beat_flit           (beat_flit),
    .busy                (wdb_busy)
  );

endmodule
