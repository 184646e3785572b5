module cre_tb_mesh
  import cre_pkg::*;
  import cre_tb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  txreq_flitpend,
  input  logic                  txreq_flitv,
  input  logic [REQ_FLIT_W-1:0] txreq_flit,
  output logic                  txreq_lcrdv,
  input  logic                  txrsp_flitpend,
  input  logic                  txrsp_flitv,
  input  logic [RSP_FLIT_W-1:0] txrsp_flit,
  output logic                  txrsp_lcrdv,
  input  logic                  txdat_flitpend,
  input  logic                  txdat_flitv,
  input  logic [DAT_FLIT_W-1:0] txdat_flit,
  output logic                  txdat_lcrdv,
  output logic                  rxrsp_flitpend,
  output logic                  rxrsp_flitv,
  output logic [RSP_FLIT_W-1:0] rxrsp_flit,
  input  logic                  rxrsp_lcrdv,
  output logic                  rxdat_flitpend,
  output logic                  rxdat_flitv,
  output logic [DAT_FLIT_W-1:0] rxdat_flit,
  input  logic                  rxdat_lcrdv,
  output logic                  rxsnp_flitpend,
  output logic                  rxsnp_flitv,
  output logic [SNP_FLIT_W-1:0] rxsnp_flit,
  input  logic                  rxsnp_lcrdv,
  input  logic                  txlinkactivereq,
  output logic                  txlinkactiveack,
  output logic                  rxlinkactivereq,
  input  logic                  rxlinkactiveack,
  input  logic                  txsactive,
  output logic                  rxsactive
);

  // CASE DATA
  logic [255:0] log_words [0:LOG_DEPTH-1];
  logic [511:0] expect_words [0:EXP_DEPTH-1];
  exp_req_t req [0:MAX_REQ-1];
  exp_snp_t snp [0:MAX_SNP-1];
  exp_seg_t segments [0:MAX_SEGMENT-1];
  logic [15:0] pace_sent [0:LOG_DEPTH-1];
  logic [15:0] pace_done [0:LOG_DEPTH-1];
  logic [15:0] pace_delay [0:LOG_DEPTH-1];
  logic pace_valid [0:LOG_DEPTH-1];
  int req_total;
  int snp_total;
  int segment_total;
  int pace_total;
  int pace_word [0:63];
  int req_next [0:MAX_REQ-1];                 // next request on the same line
  int req_snoops [0:MAX_REQ-1];               // snoops the request provokes
  logic [6:0] req_home [0:MAX_REQ-1];
  logic [6:0] req_opcode [0:MAX_REQ-1];

  // RUN STATE OF EACH EXPECTED REQUEST
  logic req_sent [0:MAX_REQ-1];
  logic req_done [0:MAX_REQ-1];
  logic req_retry_seen [0:MAX_REQ-1];
  logic req_resent [0:MAX_REQ-1];
  logic req_comp [0:MAX_REQ-1];
  logic req_dbid [0:MAX_REQ-1];
  logic req_ack [0:MAX_REQ-1];
  logic req_resp_sep [0:MAX_REQ-1];
  logic [1:0] req_beats_in [0:MAX_REQ-1];
  logic [1:0] req_beats_out [0:MAX_REQ-1];
  int req_sent_cycle [0:MAX_REQ-1];
  int req_retry_cycle [0:MAX_REQ-1];
  int req_wait [0:MAX_REQ-1];
  logic [11:0] req_txn [0:MAX_REQ-1];
  logic [11:0] req_dbid_value [0:MAX_REQ-1];
  logic [511:0] req_data [0:MAX_REQ-1];

  logic snp_sent [0:MAX_SNP-1];
  logic snp_answered [0:MAX_SNP-1];
  int snp_sent_cycle [0:MAX_SNP-1];
  logic [11:0] snp_txn [0:MAX_SNP-1];
  logic [1:0] snp_beats [0:MAX_SNP-1];
  logic [511:0] snp_data [0:MAX_SNP-1];
  logic [6:0] snp_target [0:MAX_SNP-1];       // node that the home snooped

  // Drain requests, which no record names
  int drain_total;
  int drain_seen;                             // over the whole run
  logic [41:0] drain_line [0:MAX_DRAIN-1];
  logic [2:0] drain_requester [0:MAX_DRAIN-1];
  logic drain_writeback [0:MAX_DRAIN-1];
  logic drain_done [0:MAX_DRAIN-1];
  logic drain_comp [0:MAX_DRAIN-1];
  logic [1:0] drain_beats [0:MAX_DRAIN-1];
  logic [11:0] drain_txn [0:MAX_DRAIN-1];
  logic [11:0] drain_dbid [0:MAX_DRAIN-1];
  logic [6:0] drain_home [0:MAX_DRAIN-1];
  logic [2:0] drain_state [0:MAX_DRAIN-1];
  logic [511:0] drain_data_in [0:MAX_DRAIN-1];
  logic [511:0] drain_expect [0:MAX_DRAIN-1];
  int drain_previous [logic [41:0]];          // last drain request on each line

  // A home that tracks holders in its own snoop filter and matches snoop answers by SrcID
  localparam int FILTER_WINDOW = 32;
  logic home_filter;
  logic [41:0] filter_line;
  int filter_since;
  int filter_held [$];                        // drain requests whose Comp the home holds back
  int filter_snoops [$];

  // HOME NODE
  logic [511:0] memory [logic [41:0]];
  logic [511:0] dirty [logic [41:0]];        // PassDirty data that a buffer line of the engine holds
  logic unlogged_store [logic [41:0]];        // dirty lines whose data the log never carries
  logic shadow_taken [logic [41:0]];          // lines that an answer from the shadow gave up
  logic data_taken [logic [41:0]];            // lines whose dirty data an answer from the shadow carried
  logic answered_clean [logic [44:0]];        // {line, requester} answered I in place of logged data
  logic shadow_answered [logic [44:0]];       // {line, requester} given up by an answer from the shadow
  logic [2:0] holder [logic [44:0]];          // {line, requester} -> line state
  int line_head [logic [41:0]];
  int dbid_owner [logic [11:0]];              // positive: request, negative: drain
  int grants [logic [17:0]];                  // {SrcID, home, PCrdType} -> unused PCrdGrants
  logic txn_busy [0:4095];
  logic [11:0] dbid_next;
  logic [11:0] snoop_txn_next;

  int segment;
  logic [6:0] node_base;
  int cycle;
  int errors;
  int sent_count;
  int done_count;
  int retry_sends;
  int first_send_cycle;
  realtime first_send_ns;
  realtime last_send_ns;
  int last_send_cycle;
  int segment_sends;
  logic drain_allowed;
  logic snoops_in_order;
  int last_first_send;                        // log index of the last first send
  int peak_snoop_wait;                        // most requests in flight at once that wait for snoops
  logic line_ns [logic [41:0]];

  // LINK STATE
  int tx_credits [0:2];                       // credits the engine holds on TXREQ, TXRSP, TXDAT
  int rx_credits [0:2];                       // credits the bench holds on RXRSP, RXDAT, RXSNP
  logic withhold [0:2];
  int credit_limit;
  int starved [0:2];                          // cycles with credits withheld and none left
  int ack_delay;
  logic pend_last [0:2];
  logic rx_drop;                              // take the receive links down once, then up again
  int rx_return_first;                        // cycles of the first and last LCrdReturn on RXRSP
  int rx_return_last;
  logic tx_request_last;
  int tx_request_cycle;                       // cycle in which txlinkactivereq was last seen rising

  // OUTBOUND QUEUES
  typedef struct packed {
    int due;
    logic [7:0] action;
    logic [15:0] index;
    logic [DAT_FLIT_W-1:0] flit;
  } outbound_t;

  outbound_t rsp_queue [$];
  outbound_t dat_queue [$];
  outbound_t snp_queue [$];

  localparam logic [7:0] ACT_DATA = 8'd1;
  localparam logic [7:0] ACT_SEP_RESP = 8'd2;
  localparam logic [7:0] ACT_COMP = 8'd3;
  localparam logic [7:0] ACT_DBID = 8'd4;
  localparam logic [7:0] ACT_COMP_DBID = 8'd5;
  localparam logic [7:0] ACT_RETRY = 8'd6;
  localparam logic [7:0] ACT_GRANT = 8'd7;
  localparam logic [7:0] ACT_SNOOP = 8'd8;
  localparam logic [7:0] ACT_DRAIN_COMP = 8'd9;
  localparam logic [7:0] ACT_DRAIN_DBID = 8'd10;

  // REPORTING
  task automatic fail(input string message);
    errors++;
    if (errors <= 25) begin
      $display("BENCH FAIL mesh cycle %0d: %s", cycle, message);
    end
  endtask

  // LOADING
  task automatic load(input string test);
    string log_name;
    string exp_name;
    exp_pace_t pace;

    for (int index = 0; index < LOG_DEPTH; index++) begin
      log_words[index] = '0;
      pace_valid[index] = 1'b0;
      pace_sent[index] = '0;
      pace_done[index] = '0;
      pace_delay[index] = '0;
    end
    for (int index = 0; index < EXP_DEPTH; index++) begin
      expect_words[index] = {EXP_KIND_END, 504'd0};
    end
    log_name = $sformatf("tests/cases/%s.log.hex", test);
    exp_name = $sformatf("tests/cases/%s.exp.hex", test);
    $readmemh(log_name, log_words);
    $readmemh(exp_name, expect_words);

    req_total = 0;
    snp_total = 0;
    segment_total = 0;
    pace_total = 0;
    for (int index = 0; index < EXP_DEPTH; index++) begin
      case (expect_words[index][511:504])
        EXP_KIND_REQ: begin
          req[req_total] = exp_req_t'(expect_words[index]);
          req_total++;
        end
        EXP_KIND_SNP: begin
          snp[snp_total] = exp_snp_t'(expect_words[index]);
          snp_total++;
        end
        EXP_KIND_SEG: begin
          if (segment_total < MAX_SEGMENT) begin
            segments[segment_total] = exp_seg_t'(expect_words[index]);
          end else begin
            fail($sformatf("more than %0d segments in %s", MAX_SEGMENT, exp_name));
          end
          segment_total++;
        end
        EXP_KIND_PACE: begin
          pace = exp_pace_t'(expect_words[index]);
          pace_valid[pace.word] = 1'b1;
          pace_sent[pace.word] = pace.wait_sent;
          pace_done[pace.word] = pace.wait_done;
          pace_delay[pace.word] = pace.delay;
          if (pace_total < 64) begin
            pace_word[pace_total] = int'(pace.word);
          end
          pace_total++;
        end
        default: ;
      endcase
      if (expect_words[index][511:504] == EXP_KIND_END) begin
        break;
      end
    end
    if (segment_total == 0) begin
      fail($sformatf("no expectation read from %s", exp_name));
    end

    for (int k = 0; k < req_total; k++) begin
      req_flit_t flit;
      flit = req_flit_t'(req[k].flit[REQ_FLIT_W-1:0]);
      req_home[k] = flit.tgt_id;
      req_opcode[k] = flit.opcode;
      req_next[k] = -1;
      req_snoops[k] = 0;
      for (int later = k + 1; later < req_total; later++) begin
        if (req[later].line == req[k].line && req[later].segment == req[k].segment) begin
          req_next[k] = later;
          break;
        end
      end
    end
    for (int j = 0; j < snp_total; j++) begin
      if (snp[j].provoke != NONE) begin
        req_snoops[snp[j].provoke]++;
      end
    end
    for (int k = 0; k < MAX_REQ; k++) begin
      clear_request(k);
    end
    for (int j = 0; j < MAX_SNP; j++) begin
      snp_sent[j] = 1'b0;
      snp_answered[j] = 1'b0;
      snp_sent_cycle[j] = 0;
      snp_txn[j] = '0;
      snp_beats[j] = '0;
      snp_data[j] = '0;
      snp_target[j] = '0;
    end
    $display("cases: %0d requests, %0d snoops, %0d segments, %0d pace points from %s",
             req_total, snp_total, segment_total, pace_total, exp_name);
  endtask

  task automatic clear_request(input int k);
    req_sent[k] = 1'b0;
    req_done[k] = 1'b0;
    req_retry_seen[k] = 1'b0;
    req_resent[k] = 1'b0;
    req_comp[k] = 1'b0;
    req_dbid[k] = 1'b0;
    req_ack[k] = 1'b0;
    req_resp_sep[k] = 1'b0;
    req_beats_in[k] = '0;
    req_beats_out[k] = '0;
    req_sent_cycle[k] = 0;
    req_retry_cycle[k] = 0;
    req_wait[k] = 0;
    req_txn[k] = '0;
    req_dbid_value[k] = '0;
    req_data[k] = '0;
  endtask

  // SEGMENT CONTROL
  task automatic start_segment(input int number);
    segment = number;
    node_base = segments[number].node_base[6:0];
    line_head.delete();
    for (int k = int'(segments[number].first_req) + int'(segments[number].req_total) - 1;
         k >= int'(segments[number].first_req); k--) begin
      line_head[req[k].line[41:0]] = k;
    end
    sent_count = 0;
    done_count = 0;
    segment_sends = 0;
    first_send_cycle = -1;
    last_send_cycle = -1;
    drain_total = 0;
    drain_allowed = 1'b0;
    last_first_send = -1;
    peak_snoop_wait = 0;
    drain_previous.delete();
    home_filter = segments[number].flags[G_HOME_FILTER];
    filter_held.delete();
    filter_snoops.delete();
  endtask

  task automatic drop_rx_link();
    rx_drop = 1'b1;
    rx_return_first = -1;
    rx_return_last = -1;
  endtask

  function automatic int segment_left();
    int left;
    left = 0;
    for (int k = int'(segments[segment].first_req); k < int'(segments[segment].first_req) + int'(segments[segment].req_total); k++) begin
      if (!req_done[k] && !req[k].flags[F_BLOCKED] && !req[k].flags[F_STARVED]) begin
        left++;
      end
    end
    for (int j = int'(segments[segment].first_snp); j < int'(segments[segment].first_snp) + int'(segments[segment].snp_total); j++) begin
      if (!snp_answered[j] && (!snp[j].flags[S_TRIGGERED] || (snp[j].flags[S_CROSSING] && snp_sent[j]))) begin
        left++;
      end
    end
    return left;
  endfunction

  function automatic int outstanding();
    int count;
    count = rsp_queue.size() + dat_queue.size() + snp_queue.size();
    for (int k = int'(segments[segment].first_req); k < int'(segments[segment].first_req) + int'(segments[segment].req_total); k++) begin
      if (req_sent[k] && !req_done[k]) begin
        count++;
      end
    end
    for (int d = 0; d < drain_total; d++) begin
      if (!drain_done[d]) begin
        count++;
      end
    end
    for (int j = 0; j < snp_total; j++) begin
      if (snp_sent[j] && !snp_answered[j]) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic check_segment(input logic incomplete);
    for (int k = int'(segments[segment].first_req); k < int'(segments[segment].first_req) + int'(segments[segment].req_total); k++) begin
      if (req[k].flags[F_STARVED]) begin
        if (!req_sent[k] || req_done[k]) begin
          fail($sformatf("request seq %0d, whose PCrdGrant was lost, was %s", req[k].seq,
                         req_done[k] ? "completed" : "never sent"));
        end
      end else if (req_sent[k] && !req_done[k]) begin
        fail($sformatf("request seq %0d was sent and never completed", req[k].seq));
      end else if (!req_sent[k] && !incomplete && !req[k].flags[F_BLOCKED]) begin
        fail($sformatf("request seq %0d (line %h opcode %h) was never sent", req[k].seq,
                       req[k].line[41:0], req_opcode[k]));
      end
    end
    for (int j = int'(segments[segment].first_snp); j < int'(segments[segment].first_snp) + int'(segments[segment].snp_total); j++) begin
      if (snp_sent[j] && !snp_answered[j]) begin
        fail($sformatf("snoop %0d on line %h was never answered", j, snp[j].line[41:0]));
      end else if (!snp_sent[j] && !incomplete && !snp[j].flags[S_TRIGGERED]) begin
        fail($sformatf("logged snoop seq %0d was never provoked", snp[j].seq));
      end
    end
  endtask

  // Every line that a replayed requester held must have been given up
  task automatic check_drained();
    foreach (holder[key]) begin
      fail($sformatf("line %h still held in state %0d by requester %0d after the drain",
                     key[44:3], holder[key], key[2:0]));
    end
    for (int d = 0; d < drain_total; d++) begin
      if (!drain_done[d]) begin
        fail($sformatf("drain request on line %h never completed", drain_line[d]));
      end
    end
  endtask

  function automatic logic drained_by(logic [41:0] line, logic [2:0] requester);
    for (int d = 0; d < drain_total; d++) begin
      if (drain_line[d] == line && drain_requester[d] == requester) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Snoops that reached the engine in the reverse of their logged order
  function automatic int reversed_snoops();
    int count;
    count = 0;
    for (int j = 0; j < snp_total; j++) begin
      for (int later = j + 1; later < snp_total; later++) begin
        if (!snp[j].flags[S_TRIGGERED] && !snp[later].flags[S_TRIGGERED] && snp_sent[j] &&
            snp_sent[later] && snp_sent_cycle[later] < snp_sent_cycle[j]) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  function automatic int snoop_waiting();
    int count;
    count = 0;
    for (int k = int'(segments[segment].first_req); k < int'(segments[segment].first_req) + int'(segments[segment].req_total); k++) begin
      if (req_sent[k] && !req_done[k] && req_snoops[k] != 0) count++;
    end
    return count;
  endfunction

  function automatic int in_flight();
    int count;
    count = 0;
    for (int k = 0; k < req_total; k++) begin
      if (req_sent[k] && !req_done[k]) count++;
    end
    return count;
  endfunction

  task automatic summary();
    int sent;
    int done;
    int answered;
    sent = 0;
    done = 0;
    answered = 0;
    for (int k = 0; k < req_total; k++) begin
      if (req_sent[k]) sent++;
      if (req_done[k]) done++;
    end
    for (int j = 0; j < snp_total; j++) begin
      if (snp_answered[j]) answered++;
    end
    $display("summary: %0d of %0d requests sent, %0d completed, %0d re-sent, %0d of %0d snoops answered, %0d drain requests",
             sent, req_total, done, retry_sends, answered, snp_total, drain_seen);
  endtask

  task automatic trigger_snoop(input int j);
    schedule_snoop(j, cycle + 1);
  endtask

  // LOOKUPS AND FLIT BUILDERS
  function automatic logic [511:0] line_memory(logic [41:0] line);
    if (memory.exists(line)) begin
      return memory[line];
    end
    return line_data(line, 32'd0);
  endfunction

  function automatic logic [6:0] source_of(int k);
    return node_base + req[k].requester[6:0];
  endfunction

  task automatic push(inout outbound_t queue [$], input int due, input logic [7:0] action,
                      input int index, input logic [DAT_FLIT_W-1:0] flit);
    outbound_t item;
    item.due = due;
    item.action = action;
    item.index = index[15:0];
    item.flit = flit;
    queue.push_back(item);
  endtask

  function automatic logic [11:0] take_dbid(input int owner);
    logic [11:0] value;
    value = dbid_next;
    dbid_next = dbid_next + 12'd1;
    dbid_owner[value] = owner;
    return value;
  endfunction

  function automatic logic [RSP_FLIT_W-1:0] response(logic [4:0] opcode, logic [11:0] txn_id,
                                                     logic [6:0] target, logic [6:0] source,
                                                     logic [11:0] dbid, logic [2:0] resp,
                                                     logic [3:0] pcrd_type);
    rsp_flit_t flit;
    flit = '0;
    flit.opcode = opcode;
    flit.txn_id = txn_id;
    flit.tgt_id = target;
    flit.src_id = source;
    flit.dbid = dbid;
    flit.resp = resp;
    flit.pcrd_type = pcrd_type;
    return flit;
  endfunction

  function automatic logic [DAT_FLIT_W-1:0] data_flit(logic [3:0] opcode, logic [11:0] txn_id,
                                                      logic [6:0] target, logic [6:0] home,
                                                      logic [11:0] dbid, logic [2:0] resp,
                                                      logic [1:0] data_id, logic [255:0] data);
    dat_flit_t flit;
    flit = '0;
    flit.opcode = opcode;
    flit.txn_id = txn_id;
    flit.tgt_id = target;
    flit.src_id = home;
    flit.home_nid = home;
    flit.dbid = dbid;
    flit.resp = resp;
    flit.data_id = data_id;
    flit.be = '1;
    flit.data = data;
    return flit;
  endfunction

  // HOME BEHAVIOUR FOR A LOGGED REQUEST
  task automatic serve(input int k);
    logic [41:0] line;
    logic [6:0] home;
    int base;

    line = req[k].line[41:0];
    home = req_home[k];
    base = req_sent_cycle[k] + int'(req[k].latency);
    if (base < cycle + 2) begin
      base = cycle + 2;
    end

    if (req[k].flags[F_READ_DATA]) begin
      logic [511:0] data;
      logic [11:0] dbid;
      if (req[k].flags[F_PASS_DIRTY]) begin
        data = dirty_data(line, req[k].seq);
        dirty[line] = data;
      end else begin
        data = line_memory(line);
      end
      req_data[k] = data;
      if (req[k].flags[F_CORRUPT]) begin
        data[300] = ~data[300];
      end
      dbid = take_dbid(k);
      req_dbid_value[k] = dbid;
      if (req[k].mode == 8'd1) begin
        push(rsp_queue, base, ACT_SEP_RESP, k,
             {305'd0, response(RSP_RESPSEPDATA, req_txn[k], source_of(k), home, dbid,
                               req[k].comp_resp[2:0], 4'd0)});
        push(dat_queue, base + 2, ACT_DATA, k,
             data_flit(DAT_DATASEPRESP, req_txn[k], source_of(k), home, dbid,
                       req[k].comp_resp[2:0], 2'd0, data[255:0]));
        push(dat_queue, base + 3, ACT_DATA, k,
             data_flit(DAT_DATASEPRESP, req_txn[k], source_of(k), home, dbid,
                       req[k].comp_resp[2:0], 2'd2, data[511:256]));
      end else begin
        push(dat_queue, base, ACT_DATA, k,
             data_flit(DAT_COMPDATA, req_txn[k], source_of(k), home, dbid,
                       req[k].comp_resp[2:0], 2'd0, data[255:0]));
        push(dat_queue, base + 1, ACT_DATA, k,
             data_flit(DAT_COMPDATA, req_txn[k], source_of(k), home, dbid,
                       req[k].comp_resp[2:0], 2'd2, data[511:256]));
      end
    end else if (req[k].flags[F_WRITE]) begin
      logic [11:0] dbid;
      dbid = take_dbid(k);
      req_dbid_value[k] = dbid;
      case (req[k].mode)
        8'd1: begin
          push(rsp_queue, base, ACT_DBID, k,
               {305'd0, response(RSP_DBIDRESP, req_txn[k], source_of(k), home, dbid, 3'd0, 4'd0)});
          push(rsp_queue, base + int'(req[k].gap), ACT_COMP, k,
               {305'd0, response(RSP_COMP, req_txn[k], source_of(k), home, dbid, 3'd0, 4'd0)});
        end
        8'd2: begin
          push(rsp_queue, base, ACT_COMP, k,
               {305'd0, response(RSP_COMP, req_txn[k], source_of(k), home, dbid, 3'd0, 4'd0)});
          push(rsp_queue, base + int'(req[k].gap), ACT_DBID, k,
               {305'd0, response(RSP_DBIDRESP, req_txn[k], source_of(k), home, dbid, 3'd0, 4'd0)});
        end
        default: begin
          push(rsp_queue, base, ACT_COMP_DBID, k,
               {305'd0, response(RSP_COMPDBIDRESP, req_txn[k], source_of(k), home, dbid, 3'd0,
                                 4'd0)});
        end
      endcase
    end else begin
      logic [11:0] dbid;
      dbid = req[k].flags[F_COMP_ACK] ? take_dbid(k) : 12'd0;
      req_dbid_value[k] = dbid;
      push(rsp_queue, base, ACT_COMP, k,
           {305'd0, response(RSP_COMP, req_txn[k], source_of(k), home, dbid,
                             req[k].comp_resp[2:0], 4'd0)});
    end
  endtask

  task automatic schedule_snoop(input int j, input int due);
    snp_flit_t flit;
    flit = '0;
    flit.opcode = snp[j].snp_opcode[4:0];
    flit.addr = {snp[j].line[41:0], 3'b000};
    flit.txn_id = snoop_txn_next;
    flit.src_id = snp[j].home[6:0];
    snp_txn[j] = snoop_txn_next;
    snp_target[j] = snp[j].src_id[6:0];
    snoop_txn_next = snoop_txn_next + 12'd1;
    push(snp_queue, due, ACT_SNOOP, j, {263'd0, flit});
  endtask

  task automatic set_holder(input logic [41:0] line, input logic [2:0] requester,
                            input logic [2:0] state);
    if (state == ST_I) begin
      holder.delete({line, requester});
    end else begin
      holder[{line, requester}] = state;
    end
  endtask

  function automatic logic [2:0] state_of_resp(logic [2:0] resp);
    case (resp)
      RESP_SC, RESP_SC_PD: return ST_SC;
      RESP_UC: return ST_UC;
      RESP_SD: return ST_SD;
      RESP_UC_PD: return ST_UD;
      RESP_SD_PD: return ST_SD;
      default: return ST_I;
    endcase
  endfunction

  task automatic update_done(input int k);
    logic complete;
    if (req_done[k] || !req_sent[k]) begin
      return;
    end
    if (req[k].flags[F_READ_DATA]) begin
      complete = req_beats_out[k] == 2'd2 && (req[k].mode != 8'd1 || req_resp_sep[k]) &&
                 (!req[k].flags[F_COMP_ACK] || req_ack[k]);
    end else if (req[k].flags[F_WRITE]) begin
      complete = req_comp[k] && req_dbid[k] && req_beats_in[k] == 2'd2;
    end else begin
      complete = req_comp[k] && (!req[k].flags[F_COMP_ACK] || req_ack[k]);
    end
    if (complete) begin
      req_done[k] = 1'b1;
      txn_busy[req_txn[k]] = 1'b0;
      done_count++;
    end
  endtask

  // TXREQ
  task automatic take_request(input req_flit_t flit);
    logic [41:0] line;
    req_flit_t expected;
    req_flit_t seen;
    int k;

    line = flit.addr[47:6];
    seen = flit;
    seen.txn_id = '0;

    // Re-send after RetryAck and PCrdGrant
    if (!flit.allow_retry) begin
      for (k = int'(segments[segment].first_req); k < int'(segments[segment].first_req) + int'(segments[segment].req_total); k++) begin
        if (req_retry_seen[k] && !req_resent[k] && req[k].line[41:0] == line) begin
          break;
        end
      end
      if (k >= int'(segments[segment].first_req) + int'(segments[segment].req_total)) begin
        fail($sformatf("request with AllowRetry 0 on line %h without a RetryAck", line));
        return;
      end
      expected = req_flit_t'(req[k].flit[REQ_FLIT_W-1:0]);
      expected.allow_retry = 1'b0;
      expected.pcrd_type = req[k].pcrd_type[3:0];
      if (seen !== expected) begin
        fail($sformatf("re-sent request seq %0d: got %h expected %h", req[k].seq, seen, expected));
      end
      // A grant of the right type from that home to that requester may be used, not only this one
      if (!grants.exists({flit.src_id, flit.tgt_id, flit.pcrd_type}) ||
          grants[{flit.src_id, flit.tgt_id, flit.pcrd_type}] == 0 || cycle <= req_retry_cycle[k]) begin
        fail($sformatf("request seq %0d re-sent without a RetryAck and an unused PCrdGrant", req[k].seq));
      end else begin
        grants[{flit.src_id, flit.tgt_id, flit.pcrd_type}]--;
      end
      if (txn_busy[flit.txn_id]) begin
        fail($sformatf("re-sent request seq %0d reuses busy TxnID %0d", req[k].seq, flit.txn_id));
      end
      txn_busy[flit.txn_id] = 1'b1;
      req_txn[k] = flit.txn_id;
      req_resent[k] = 1'b1;
      retry_sends++;
      serve(k);
      return;
    end

    k = line_head.exists(line) ? line_head[line] : -1;
    if (k >= 0) begin
      expected = req_flit_t'(req[k].flit[REQ_FLIT_W-1:0]);
      if (seen !== expected) begin
        if (drain_allowed && (flit.opcode == REQ_WRITEBACKFULL || flit.opcode == REQ_EVICT)) begin
          k = -1;
        end else begin
          fail($sformatf("request on line %h out of order or wrong: got %h expected seq %0d %h",
                         line, seen, req[k].seq, expected));
          return;
        end
      end
    end else if (!(drain_allowed && (flit.opcode == REQ_WRITEBACKFULL || flit.opcode == REQ_EVICT))) begin
      fail($sformatf("unexpected request opcode %h on line %h from %h", flit.opcode, line,
                     flit.src_id));
      return;
    end

    if (txn_busy[flit.txn_id]) begin
      fail($sformatf("TxnID %0d reused before its transaction completed", flit.txn_id));
    end
    txn_busy[flit.txn_id] = 1'b1;
    if (!txsactive) begin
      fail("request flit sent with TXSACTIVE low");
    end

    if (k < 0) begin
      take_drain(flit);
      return;
    end

    if (req[k].flags[F_BLOCKED]) begin
      fail($sformatf("request seq %0d sent, which the replay must not grant", req[k].seq));
    end
    if (segments[segment].flags[G_LOG_ORDER] && k < last_first_send) begin
      fail($sformatf("request seq %0d sent after the younger seq %0d, although both were ready",
                     req[k].seq, req[last_first_send].seq));
    end
    if (k > last_first_send) last_first_send = k;
    line_ns[line] = flit.ns;

    // Release order on the line
    if (req[k].prev_req != NONE && !req_done[req[k].prev_req]) begin
      fail($sformatf("request seq %0d sent before seq %0d on the same line completed", req[k].seq,
                     req[req[k].prev_req].seq));
    end
    if (req[k].prev_snp != NONE && !snp_answered[req[k].prev_snp]) begin
      fail($sformatf("request seq %0d sent before the logged snoop seq %0d was answered",
                     req[k].seq, snp[req[k].prev_snp].seq));
    end

    req_sent[k] = 1'b1;
    req_sent_cycle[k] = cycle;
    req_txn[k] = flit.txn_id;
    sent_count++;
    segment_sends++;
    if (first_send_cycle < 0) begin
      first_send_cycle = cycle;
      first_send_ns = $realtime;
    end
    last_send_cycle = cycle;
    last_send_ns = $realtime;
    if (req_next[k] >= 0) begin
      line_head[line] = req_next[k];
    end else begin
      line_head.delete(line);
    end
    if (req[k].flags[F_COPYBACK] && crossing_snoop(line, 1'b0) >= 0) begin
      schedule_snoop(crossing_snoop(line, 1'b0), cycle + 1);
    end

    if (req[k].flags[F_RETRY]) begin
      int grant_due;
      grant_due = req[k].flags[F_GRANT_FIRST] ? cycle + 2 : cycle + 4 + int'(req[k].gap);
      push(rsp_queue, cycle + 3 + (req[k].flags[F_LATE_RETRY] ? int'(req[k].gap) : 0), ACT_RETRY, k,
           {305'd0, response(RSP_RETRYACK, flit.txn_id, flit.src_id, flit.tgt_id, 12'd0, 3'd0,
                             req[k].pcrd_type[3:0])});
      push(rsp_queue, grant_due, ACT_GRANT, k,
           {305'd0, response(RSP_PCRDGRANT, 12'd0, flit.src_id, flit.tgt_id, 12'd0, 3'd0,
                             req[k].pcrd_type[3:0])});
      return;
    end

    req_wait[k] = req_snoops[k];
    if (req_snoops[k] == 0) begin
      serve(k);
    end else begin
      for (int j = int'(segments[segment].first_snp); j < int'(segments[segment].first_snp) + int'(segments[segment].snp_total); j++) begin
        if (snp[j].provoke == k[15:0]) begin
          schedule_snoop(j, cycle + 1 + int'(snp[j].delay));
        end
      end
    end
  endtask

  task automatic take_drain(input req_flit_t flit);
    logic [41:0] line;
    logic [2:0] requester;
    logic [6:0] offset;
    logic held;
    int d;
    int j;

    line = flit.addr[47:6];
    offset = flit.src_id - node_base;
    requester = offset[2:0];
    if (offset > 7'd7) begin
      fail($sformatf("drain request from SrcID %h outside the engine's node IDs", flit.src_id));
      return;
    end
    if (flit.tgt_id != home_of(line) || flit.size != 3'd6 || !flit.snp_attr ||
        flit.mem_attr != (flit.opcode == REQ_EVICT ? 4'b0101 : 4'b1101)) begin
      fail($sformatf("drain request on line %h: TgtID %h Size %0d SnpAttr %b MemAttr %b", line,
                     flit.tgt_id, flit.size, flit.snp_attr, flit.mem_attr));
    end
    if (line_ns.exists(line) && flit.ns != line_ns[line]) begin
      fail($sformatf("drain request on line %h with NS %b, the line was requested with NS %b",
                     line, flit.ns, line_ns[line]));
    end
    // A requester that answered I for data that the engine lacks is still a holder in the
    // shadow, so its Evict is accepted as one of a line that it gave up
    if (!holder.exists({line, requester}) && flit.opcode == REQ_EVICT &&
        answered_clean.exists({line, requester})) begin
      answered_clean.delete({line, requester});
      holder[{line, requester}] = ST_SC;
    end

    // A drain read between an answer's search and its shadow write still finds the holder
    // that the answer gave up, so that holder's Evict can cross the answer
    if (!holder.exists({line, requester}) && flit.opcode == REQ_EVICT &&
        shadow_answered.exists({line, requester})) begin
      shadow_answered.delete({line, requester});
      holder[{line, requester}] = ST_SC;
    end

    // A request from a node that does not hold the line is reported and then completed as a
    // home would, so that the drain goes on and the later lines are still judged
    held = holder.exists({line, requester});
    if (!held) begin
      fail($sformatf("drain %s on line %h by requester %0d, which does not hold it",
                     flit.opcode == REQ_EVICT ? "Evict" : "WriteBackFull", line, requester));
    end

    // After an answer from the shadow has taken a dirty line that the engine never held, the
    // holders left send Evict, and the store is lost without a report
    if (held && flit.opcode == REQ_EVICT && holder[{line, requester}] inside {ST_UD, ST_SD} &&
        unlogged_store.exists(line) && !dirty.exists(line) && shadow_taken.exists(line)) begin
      unlogged_store.delete(line);
      holder[{line, requester}] = ST_SC;
    end
    if (held && flit.opcode == REQ_EVICT && !(holder[{line, requester}] inside {ST_UC, ST_SC})) begin
      fail($sformatf("Evict of dirty line %h by requester %0d", line, requester));
    end
    if (held && flit.opcode == REQ_WRITEBACKFULL && !(holder[{line, requester}] inside {ST_UD, ST_SD})) begin
      fail($sformatf("WriteBackFull of clean line %h by requester %0d", line, requester));
    end
    for (int other = 0; other < drain_total; other++) begin
      if (!drain_done[other] && drain_line[other] == line && drain_requester[other] == requester) begin
        fail($sformatf("second drain request on line %h by requester %0d while its first is outstanding",
                       line, requester));
      end
    end

    // Evicts go highest requester first, and the write-back comes last
    if (drain_previous.exists(line)) begin
      int previous;
      previous = drain_previous[line];
      if (drain_writeback[previous]) begin
        fail($sformatf("drain request on line %h by requester %0d after the line's WriteBackFull",
                       line, requester));
      end else if (flit.opcode == REQ_EVICT && requester > drain_requester[previous]) begin
        fail($sformatf("drain Evict on line %h by requester %0d after the Evict of requester %0d",
                       line, requester, drain_requester[previous]));
      end
    end
    if (drain_total >= MAX_DRAIN) begin
      fail("too many drain requests");
      return;
    end
    d = drain_total;
    drain_previous[line] = d;
    drain_total++;
    drain_seen++;
    drain_line[d] = line;
    drain_requester[d] = requester;
    drain_writeback[d] = flit.opcode == REQ_WRITEBACKFULL;
    drain_done[d] = 1'b0;
    drain_comp[d] = 1'b0;
    drain_beats[d] = '0;
    drain_txn[d] = flit.txn_id;
    drain_home[d] = flit.tgt_id;
    drain_state[d] = ST_I;
    if (held) begin
      drain_state[d] = holder[{line, requester}];
    end
    drain_data_in[d] = '0;
    // An if keeps a read of a missing key from adding it, which a wide ?: does in Verilator
    drain_expect[d] = line_memory(line);
    if (dirty.exists(line)) begin
      drain_expect[d] = dirty[line];
    end
    if (drain_writeback[d]) begin
      drain_dbid[d] = take_dbid(-1 - d);
    end

    // A crossing snoop leaves at once, and the completion waits its delay
    j = crossing_snoop(line, 1'b1);
    if (j >= 0) begin
      schedule_snoop(j, cycle + 1);
      complete_drain(d, cycle + 1 + int'(snp[j].delay));
      return;
    end
    if (home_filter && filter_pending(line)) begin
      if (filter_held.size() == 0) begin
        filter_line = line;
        filter_since = cycle;
      end
      filter_held.push_back(d);
      return;
    end
    complete_drain(d, cycle + 5);
  endtask

  task automatic complete_drain(input int d, input int due);
    logic [6:0] source;
    source = node_base + {4'd0, drain_requester[d]};
    if (drain_writeback[d]) begin
      push(rsp_queue, due, ACT_DRAIN_DBID, d,
           {305'd0, response(RSP_COMPDBIDRESP, drain_txn[d], source, drain_home[d],
                             drain_dbid[d], 3'd0, 4'd0)});
    end else begin
      push(rsp_queue, due, ACT_DRAIN_COMP, d,
           {305'd0, response(RSP_COMP, drain_txn[d], source, drain_home[d], 12'd0, 3'd0,
                             4'd0)});
    end
  endtask

  function automatic int crossing_snoop(logic [41:0] line, logic drain);
    for (int j = int'(segments[segment].first_snp); j < int'(segments[segment].first_snp) + int'(segments[segment].snp_total); j++) begin
      if (snp[j].flags[S_CROSSING] && snp[j].flags[S_DRAIN] == drain && !snp_sent[j] &&
          snp[j].line[41:0] == line) begin
        return j;
      end
    end
    return -1;
  endfunction

  function automatic logic filter_pending(logic [41:0] line);
    for (int j = int'(segments[segment].first_snp); j < int'(segments[segment].first_snp) + int'(segments[segment].snp_total); j++) begin
      if (snp[j].flags[S_FILTERED] && !snp_sent[j] && snp[j].line[41:0] == line) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // The filtering home collects the drain requests on its line for a few cycles, completes
  // the newest, and snoops every holder left in its filter. The Comps wait until the snoops
  // are answered, as if they had lost the race to the snoops on the way to the engine.
  task automatic filter_step();
    int d;
    logic answered;
    if (filter_held.size() == 0 || cycle < filter_since + FILTER_WINDOW) begin
      return;
    end
    if (filter_snoops.size() == 0) begin
      d = filter_held[filter_held.size() - 1];
      for (int r = 0; r < 8; r++) begin
        if (r != int'(drain_requester[d]) && holder.exists({filter_line, r[2:0]})) begin
          int chosen;
          chosen = -1;
          for (int j = int'(segments[segment].first_snp); j < int'(segments[segment].first_snp) + int'(segments[segment].snp_total); j++) begin
            if (snp[j].flags[S_FILTERED] && !snp_sent[j] && snp[j].line[41:0] == filter_line &&
                !(j inside {filter_snoops})) begin
              chosen = j;
              break;
            end
          end
          if (chosen < 0) begin
            fail($sformatf("the home snoops more holders of line %h than the case lists", filter_line));
          end else begin
            schedule_snoop(chosen, cycle + 1);
            snp_target[chosen] = node_base + r[6:0];
            filter_snoops.push_back(chosen);
          end
        end
      end
      if (filter_snoops.size() == 0) begin
        filter_snoops.push_back(-1);
      end
      return;
    end
    answered = 1'b1;
    foreach (filter_snoops[index]) begin
      if (filter_snoops[index] >= 0 && !snp_answered[filter_snoops[index]]) begin
        answered = 1'b0;
      end
    end
    if (answered) begin
      foreach (filter_held[index]) begin
        complete_drain(filter_held[index], cycle + 2);
      end
      filter_held.delete();
      filter_snoops.delete();
    end
  endtask

  function automatic logic snooped(logic [41:0] line, logic [6:0] source);
    for (int j = 0; j < snp_total; j++) begin
      if (snp_sent[j] && !snp_answered[j] && snp[j].line[41:0] == line && snp_target[j] == source) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // TXRSP
  task automatic take_response(input rsp_flit_t flit);
    int k;
    int j;

    if (flit.trace_tag || flit.tag_op != 0 || flit.pcrd_type != 0 || flit.dbid != 0 ||
        flit.cbusy != 0 || flit.fwd_state != 0 || flit.resp_err != 0 || flit.qos != 0) begin
      fail($sformatf("TXRSP flit with a field that must be 0 set: %h", flit));
    end

    if (flit.opcode == RSP_COMPACK) begin
      if (!dbid_owner.exists(flit.txn_id) || dbid_owner[flit.txn_id] < 0) begin
        fail($sformatf("CompAck with TxnID %h that matches no CompData", flit.txn_id));
        return;
      end
      k = dbid_owner[flit.txn_id];
      if (!req[k].flags[F_COMP_ACK]) begin
        fail($sformatf("CompAck for request seq %0d, which does not expect one", req[k].seq));
      end
      if (req_ack[k]) begin
        fail($sformatf("second CompAck for request seq %0d", req[k].seq));
      end
      if (req[k].flags[F_READ_DATA] ? (req_beats_out[k] != 2'd2 || (req[k].mode == 8'd1 && !req_resp_sep[k]))
                                    : !req_comp[k]) begin
        fail($sformatf("CompAck for request seq %0d before all of its read responses", req[k].seq));
      end
      if (flit.tgt_id != req_home[k] || flit.src_id != source_of(k)) begin
        fail($sformatf("CompAck for seq %0d: TgtID %h SrcID %h", req[k].seq, flit.tgt_id, flit.src_id));
      end
      req_ack[k] = 1'b1;
      update_done(k);
      return;
    end

    if (flit.opcode == RSP_SNPRESP) begin
      j = find_snoop(flit.txn_id);
      if (j < 0) begin
        fail($sformatf("SnpResp with TxnID %h that matches no snoop", flit.txn_id));
        return;
      end
      j = claim_snoop(j);
      if (snp[j].with_data != 0 && !snp[j].flags[S_MISSING] && !snp[j].flags[S_CROSSING]) begin
        fail($sformatf("snoop seq %0d answered without data, log has SnpRespData", snp[j].seq));
      end
      check_snoop_answer(j, flit.resp, flit.src_id, flit.tgt_id, 1'b0);
      finish_snoop(j, flit.src_id);
      return;
    end

    fail($sformatf("unexpected TXRSP opcode %h", flit.opcode));
  endtask

  function automatic int find_snoop(logic [11:0] txn_id);
    for (int j = 0; j < snp_total; j++) begin
      if (snp_sent[j] && !snp_answered[j] && snp_txn[j] == txn_id) begin
        return j;
      end
    end
    return -1;
  endfunction

  // Snoops with identical flits differ only in TxnID, so an answer may pair with any of them.
  // The answer is taken for the oldest such logged snoop, which then takes over its TxnID.
  // Identical snoops during the drain are answered holder by holder in the same way.
  function automatic int claim_snoop(int j);
    logic [11:0] txn;
    int cycle_sent;
    if (snp[j].flags[S_TRIGGERED] && !snp[j].flags[S_DRAIN]) begin
      return j;
    end
    for (int earlier = int'(segments[segment].first_snp); earlier < j; earlier++) begin
      if (snp_sent[earlier] && !snp_answered[earlier] && snp_beats[earlier] == 2'd0 &&
          snp[earlier].flags == snp[j].flags && snp[earlier].line == snp[j].line &&
          snp[earlier].snp_opcode == snp[j].snp_opcode && snp[earlier].home == snp[j].home) begin
        txn = snp_txn[earlier];
        snp_txn[earlier] = snp_txn[j];
        snp_txn[j] = txn;
        cycle_sent = snp_sent_cycle[earlier];
        snp_sent_cycle[earlier] = snp_sent_cycle[j];
        snp_sent_cycle[j] = cycle_sent;
        return earlier;
      end
    end
    return j;
  endfunction

  task automatic check_snoop_answer(input int j, input logic [2:0] resp, input logic [6:0] source,
                                    input logic [6:0] target, input logic with_data);
    logic [2:0] expected;
    logic written_back;
    if (target != snp[j].home[6:0]) begin
      fail($sformatf("snoop answer TgtID %h, the home is %h", target, snp[j].home[6:0]));
    end

    // Data that the engine does not hold is answered I, and the engine keeps the logged state.
    // A crossing snoop whose line the write-back carries is answered I without data, from
    // NODE_BASE once the write-back has left the line in state I.
    written_back = snp[j].flags[S_CROSSING] && snp[j].with_data != 0 && !with_data;
    expected = (snp[j].flags[S_MISSING] || written_back) ? RESP_I : snp[j].resp[2:0];
    if (resp != expected) begin
      fail($sformatf("snoop seq %0d on line %h answered with Resp %0d, expected %0d", snp[j].seq,
                     snp[j].line[41:0], resp, expected));
    end
    if (source != snp[j].src_id[6:0] && !(written_back && source == node_base)) begin
      fail($sformatf("snoop seq %0d on line %h answered from SrcID %h, expected %h", snp[j].seq,
                     snp[j].line[41:0], source, snp[j].src_id[6:0]));
    end
    if (home_filter && !snooped(snp[j].line[41:0], source)) begin
      fail($sformatf("snoop answer on line %h from SrcID %h, a node that the home did not snoop",
                     snp[j].line[41:0], source));
    end
    if (snp[j].flags[S_UNLOGGED]) begin
      if (cycle - snp_sent_cycle[j] < int'(segments[segment].snp_wait)) begin
        fail($sformatf("unlogged snoop answered after %0d cycles, before SNP_WAIT %0d",
                       cycle - snp_sent_cycle[j], segments[segment].snp_wait));
      end
    end
    if (!snp[j].flags[S_TRIGGERED]) begin
      for (int earlier = int'(segments[segment].first_snp); earlier < j; earlier++) begin
        if (!snp[earlier].flags[S_TRIGGERED] && !snp_answered[earlier]) begin
          fail($sformatf("snoop seq %0d answered ahead of the logged snoop seq %0d", snp[j].seq,
                         snp[earlier].seq));
        end
      end
    end
  endtask

  task automatic finish_snoop(input int j, input logic [6:0] source);
    int k;
    logic [2:0] state;
    snp_answered[j] = 1'b1;
    if (snp[j].flags[S_DRAIN]) begin
      set_holder(snp[j].line[41:0], source[2:0] - node_base[2:0], ST_I);
      shadow_answered[{snp[j].line[41:0], source[2:0] - node_base[2:0]}] = 1'b1;
      shadow_taken[snp[j].line[41:0]] = 1'b1;
    end
    if (snp[j].flags[S_TRIGGERED]) begin
      return;
    end

    // The home takes the answer that it got, SnpResp I for data that the engine lacks
    state = snp[j].flags[S_MISSING] ? ST_I : state_of_resp(snp[j].resp[2:0]);
    set_holder(snp[j].line[41:0], snp[j].requester[2:0], state);
    if (snp[j].flags[S_MISSING] && state_of_resp(snp[j].resp[2:0]) != ST_I) begin
      answered_clean[{snp[j].line[41:0], snp[j].requester[2:0]}] = 1'b1;
    end
    k = int'(snp[j].provoke);
    if (k < MAX_REQ && req_sent[k]) begin
      req_wait[k]--;
      if (req_wait[k] == 0) begin
        serve(k);
      end
    end
  endtask

  // TXDAT
  task automatic take_data(input dat_flit_t flit);
    int beat;
    beat = flit.data_id == 2'd2 ? 1 : 0;
    if (!(flit.data_id inside {2'd0, 2'd2})) begin
      fail($sformatf("write data with DataID %0d", flit.data_id));
    end

    // CopyBackWrData with Resp I carries no valid byte, so the home leaves memory as it is
    if (flit.be != ((flit.opcode == DAT_COPYBACKWRDATA && flit.resp == RESP_I) ? 32'h0 : '1)) begin
      fail($sformatf("write data with opcode %h Resp %0d and BE %h", flit.opcode, flit.resp,
                     flit.be));
    end
    if (flit.trace_tag || flit.tu != 0 || flit.tag != 0 || flit.tag_op != 0 || flit.ccid != 0 ||
        flit.dbid != 0 || flit.cbusy != 0 || flit.data_source != 0 || flit.resp_err != 0 ||
        flit.home_nid != 0 || flit.qos != 0) begin
      fail($sformatf("TXDAT flit with a field that must be 0 set, opcode %h TxnID %h", flit.opcode,
                     flit.txn_id));
    end

    if (flit.opcode == DAT_SNPRESPDATA) begin
      int j;
      j = find_snoop(flit.txn_id);
      if (j < 0) begin
        fail($sformatf("SnpRespData with TxnID %h that matches no snoop", flit.txn_id));
        return;
      end
      if (snp_beats[j] == 2'd0) begin
        j = claim_snoop(j);
      end
      if (snp[j].snp_opcode[4:0] == SNP_MAKEINVALID) begin
        fail($sformatf("SnpMakeInvalid on line %h answered with data", snp[j].line[41:0]));
      end
      if (snp[j].with_data == 0 || snp[j].flags[S_MISSING]) begin
        fail($sformatf("snoop seq %0d answered with data, %s", snp[j].seq,
                       snp[j].flags[S_MISSING] ? "which the engine does not hold" : "log has SnpResp"));
      end
      snp_data[j][beat*256 +: 256] = flit.data;
      snp_beats[j]++;
      if (snp_beats[j] == 2'd1) begin
        check_snoop_answer(j, flit.resp, flit.src_id, flit.tgt_id, 1'b1);
      end else begin
        logic [41:0] line;
        line = snp[j].line[41:0];
        if (!dirty.exists(line) || snp_data[j] !== dirty[line]) begin
          fail($sformatf("SnpRespData for seq %0d carries other data than the mesh returned",
                         snp[j].seq));
        end
        memory[line] = snp_data[j];
        dirty.delete(line);
        if (snp[j].flags[S_TRIGGERED]) begin
          data_taken[line] = 1'b1;
        end
        finish_snoop(j, flit.src_id);
      end
      return;
    end

    if (!(flit.opcode inside {DAT_COPYBACKWRDATA, DAT_NONCOPYBACKWRDATA})) begin
      fail($sformatf("unexpected TXDAT opcode %h", flit.opcode));
      return;
    end
    if (!dbid_owner.exists(flit.txn_id)) begin
      fail($sformatf("write data with TxnID %h that matches no DBID", flit.txn_id));
      return;
    end

    if (dbid_owner[flit.txn_id] < 0) begin
      int d;
      logic unknown;
      logic taken;
      d = -1 - dbid_owner[flit.txn_id];
      unknown = unlogged_store.exists(drain_line[d]) && !dirty.exists(drain_line[d]);

      // An answer from the shadow that carried the line first leaves the write-back Resp I
      taken = data_taken.exists(drain_line[d]);
      if (flit.opcode != DAT_COPYBACKWRDATA ||
          flit.resp != ((unknown || taken) ? RESP_I : drain_state[d] == ST_UD ? RESP_UC_PD : RESP_SD_PD)) begin
        fail($sformatf("drain write-back data on line %h: opcode %h Resp %0d%s", drain_line[d],
                       flit.opcode, flit.resp,
                       unknown ? ", the engine never held the line's data" :
                       taken ? ", an answer from the shadow has carried the line" : ""));
      end
      drain_data_in[d][beat*256 +: 256] = flit.data;
      drain_beats[d]++;
      if (drain_beats[d] == 2'd2) begin
        if (unknown || taken) begin
          if (flit.resp != RESP_I) begin
            fail($sformatf("WriteBackFull of line %h overwrites memory with data that the engine never held",
                           drain_line[d]));
          end
          unlogged_store.delete(drain_line[d]);
        end else begin
          if (drain_data_in[d] !== drain_expect[d]) begin
            fail($sformatf("WriteBackFull of line %h carries other data than the mesh returned",
                           drain_line[d]));
          end
          memory[drain_line[d]] = drain_data_in[d];
          unlogged_store.delete(drain_line[d]);
        end
        dirty.delete(drain_line[d]);
        finish_drain(d);
      end
      return;
    end

    begin
      int k;
      logic [255:0] expected;
      logic taken;
      k = dbid_owner[flit.txn_id];
      if (!req_dbid[k]) begin
        fail($sformatf("write data for seq %0d before its DBIDResp", req[k].seq));
      end

      // A CopyBack whose line an answer from the shadow has carried goes with Resp I
      taken = req[k].flags[F_COPYBACK] && data_taken.exists(req[k].line[41:0]);
      if (flit.opcode != (req[k].flags[F_COPYBACK] ? DAT_COPYBACKWRDATA : DAT_NONCOPYBACKWRDATA) ||
          flit.resp != (taken ? RESP_I : req[k].dat_resp[2:0])) begin
        fail($sformatf("write data for seq %0d: opcode %h Resp %0d", req[k].seq, flit.opcode,
                       flit.resp));
      end
      if (flit.tgt_id != req_home[k] || flit.src_id != source_of(k)) begin
        fail($sformatf("write data for seq %0d: TgtID %h SrcID %h", req[k].seq, flit.tgt_id,
                       flit.src_id));
      end
      expected = log_words[int'(req[k].data_word) + beat];
      if (!taken && flit.data !== expected) begin
        fail($sformatf("write data for seq %0d beat %0d differs from its data record", req[k].seq,
                       beat));
      end
      req_data[k][beat*256 +: 256] = flit.data;
      req_beats_in[k]++;
      if (req_beats_in[k] == 2'd2 && !taken) begin
        memory[req[k].line[41:0]] = req_data[k];
        if (req[k].flags[F_COPYBACK]) begin
          dirty.delete(req[k].line[41:0]);
        end
      end
      update_done(k);
    end
  endtask

  task automatic finish_drain(input int d);
    if ((!drain_writeback[d] || drain_beats[d] == 2'd2) && drain_comp[d]) begin
      drain_done[d] = 1'b1;
      txn_busy[drain_txn[d]] = 1'b0;
      set_holder(drain_line[d], drain_requester[d], ST_I);
    end
  endtask

  // ACTIONS WHEN A FLIT LEAVES THE BENCH
  task automatic sent(input outbound_t item);
    int k;
    k = int'(item.index);
    case (item.action)
      ACT_DATA: begin
        req_beats_out[k]++;
        if (req_beats_out[k] == 2'd1) begin
          if (req_opcode[k] != REQ_READONCE && req_opcode[k] != REQ_READNOSNP) begin
            set_holder(req[k].line[41:0], req[k].requester[2:0],
                       state_of_resp(req[k].comp_resp[2:0]));
          end
        end
        update_done(k);
      end
      ACT_SEP_RESP: begin
        req_resp_sep[k] = 1'b1;
        update_done(k);
      end
      ACT_COMP: begin
        req_comp[k] = 1'b1;
        if (req[k].flags[F_HOLD]) begin
          set_holder(req[k].line[41:0], req[k].requester[2:0], req[k].hold[2:0]);
        end

        // The store after MakeUnique is not in the log, so the engine never holds its data.
        // A buffer line left from an earlier owner holds data that the home has dropped.
        if (req[k].flags[F_DATALESS] && req[k].hold[2:0] == ST_UD) begin
          dirty.delete(req[k].line[41:0]);
          unlogged_store[req[k].line[41:0]] = 1'b1;
        end
        update_done(k);
      end
      ACT_DBID: begin
        req_dbid[k] = 1'b1;
        update_done(k);
      end
      ACT_COMP_DBID: begin
        req_comp[k] = 1'b1;
        req_dbid[k] = 1'b1;
        if (req[k].flags[F_HOLD]) begin
          set_holder(req[k].line[41:0], req[k].requester[2:0], req[k].hold[2:0]);
        end
        update_done(k);
      end
      ACT_RETRY: begin
        req_retry_seen[k] = 1'b1;
        req_retry_cycle[k] = cycle;
        txn_busy[req_txn[k]] = 1'b0;
      end
      ACT_GRANT: begin
        rsp_flit_t grant;
        grant = rsp_flit_t'(item.flit[RSP_FLIT_W-1:0]);
        if (grants.exists({grant.tgt_id, grant.src_id, grant.pcrd_type})) begin
          grants[{grant.tgt_id, grant.src_id, grant.pcrd_type}]++;
        end else begin
          grants[{grant.tgt_id, grant.src_id, grant.pcrd_type}] = 1;
        end
      end
      ACT_SNOOP: begin
        snp_sent[k] = 1'b1;
        snp_sent_cycle[k] = cycle;
      end
      ACT_DRAIN_COMP: begin
        drain_comp[k] = 1'b1;
        finish_drain(k);
      end
      ACT_DRAIN_DBID: begin
        drain_comp[k] = 1'b1;
        finish_drain(k);
      end
      default: ;
    endcase
  endtask

  task automatic send_from(inout outbound_t queue [$], input int channel, output logic valid,
                           output logic [DAT_FLIT_W-1:0] flit);
    valid = 1'b0;
    flit = '0;

    // A link going down gives back every credit it holds, one a cycle on each channel
    if (!rxlinkactivereq && rxlinkactiveack && rx_credits[channel] != 0) begin
      rx_credits[channel]--;
      valid = 1'b1;
      if (channel == 0) begin
        if (rx_return_first < 0) rx_return_first = cycle;
        rx_return_last = cycle;
      end
      return;
    end
    if (!(rxlinkactivereq && rxlinkactiveack) || rx_credits[channel] == 0) begin
      return;
    end
    for (int index = 0; index < queue.size(); index++) begin
      if (queue[index].due <= cycle) begin
        outbound_t item;
        item = queue[index];
        queue.delete(index);
        rx_credits[channel]--;
        valid = 1'b1;
        flit = item.flit;
        sent(item);
        return;
      end
    end
  endtask

  // RESET
  task automatic clear_state();
    rsp_queue.delete();
    dat_queue.delete();
    snp_queue.delete();
    holder.delete();
    dirty.delete();
    unlogged_store.delete();
    shadow_taken.delete();
    data_taken.delete();
    answered_clean.delete();
    shadow_answered.delete();
    line_ns.delete();
    dbid_owner.delete();
    grants.delete();
    line_head.delete();
    drain_previous.delete();
    filter_held.delete();
    filter_snoops.delete();
    for (int index = 0; index < 4096; index++) begin
      txn_busy[index] = 1'b0;
    end
    for (int channel = 0; channel < 3; channel++) begin
      tx_credits[channel] = 0;
      rx_credits[channel] = 0;
      pend_last[channel] = 1'b0;
    end
    drain_total = 0;
    drain_allowed = 1'b0;
    txreq_lcrdv = 1'b0;
    txrsp_lcrdv = 1'b0;
    txdat_lcrdv = 1'b0;
    rxrsp_flitpend = 1'b0;
    rxrsp_flitv = 1'b0;
    rxrsp_flit = '0;
    rxdat_flitpend = 1'b0;
    rxdat_flitv = 1'b0;
    rxdat_flit = '0;
    rxsnp_flitpend = 1'b0;
    rxsnp_flitv = 1'b0;
    rxsnp_flit = '0;
    txlinkactiveack = 1'b0;
    rxlinkactivereq = 1'b0;
    rxsactive = 1'b0;
    ack_delay = 0;
    rx_drop = 1'b0;
    rx_return_first = -1;
    rx_return_last = -1;
    tx_request_last = 1'b0;
    tx_request_cycle = -1;
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    segment = 0;
    node_base = 7'h10;
    req_total = 0;
    snp_total = 0;
    segment_total = 0;
    pace_total = 0;
    sent_count = 0;
    done_count = 0;
    retry_sends = 0;
    drain_seen = 0;
    segment_sends = 0;
    last_first_send = -1;
    peak_snoop_wait = 0;
    first_send_cycle = -1;
    last_send_cycle = -1;
    dbid_next = 12'h100;
    snoop_txn_next = 12'h040;
    credit_limit = 15;
    for (int channel = 0; channel < 3; channel++) begin
      withhold[channel] = 1'b0;
      starved[channel] = 0;
    end
    home_filter = 1'b0;
    memory.delete();
    clear_state();
  end

  // LINK LAYER AND HOME, ONE STEP EACH MESH CYCLE
  // Everything runs on the falling edge, so that the engine's registered outputs are stable
  // and the bench's own outputs are set up half a cycle before the engine samples them.
  always @(negedge clk) begin
    logic valid;
    logic [DAT_FLIT_W-1:0] flit;
    cycle++;

    if (!rst_n) begin
      clear_state();
    end else begin

      // Transmit links of the engine: this side acknowledges and gives credits
      if (txlinkactivereq && !tx_request_last) tx_request_cycle = cycle;
      tx_request_last = txlinkactivereq;
      if (txlinkactivereq && !txlinkactiveack) begin
        ack_delay++;
        if (ack_delay >= 2) begin
          txlinkactiveack = 1'b1;
          ack_delay = 0;
        end
      end else if (!txlinkactivereq && txlinkactiveack &&
                   tx_credits[0] == 0 && tx_credits[1] == 0 && tx_credits[2] == 0) begin
        txlinkactiveack = 1'b0;
      end

      // Flits from the engine
      if (txreq_flitv) begin
        req_flit_t request;
        request = req_flit_t'(txreq_flit);
        check_flit(0, request.opcode == 7'd0);
        if (request.opcode != 7'd0 && txlinkactivereq) begin
          take_request(request);
        end
      end
      if (txrsp_flitv) begin
        rsp_flit_t answer;
        answer = rsp_flit_t'(txrsp_flit);
        check_flit(1, answer.opcode == RSP_LCRDRETURN);
        if (answer.opcode != RSP_LCRDRETURN && txlinkactivereq) begin
          take_response(answer);
        end
      end
      if (txdat_flitv) begin
        dat_flit_t data;
        data = dat_flit_t'(txdat_flit);
        check_flit(2, data.opcode == DAT_LCRDRETURN);
        if (data.opcode != DAT_LCRDRETURN && txlinkactivereq) begin
          take_data(data);
        end
      end
      pend_last[0] = txreq_flitpend;
      pend_last[1] = txrsp_flitpend;
      pend_last[2] = txdat_flitpend;

      for (int channel = 0; channel < 3; channel++) begin
        if (withhold[channel] && tx_credits[channel] == 0) starved[channel]++;
      end

      // Credits to the engine, one a cycle on each channel
      txreq_lcrdv = 1'b0;
      txrsp_lcrdv = 1'b0;
      txdat_lcrdv = 1'b0;
      if (txlinkactivereq && txlinkactiveack) begin
        if (!withhold[0] && tx_credits[0] < credit_limit) begin
          txreq_lcrdv = 1'b1;
          tx_credits[0]++;
        end
        if (!withhold[1] && tx_credits[1] < credit_limit) begin
          txrsp_lcrdv = 1'b1;
          tx_credits[1]++;
        end
        if (!withhold[2] && tx_credits[2] < credit_limit) begin
          txdat_lcrdv = 1'b1;
          tx_credits[2]++;
        end
      end

      // Receive links of the engine: this side asks for them from the first cycle after reset.
      // Taken down, they are asked for again once the acknowledge has fallen.
      if (rx_drop && rxlinkactivereq && rxlinkactiveack) begin
        rxlinkactivereq = 1'b0;
      end else if (!rxlinkactivereq && !rxlinkactiveack) begin
        rxlinkactivereq = 1'b1;
        rx_drop = 1'b0;
      end
      if (rxrsp_lcrdv) rx_credit(0);
      if (rxdat_lcrdv) rx_credit(1);
      if (rxsnp_lcrdv) rx_credit(2);

      filter_step();
      send_from(rsp_queue, 0, valid, flit);
      rxrsp_flitv = valid;
      rxrsp_flit = flit[RSP_FLIT_W-1:0];
      send_from(dat_queue, 1, valid, flit);
      rxdat_flitv = valid;
      rxdat_flit = flit;
      send_from(snp_queue, 2, valid, flit);
      rxsnp_flitv = valid;
      rxsnp_flit = flit[SNP_FLIT_W-1:0];
      rxrsp_flitpend = rxlinkactiveack;
      rxdat_flitpend = rxlinkactiveack;
      rxsnp_flitpend = rxlinkactiveack;
      rxsactive = outstanding() != 0;
      begin
        int waiting;
        waiting = snoop_waiting();
        if (waiting > peak_snoop_wait) peak_snoop_wait = waiting;
      end
    end
  end

  task automatic rx_credit(input int channel);
    if (!rxlinkactiveack) begin
      fail($sformatf("credit on receive channel %0d while the link is not acknowledged", channel));
    end
    rx_credits[channel]++;
    if (rx_credits[channel] > 15) begin
      fail($sformatf("more than 15 credits on receive channel %0d", channel));
    end
  endtask

  task automatic check_flit(input int channel, input logic credit_return);
    if (!pend_last[channel]) begin
      fail($sformatf("flit on transmit channel %0d without FLITPEND in the cycle before", channel));
    end
    if (tx_credits[channel] == 0) begin
      fail($sformatf("flit on transmit channel %0d without a credit", channel));
    end else begin
      tx_credits[channel]--;
    end
    if (!txlinkactiveack) begin
      fail($sformatf("flit on transmit channel %0d while the link is stopped", channel));
    end else if (!txlinkactivereq && !credit_return) begin
      fail($sformatf("protocol flit on transmit channel %0d while the link deactivates", channel));
    end
  endtask

endmodule
