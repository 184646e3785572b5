// Coherent-traffic replay engine with its clock controllers, reset synchronizers and units.
module dunnart_cre
  import cre_pkg::*;
#(
  parameter int SB_ENTRIES = 30
) (
  // CLOCKS AND RESETS
  input  logic                  mesh_clk,
  input  logic                  trace_clk,
  input  logic                  apb_clk,
  input  logic                  scan_clk,
  input  logic                  mesh_rst_n,
  input  logic                  trace_rst_n,
  input  logic                  apb_rst_n,

  // TRACE STREAM
  input  logic                  trace_valid,
  input  logic [255:0]          trace_data,
  output logic                  trace_ready,

  // CHI TRANSMIT
  output logic                  chi_txreq_flitpend,
  output logic                  chi_txreq_flitv,
  output logic [REQ_FLIT_W-1:0] chi_txreq_flit,
  input  logic                  chi_txreq_lcrdv,
  output logic                  chi_txrsp_flitpend,
  output logic                  chi_txrsp_flitv,
  output logic [RSP_FLIT_W-1:0] chi_txrsp_flit,
  input  logic                  chi_txrsp_lcrdv,
  output logic                  chi_txdat_flitpend,
  output logic                  chi_txdat_flitv,
  output logic [DAT_FLIT_W-1:0] chi_txdat_flit,
  input  logic                  chi_txdat_lcrdv,

  // CHI RECEIVE
  input  logic                  chi_rxrsp_flitpend,
  input  logic                  chi_rxrsp_flitv,
  input  logic [RSP_FLIT_W-1:0] chi_rxrsp_flit,
  output logic                  chi_rxrsp_lcrdv,
  input  logic                  chi_rxdat_flitpend,
  input  logic                  chi_rxdat_flitv,
  input  logic [DAT_FLIT_W-1:0] chi_rxdat_flit,
  output logic                  chi_rxdat_lcrdv,
  input  logic                  chi_rxsnp_flitpend,
  input  logic                  chi_rxsnp_flitv,
  input  logic [SNP_FLIT_W-1:0] chi_rxsnp_flit,
  output logic                  chi_rxsnp_lcrdv,

  // CHI LINK
  output logic                  chi_txlinkactivereq,
  input  logic                  chi_txlinkactiveack,
  input  logic                  chi_rxlinkactivereq,
  output logic                  chi_rxlinkactiveack,
  output logic                  chi_txsactive,
  input  logic                  chi_rxsactive,

  // APB
  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [11:0]           apb_paddr,
  input  logic [31:0]           apb_pwdata,
  input  logic [3:0]            apb_pstrb,
  input  logic [2:0]            apb_pprot,
  output logic [31:0]           apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,

  // SCAN AND TEST
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic                  test_capture_sel,
  input  logic [15:0]           scan_in,
  output logic [15:0]           scan_out
);

  // Scan chains are stitched after placement, and the receivers may ignore FLITPEND.
  // The pins below therefore have no load in RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_pins;
  assign unused_pins = ^{scan_in, apb_pprot, apb_paddr[1:0], apb_pwdata[31:16], apb_pstrb[3:2],
                         chi_rxrsp_flitpend, chi_rxdat_flitpend, chi_rxsnp_flitpend};
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_out = '0;

  // CLOCK ROOTS
  logic mesh_clk_gated;
  logic mesh_clk_free;
  logic trace_clk_gated;
  logic trace_clk_free;
  logic apb_clk_root;
  logic mesh_enable_q;
  logic trace_enable_q;

  cre_occ #(.CAPTURE_SEL(1'b0)) u_occ_mesh (
    .pll_clk          (mesh_clk),
    .scan_clk         (scan_clk),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .test_capture_sel (test_capture_sel),
    .func_enable      (mesh_enable_q),
    .clk_gated        (mesh_clk_gated),
    .clk_free         (mesh_clk_free)
  );

  cre_occ #(.CAPTURE_SEL(1'b1)) u_occ_trace (
    .pll_clk          (trace_clk),
    .scan_clk         (scan_clk),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .test_capture_sel (test_capture_sel),
    .func_enable      (trace_enable_q),
    .clk_gated        (trace_clk_gated),
    .clk_free         (trace_clk_free)
  );

  // The apb domain gets no capture pulses, so its mux follows the raw test_mode pin.
  cre_clock_mux u_apb_mux (
    .clk0    (apb_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (apb_clk_root)
  );

  // RESET SYNCHRONIZERS
  logic mesh_rst_n_sync;
  logic trace_rst_n_sync;
  logic apb_rst_n_sync;
  logic mesh_port_rst_n;                        // port control outputs only
  logic trace_port_rst_n;
  logic apb_port_rst_n;
  logic mesh_trace_rst_n;                       // trace reset seen in the mesh domain
  logic trace_mesh_rst_n;                       // mesh reset seen in the trace domain
  logic apb_mesh_rst_n;                         // mesh reset seen in the apb domain

  cre_reset_sync #(.PORT_COPY(1'b1)) u_mesh_rst_sync (
    .clk            (mesh_clk_free),
    .rst_n_in       (mesh_rst_n),
    .test_mode      (test_mode),
    .rst_n_out      (mesh_rst_n_sync),
    .port_rst_n_out (mesh_port_rst_n)
  );

  cre_reset_sync #(.PORT_COPY(1'b1)) u_trace_rst_sync (
    .clk            (trace_clk_free),
    .rst_n_in       (trace_rst_n),
    .test_mode      (test_mode),
    .rst_n_out      (trace_rst_n_sync),
    .port_rst_n_out (trace_port_rst_n)
  );

  cre_reset_sync #(.PORT_COPY(1'b1)) u_apb_rst_sync (
    .clk            (apb_clk_root),
    .rst_n_in       (apb_rst_n),
    .test_mode      (test_mode),
    .rst_n_out      (apb_rst_n_sync),
    .port_rst_n_out (apb_port_rst_n)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  cre_reset_sync u_trace_rst_mesh_sync (
    .clk            (mesh_clk_free),
    .rst_n_in       (trace_rst_n),
    .test_mode      (test_mode),
    .rst_n_out      (mesh_trace_rst_n),
    .port_rst_n_out ()
  );

  cre_reset_sync u_mesh_rst_trace_sync (
    .clk            (trace_clk_free),
    .rst_n_in       (mesh_rst_n),
    .test_mode      (test_mode),
    .rst_n_out      (trace_mesh_rst_n),
    .port_rst_n_out ()
  );

  cre_reset_sync u_mesh_rst_apb_sync (
    .clk            (apb_clk_root),
    .rst_n_in       (mesh_rst_n),
    .test_mode      (test_mode),
    .rst_n_out      (apb_mesh_rst_n),
    .port_rst_n_out ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // GATED ROOT ENABLES
  // Each gated root stays open during a reset of either FIFO domain and for 16 cycles after it,
  // so the synchronous resets behind the gate take effect even while the engine is disarmed.
  logic       arm;
  logic       busy;
  logic       engine_idle;                      // disarmed and idle
  logic       write_busy;
  logic       mesh_in_reset;
  logic       trace_in_reset;
  logic [3:0] mesh_stretch_q;
  logic       mesh_enable_d;
  logic [3:0] trace_stretch_q;

  assign mesh_in_reset = ~(mesh_rst_n_sync & mesh_trace_rst_n);
  assign mesh_enable_d = ~engine_idle | mesh_in_reset | (mesh_stretch_q != 4'd0);
  assign trace_in_reset = ~(trace_rst_n_sync & trace_mesh_rst_n);

  always_ff @(posedge mesh_clk_free) begin
    if (mesh_in_reset)
      mesh_stretch_q <= 4'd15;
    else if (mesh_stretch_q != 4'd0)
      mesh_stretch_q <= mesh_stretch_q - 4'd1;
    mesh_enable_q <= mesh_enable_d;
  end

  always_ff @(posedge trace_clk_free) begin
    if (trace_in_reset)
      trace_stretch_q <= 4'd15;
    else if (trace_stretch_q != 4'd0)
      trace_stretch_q <= trace_stretch_q - 4'd1;
    trace_enable_q <= write_busy | trace_in_reset | (trace_stretch_q != 4'd0);
  end

  // UNIT SIGNALS
  logic [NODE_W-1:0]     node_base;
  logic [15:0]           snp_wait;
  logic                  stop;
  logic                  draining;
  logic                  drain_done;
  logic                  done;
  logic                  sb_empty;
  logic                  read_busy;
  logic                  port_busy;
  logic                  snoop_busy;
  logic                  tx_link_up;
  logic                  rx_link_up;
  logic                  trace_ready_q;
  logic                  apb_pready_q;

  logic                  fifo_valid;
  logic                  fifo_ready;
  logic [255:0]          fifo_data;

  logic                  alloc_valid;
  logic                  alloc_ready;
  req_rec_t              alloc_rec;
  logic [WDB_LINE_W-1:0] alloc_wdb_line;
  logic                  alloc_drain;
  logic                  alloc_wdb_keep;

  logic                  snprec_valid;
  logic                  snprec_ready;
  snp_rec_t              snprec;

  logic                  wdb_free_valid;
  logic [WDB_LINE_W-1:0] wdb_free_line;
  logic                  wdb_take;
  logic [SLOT_W-1:0]     wdb_take_slot;
  logic                  dwr_valid;
  logic                  dwr_ready;
  logic [WDB_LINE_W-1:0] dwr_line;
  logic                  dwr_beat;
  logic [255:0]          dwr_data;
  logic                  wdb_flush;
  logic                  wdb_reclaim;

  logic                  drn_rd_valid;
  logic                  drn_rd_ready;
  logic [SLOT_W-1:0]     drn_rd_slot;
  logic                  drn_rd_resp_valid;
  shadow_word_t          drn_rd_word;

  logic [1:0][SLOT_W-1:0]     lk_slot;
  logic [1:0]                 lk_hit;
  logic [1:0][WDB_LINE_W-1:0] lk_line;
  logic [1:0][REQR_W-1:0]     lk_owner;

  logic                  txreq_valid;
  logic                  txreq_ready;
  req_flit_t             txreq_flit;
  logic                  sb_rsp_valid;
  logic                  sb_rsp_ready;
  rsp_flit_t             sb_rsp_flit;
  logic                  sb_dat_valid;
  logic                  sb_dat_ready;
  logic [WDB_LINE_W-1:0] sb_dat_line;
  logic [SLOT_W-1:0]     sb_dat_slot;
  logic                  sb_dat_free;
  dat_flit_t             sb_dat_hdr;
  logic                  rsv_req;
  logic [TXN_W-1:0]      rsv_txnid;
  logic [SLOT_W-1:0]     rsv_slot;
  logic [REQR_W-1:0]     rsv_owner;
  logic                  rsv_ok;
  logic                  rsv_done_valid;
  logic [TXN_W-1:0]      rsv_done_txnid;
  logic                  rxrsp_valid;
  rsp_flit_t             rxrsp_flit;
  logic                  rxdat_valid;
  dat_flit_t             rxdat_flit;

  logic                  snp_valid;
  logic                  snp_ready;
  snp_flit_t             snp_flit;
  logic                  rc_rsp_valid;
  logic                  rc_rsp_ready;
  rsp_flit_t             rc_rsp_flit;
  logic                  rc_dat_valid;
  logic                  rc_dat_ready;
  logic [WDB_LINE_W-1:0] rc_dat_line;
  logic                  rc_dat_held;
  logic                  rc_dat_free;
  logic                  rc_dat_drop;
  dat_flit_t             rc_dat_hdr;

  logic                  crc_set_valid;
  logic [TXN_W-1:0]      crc_set_txnid;
  logic [31:0]           crc_set_value;
  logic [SEQ_W-1:0]      crc_set_seq;

  logic                  snp_upd_valid;
  logic                  snp_upd_ready;
  logic [SLOT_W-1:0]     snp_upd_slot;
  logic [STATE_W-1:0]    snp_upd_state;
  logic [7:0]            snp_upd_sharers;
  logic                  snp_upd_release;
  logic [SEQ_W-1:0]      snp_upd_seq;
  logic                  find_valid;
  logic                  find_ready;
  logic [LINE_W-1:0]     find_line;
  logic                  find_done;
  logic                  find_hit;
  logic [SLOT_W-1:0]     find_slot;
  shadow_word_t          find_word;

  logic                  ev_req_sent;
  logic                  ev_retire;
  logic                  ev_capacity_error;
  logic [SEQ_W-1:0]      sb_ev_seq;
  logic                  dec_ev_seq_error;
  logic                  dec_ev_divergence;
  logic [SEQ_W-1:0]      dec_ev_seq;
  logic                  rc_ev_divergence;
  logic                  rc_ev_crc_error;
  logic [SEQ_W-1:0]      rc_ev_seq;
  logic                  head_valid;
  logic [SLOT_W-1:0]     head_slot;
  logic [SEQ_W-1:0]      ev_seq;

  // LOG INGEST
  cre_ingest u_ingest (
    .trace_clk_gated  (trace_clk_gated),
    .trace_clk_free   (trace_clk_free),
    .trace_rst_n      (trace_rst_n_sync),
    .trace_mesh_rst_n (trace_mesh_rst_n),
    .trace_valid      (trace_valid),
    .trace_data       (trace_data),
    .trace_ready_q    (trace_ready_q),
    .write_busy       (write_busy),
    .mesh_clk_gated   (mesh_clk_gated),
    .mesh_clk_free    (mesh_clk_free),
    .mesh_rst_n       (mesh_rst_n_sync),
    .mesh_trace_rst_n (mesh_trace_rst_n),
    .arm              (arm),
    .fifo_valid       (fifo_valid),
    .fifo_ready       (fifo_ready),
    .fifo_data        (fifo_data),
    .read_busy        (read_busy)
  );

  // RECORD DECODER AND DRAIN
  cre_decoder u_decoder (
    .clk               (mesh_clk_gated),
    .rst_n             (mesh_rst_n_sync),
    .arm               (arm),
    .stop              (stop),
    .sb_empty          (sb_empty),
    .draining          (draining),
    .drain_done        (drain_done),
    .done              (done),
    .ev_seq_error      (dec_ev_seq_error),
    .ev_divergence     (dec_ev_divergence),
    .ev_seq            (dec_ev_seq),
    .fifo_valid        (fifo_valid),
    .fifo_ready        (fifo_ready),
    .fifo_data         (fifo_data),
    .alloc_valid       (alloc_valid),
    .alloc_ready       (alloc_ready),
    .alloc_rec         (alloc_rec),
    .alloc_wdb_line    (alloc_wdb_line),
    .alloc_drain       (alloc_drain),
    .alloc_wdb_keep    (alloc_wdb_keep),
    .snprec_valid      (snprec_valid),
    .snprec_ready      (snprec_ready),
    .snprec            (snprec),
    .wdb_free_valid    (wdb_free_valid),
    .wdb_free_line     (wdb_free_line),
    .wdb_take          (wdb_take),
    .wdb_take_slot     (wdb_take_slot),
    .dwr_valid         (dwr_valid),
    .dwr_ready         (dwr_ready),
    .dwr_line          (dwr_line),
    .dwr_beat          (dwr_beat),
    .dwr_data          (dwr_data),
    .wdb_flush         (wdb_flush),
    .wdb_reclaim       (wdb_reclaim),
    .drn_rd_valid      (drn_rd_valid),
    .drn_rd_ready      (drn_rd_ready),
    .drn_rd_slot       (drn_rd_slot),
    .drn_rd_resp_valid (drn_rd_resp_valid),
    .drn_rd_word       (drn_rd_word),
    .lk_slot           (lk_slot[1]),
    .lk_hit            (lk_hit[1]),
    .lk_line           (lk_line[1]),
    .lk_owner          (lk_owner[1])
  );

  // SCOREBOARD WITH ITS DIRECTORY SHADOW
  cre_scoreboard #(.SB_ENTRIES(SB_ENTRIES)) u_scoreboard (
    .clk                 (mesh_clk_gated),
    .rst_n               (mesh_rst_n_sync),
    .arm                 (arm),
    .stop                (stop),
    .drain_done          (drain_done),
    .node_base           (node_base),
    .sb_empty            (sb_empty),
    .ev_req_sent         (ev_req_sent),
    .ev_retire           (ev_retire),
    .ev_capacity_error   (ev_capacity_error),
    .ev_seq              (sb_ev_seq),
    .head_valid          (head_valid),
    .head_slot           (head_slot),
    .alloc_valid         (alloc_valid),
    .alloc_ready         (alloc_ready),
    .alloc_rec           (alloc_rec),
    .alloc_wdb_line      (alloc_wdb_line),
    .alloc_drain         (alloc_drain),
    .alloc_wdb_keep      (alloc_wdb_keep),
    .txreq_valid         (txreq_valid),
    .txreq_ready         (txreq_ready),
    .txreq_flit          (txreq_flit),
    .sb_rsp_valid        (sb_rsp_valid),
    .sb_rsp_ready        (sb_rsp_ready),
    .sb_rsp_flit         (sb_rsp_flit),
    .sb_dat_valid        (sb_dat_valid),
    .sb_dat_ready        (sb_dat_ready),
    .sb_dat_line         (sb_dat_line),
    .sb_dat_slot         (sb_dat_slot),
    .sb_dat_free         (sb_dat_free),
    .sb_dat_hdr          (sb_dat_hdr),
    .rsv_req             (rsv_req),
    .rsv_txnid           (rsv_txnid),
    .rsv_slot            (rsv_slot),
    .rsv_owner           (rsv_owner),
    .rsv_ok              (rsv_ok),
    .rsv_done_valid      (rsv_done_valid),
    .rsv_done_txnid      (rsv_done_txnid),
    .rxrsp_valid         (rxrsp_valid),
    .rxrsp_flit          (rxrsp_flit),
    .rxdat_valid         (rxdat_valid),
    .rxdat_flit          (rxdat_flit),
    .crc_set_valid       (crc_set_valid),
    .crc_set_txnid       (crc_set_txnid),
    .crc_set_value       (crc_set_value),
    .crc_set_seq         (crc_set_seq),
    .snp_upd_valid       (snp_upd_valid),
    .snp_upd_ready       (snp_upd_ready),
    .snp_upd_slot        (snp_upd_slot),
    .snp_upd_state       (snp_upd_state),
    .snp_upd_sharers     (snp_upd_sharers),
    .snp_upd_release     (snp_upd_release),
    .snp_upd_seq         (snp_upd_seq),
    .find_valid          (find_valid),
    .find_ready          (find_ready),
    .find_line           (find_line),
    .find_done           (find_done),
    .find_hit            (find_hit),
    .find_slot           (find_slot),
    .find_word           (find_word),
    .drn_rd_valid        (drn_rd_valid),
    .drn_rd_ready        (drn_rd_ready),
    .drn_rd_slot         (drn_rd_slot),
    .drn_rd_resp_valid   (drn_rd_resp_valid),
    .drn_rd_word         (drn_rd_word)
  );

  // SNOOP AND RESPONSE RECONSTRUCTOR
  cre_reconstructor #(.SB_ENTRIES(SB_ENTRIES)) u_reconstructor (
    .clk             (mesh_clk_gated),
    .rst_n           (mesh_rst_n_sync),
    .arm             (arm),
    .node_base       (node_base),
    .snp_wait        (snp_wait),
    .busy            (snoop_busy),
    .ev_divergence   (rc_ev_divergence),
    .ev_crc_error    (rc_ev_crc_error),
    .ev_seq          (rc_ev_seq),
    .head_valid      (head_valid),
    .head_slot       (head_slot),
    .snprec_valid    (snprec_valid),
    .snprec_ready    (snprec_ready),
    .snprec          (snprec),
    .snp_valid       (snp_valid),
    .snp_ready       (snp_ready),
    .snp_flit        (snp_flit),
    .rc_rsp_valid    (rc_rsp_valid),
    .rc_rsp_ready    (rc_rsp_ready),
    .rc_rsp_flit     (rc_rsp_flit),
    .rc_dat_valid    (rc_dat_valid),
    .rc_dat_ready    (rc_dat_ready),
    .rc_dat_line     (rc_dat_line),
    .rc_dat_held     (rc_dat_held),
    .rc_dat_free     (rc_dat_free),
    .rc_dat_drop     (rc_dat_drop),
    .rc_dat_hdr      (rc_dat_hdr),
    .lk_slot         (lk_slot[0]),
    .lk_hit          (lk_hit[0]),
    .lk_line         (lk_line[0]),
    .lk_owner        (lk_owner[0]),
    .snp_upd_valid   (snp_upd_valid),
    .snp_upd_ready   (snp_upd_ready),
    .snp_upd_slot    (snp_upd_slot),
    .snp_upd_state   (snp_upd_state),
    .snp_upd_sharers (snp_upd_sharers),
    .snp_upd_release (snp_upd_release),
    .snp_upd_seq     (snp_upd_seq),
    .find_valid      (find_valid),
    .find_ready      (find_ready),
    .find_line       (find_line),
    .find_done       (find_done),
    .find_hit        (find_hit),
    .find_slot       (find_slot),
    .find_word       (find_word),
    .rxdat_valid     (rxdat_valid),
    .rxdat_flit      (rxdat_flit),
    .crc_set_txnid   (crc_set_txnid),
    .crc_set_valid   (crc_set_valid),
    .crc_set_value   (crc_set_value),
    .crc_set_seq     (crc_set_seq)
  );

  // MESH PORT
  cre_chi_port #(.SB_ENTRIES(SB_ENTRIES)) u_chi_port (
    .clk_free            (mesh_clk_free),
    .clk_gated           (mesh_clk_gated),
    .rst_n               (mesh_rst_n_sync),
    .port_rst_n          (mesh_port_rst_n),
    .node_base           (node_base),
    .idle_mode           (~mesh_enable_q),
    .idle_mode_next      (~mesh_enable_d),
    .engine_idle         (engine_idle),
    .link_run            (arm | ~drain_done),
    .snoop_busy          (snoop_busy),
    .tx_link_up          (tx_link_up),
    .rx_link_up          (rx_link_up),
    .port_busy           (port_busy),
    .chi_txreq_flitpend  (chi_txreq_flitpend),
    .chi_txreq_flitv     (chi_txreq_flitv),
    .chi_txreq_flit      (chi_txreq_flit),
    .chi_txreq_lcrdv     (chi_txreq_lcrdv),
    .chi_txrsp_flitpend  (chi_txrsp_flitpend),
    .chi_txrsp_flitv     (chi_txrsp_flitv),
    .chi_txrsp_flit      (chi_txrsp_flit),
    .chi_txrsp_lcrdv     (chi_txrsp_lcrdv),
    .chi_txdat_flitpend  (chi_txdat_flitpend),
    .chi_txdat_flitv     (chi_txdat_flitv),
    .chi_txdat_flit      (chi_txdat_flit),
    .chi_txdat_lcrdv     (chi_txdat_lcrdv),
    .chi_rxrsp_flitv     (chi_rxrsp_flitv),
    .chi_rxrsp_flit      (chi_rxrsp_flit),
    .chi_rxrsp_lcrdv     (chi_rxrsp_lcrdv),
    .chi_rxdat_flitv     (chi_rxdat_flitv),
    .chi_rxdat_flit      (chi_rxdat_flit),
    .chi_rxdat_lcrdv     (chi_rxdat_lcrdv),
    .chi_rxsnp_flitv     (chi_rxsnp_flitv),
    .chi_rxsnp_flit      (chi_rxsnp_flit),
    .chi_rxsnp_lcrdv     (chi_rxsnp_lcrdv),
    .chi_txlinkactivereq (chi_txlinkactivereq),
    .chi_txlinkactiveack (chi_txlinkactiveack),
    .chi_rxlinkactivereq (chi_rxlinkactivereq),
    .chi_rxlinkactiveack (chi_rxlinkactiveack),
    .chi_txsactive       (chi_txsactive),
    .chi_rxsactive       (chi_rxsactive),
    .txreq_valid         (txreq_valid),
    .txreq_ready         (txreq_ready),
    .txreq_flit          (txreq_flit),
    .sb_rsp_valid        (sb_rsp_valid),
    .sb_rsp_ready        (sb_rsp_ready),
    .sb_rsp_flit         (sb_rsp_flit),
    .sb_dat_valid        (sb_dat_valid),
    .sb_dat_ready        (sb_dat_ready),
    .sb_dat_line         (sb_dat_line),
    .sb_dat_slot         (sb_dat_slot),
    .sb_dat_free         (sb_dat_free),
    .sb_dat_hdr          (sb_dat_hdr),
    .rsv_req             (rsv_req),
    .rsv_txnid           (rsv_txnid),
    .rsv_slot            (rsv_slot),
    .rsv_owner           (rsv_owner),
    .rsv_ok              (rsv_ok),
    .rsv_done_valid      (rsv_done_valid),
    .rsv_done_txnid      (rsv_done_txnid),
    .rxrsp_valid         (rxrsp_valid),
    .rxrsp_flit          (rxrsp_flit),
    .rxdat_valid         (rxdat_valid),
    .rxdat_flit          (rxdat_flit),
    .lk_slot             (lk_slot),
    .lk_hit              (lk_hit),
    .lk_line             (lk_line),
    .lk_owner            (lk_owner),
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
    .snp_valid           (snp_valid),
    .snp_ready           (snp_ready),
    .snp_flit            (snp_flit),
    .rc_rsp_valid        (rc_rsp_valid),
    .rc_rsp_ready        (rc_rsp_ready),
    .rc_rsp_flit         (rc_rsp_flit),
    .rc_dat_valid        (rc_dat_valid),
    .rc_dat_ready        (rc_dat_ready),
    .rc_dat_line         (rc_dat_line),
    .rc_dat_held         (rc_dat_held),
    .rc_dat_free         (rc_dat_free),
    .rc_dat_drop         (rc_dat_drop),
    .rc_dat_hdr          (rc_dat_hdr)
  );

  // ENGINE STATE
  // STATUS.busy and the main gate share this idle state. A snoop held by the port and the
  // transmit link are left out, because the idle responder handles both on the free root.
  assign busy = ~sb_empty | draining | read_busy | port_busy | snoop_busy;
  assign engine_idle = ~arm & ~busy;

  // Events of one cycle share a sequence number, taken in decoder, reconstructor, scoreboard order.
  always_comb begin
    if (dec_ev_seq_error || dec_ev_divergence)
      ev_seq = dec_ev_seq;
    else if (rc_ev_divergence || rc_ev_crc_error)
      ev_seq = rc_ev_seq;
    else
      ev_seq = sb_ev_seq;
  end

  // REGISTERS
  cre_regs #(.SB_ENTRIES(SB_ENTRIES)) u_regs (
    .apb_clk           (apb_clk_root),
    .apb_rst_n         (apb_rst_n_sync),
    .apb_mesh_rst_n    (apb_mesh_rst_n),
    .psel              (apb_psel),
    .penable           (apb_penable),
    .pwrite            (apb_pwrite),
    .paddr             (apb_paddr[11:2]),
    .pwdata            (apb_pwdata[15:0]),
    .pstrb             (apb_pstrb[1:0]),
    .prdata            (apb_prdata),
    .pready_q          (apb_pready_q),
    .pslverr           (apb_pslverr),
    .mesh_clk          (mesh_clk_free),
    .mesh_rst_n        (mesh_rst_n_sync),
    .arm               (arm),
    .node_base         (node_base),
    .snp_wait          (snp_wait),
    .stop              (stop),
    .busy              (busy),
    .draining          (draining),
    .done              (done),
    .tx_link_up        (tx_link_up),
    .rx_link_up        (rx_link_up),
    .ev_req_sent       (ev_req_sent),
    .ev_retire         (ev_retire),
    .ev_divergence     (dec_ev_divergence | rc_ev_divergence),
    .ev_crc_error      (rc_ev_crc_error),
    .ev_seq_error      (dec_ev_seq_error),
    .ev_capacity_error (ev_capacity_error),
    .ev_seq            (ev_seq)
  );

  // RESET-FORCED OUTPUTS
  // The CHI port forces its own control outputs. These two fall with the asynchronous
  // assertion of the resets that stop the logic behind them.
  assign trace_ready = trace_ready_q & trace_port_rst_n & trace_mesh_rst_n;
  assign apb_pready = apb_pready_q & apb_port_rst_n;

endmodule
