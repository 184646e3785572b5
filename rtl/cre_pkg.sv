// Shared widths, log record layouts and CHI Issue E flit layouts of the replay engine.
package cre_pkg;

  // SIZES
  localparam int NODE_W = 7;
  localparam int TXN_W = 12;
  localparam int ADDR_W = 48;
  localparam int LINE_W = 42;                 // address bits [47:6]
  localparam int SLOT_W = 9;
  localparam int SEQ_W = 32;
  localparam int REQR_W = 3;                  // eight replayed requesters
  localparam int STATE_W = 3;
  localparam int WDB_LINES = 64;
  localparam int WDB_LINE_W = 6;
  localparam int SHADOW_SEQ_W = 3;

  // LINE STATES
  localparam logic [2:0] ST_I = 3'd0;
  localparam logic [2:0] ST_SC = 3'd1;
  localparam logic [2:0] ST_SD = 3'd2;
  localparam logic [2:0] ST_UC = 3'd3;
  localparam logic [2:0] ST_UD = 3'd4;

  // LOG WORD TYPES
  localparam logic [1:0] REC_CTRL = 2'b00;
  localparam logic [1:0] REC_REQ = 2'b01;
  localparam logic [1:0] REC_SNP = 2'b10;
  localparam logic [1:0] REC_DATA = 2'b11;

  localparam logic [3:0] CTRL_NOP = 4'd0;
  localparam logic [3:0] CTRL_END = 4'd1;

  // Request record, one 256-bit log word
  typedef struct packed {
    logic [1:0] kind;                         // REC_REQ
    logic [SEQ_W-1:0] seq;
    logic [REQR_W-1:0] requester;
    logic [SLOT_W-1:0] slot;
    logic [LINE_W-1:0] line;
    logic [6:0] opcode;
    logic [3:0] mem_attr;
    logic [NODE_W-1:0] tgt_id;
    logic [2:0] size;
    logic [1:0] order;
    logic snp_attr;
    logic likely_shared;
    logic excl;
    logic exp_comp_ack;
    logic ns;
    logic [10:0] mpam;
    logic [STATE_W-1:0] pre_state;
    logic [STATE_W-1:0] post_state;
    logic [31:0] crc;
    logic has_data;
    logic [89:0] zero;
  } req_rec_t;

  // Snoop-response record, one 256-bit log word
  typedef struct packed {
    logic [1:0] kind;                         // REC_SNP
    logic [SEQ_W-1:0] seq;
    logic [REQR_W-1:0] requester;             // the snooped requester
    logic [SLOT_W-1:0] slot;
    logic [LINE_W-1:0] line;
    logic [4:0] snp_opcode;
    logic with_data;                          // SnpRespData rather than SnpResp
    logic [2:0] resp;
    logic [STATE_W-1:0] post_state;
    logic [7:0] post_sharers;
    logic [147:0] zero;
  } snp_rec_t;

  // Data record header; two raw 256-bit beats follow it
  typedef struct packed {
    logic [1:0] kind;                         // REC_DATA
    logic [SEQ_W-1:0] seq;
    logic [REQR_W-1:0] requester;
    logic [SLOT_W-1:0] slot;
    logic [209:0] zero;
  } data_rec_t;

  // Control word
  typedef struct packed {
    logic [1:0] kind;                         // REC_CTRL
    logic [3:0] code;
    logic [249:0] zero;
  } ctrl_rec_t;

  // Directory shadow word
  typedef struct packed {
    logic [LINE_W-1:0] line;
    logic [STATE_W-1:0] state;
    logic [7:0] sharers;
    logic [NODE_W-1:0] home;                  // TgtID of the line's home node
    logic ns;
    logic [SHADOW_SEQ_W-1:0] seq;             // low bits of the last sequence number
  } shadow_word_t;

  // CHI REQ opcodes used by the replay
  localparam logic [6:0] REQ_READSHARED = 7'h01;
  localparam logic [6:0] REQ_READCLEAN = 7'h02;
  localparam logic [6:0] REQ_READONCE = 7'h03;
  localparam logic [6:0] REQ_READNOSNP = 7'h04;
  localparam logic [6:0] REQ_READUNIQUE = 7'h07;
  localparam logic [6:0] REQ_CLEANUNIQUE = 7'h0B;
  localparam logic [6:0] REQ_MAKEUNIQUE = 7'h0C;
  localparam logic [6:0] REQ_EVICT = 7'h0D;
  localparam logic [6:0] REQ_WRITENOSNPFULL = 7'h1D;
  localparam logic [6:0] REQ_WRITEUNIQUEFULL = 7'h19;
  localparam logic [6:0] REQ_WRITEBACKFULL = 7'h1B;
  localparam logic [6:0] REQ_WRITECLEANFULL = 7'h17;
  localparam logic [6:0] REQ_WRITEEVICTFULL = 7'h15;
  localparam logic [6:0] REQ_READNOTSHAREDDIRTY = 7'h26;

  // CHI RSP opcodes
  localparam logic [4:0] RSP_LCRDRETURN = 5'h00;
  localparam logic [4:0] RSP_SNPRESP = 5'h01;
  localparam logic [4:0] RSP_COMPACK = 5'h02;
  localparam logic [4:0] RSP_RETRYACK = 5'h03;
  localparam logic [4:0] RSP_COMP = 5'h04;
  localparam logic [4:0] RSP_COMPDBIDRESP = 5'h05;
  localparam logic [4:0] RSP_DBIDRESP = 5'h06;
  localparam logic [4:0] RSP_PCRDGRANT = 5'h07;
  localparam logic [4:0] RSP_READRECEIPT = 5'h08;
  localparam logic [4:0] RSP_RESPSEPDATA = 5'h0B;

  // CHI DAT opcodes
  localparam logic [3:0] DAT_LCRDRETURN = 4'h0;
  localparam logic [3:0] DAT_SNPRESPDATA = 4'h1;
  localparam logic [3:0] DAT_COPYBACKWRDATA = 4'h2;
  localparam logic [3:0] DAT_NONCOPYBACKWRDATA = 4'h3;
  localparam logic [3:0] DAT_COMPDATA = 4'h4;
  localparam logic [3:0] DAT_DATASEPRESP = 4'hB;

  // CHI SNP opcodes
  localparam logic [4:0] SNP_LCRDRETURN = 5'h00;
  localparam logic [4:0] SNP_SHARED = 5'h01;
  localparam logic [4:0] SNP_CLEAN = 5'h02;
  localparam logic [4:0] SNP_ONCE = 5'h03;
  localparam logic [4:0] SNP_NOTSHAREDDIRTY = 5'h04;
  localparam logic [4:0] SNP_UNIQUE = 5'h07;
  localparam logic [4:0] SNP_CLEANSHARED = 5'h08;
  localparam logic [4:0] SNP_CLEANINVALID = 5'h09;
  localparam logic [4:0] SNP_MAKEINVALID = 5'h0A;

  // CHI Resp field encodings
  localparam logic [2:0] RESP_I = 3'b000;
  localparam logic [2:0] RESP_SC = 3'b001;
  localparam logic [2:0] RESP_UC = 3'b010;
  localparam logic [2:0] RESP_SD = 3'b011;
  localparam logic [2:0] RESP_I_PD = 3'b100;
  localparam logic [2:0] RESP_SC_PD = 3'b101;
  localparam logic [2:0] RESP_UC_PD = 3'b110;       // CompData UD_PD shares this code
  localparam logic [2:0] RESP_SD_PD = 3'b111;

  // REQ flit, 147 bits, QoS at bit 0
  typedef struct packed {
    logic [10:0] mpam;
    logic trace_tag;
    logic [1:0] tag_op;
    logic exp_comp_ack;
    logic excl;
    logic [7:0] lpid;
    logic do_dwt;
    logic snp_attr;
    logic [3:0] mem_attr;
    logic [3:0] pcrd_type;
    logic [1:0] order;
    logic allow_retry;
    logic likely_shared;
    logic ns;
    logic [ADDR_W-1:0] addr;
    logic [2:0] size;
    logic [6:0] opcode;
    logic [TXN_W-1:0] return_txn_id;
    logic stash_nid_valid;
    logic [NODE_W-1:0] return_nid;
    logic [TXN_W-1:0] txn_id;
    logic [NODE_W-1:0] src_id;
    logic [NODE_W-1:0] tgt_id;
    logic [3:0] qos;
  } req_flit_t;

  // RSP flit, 65 bits
  typedef struct packed {
    logic trace_tag;
    logic [1:0] tag_op;
    logic [3:0] pcrd_type;
    logic [TXN_W-1:0] dbid;
    logic [2:0] cbusy;
    logic [2:0] fwd_state;
    logic [2:0] resp;
    logic [1:0] resp_err;
    logic [4:0] opcode;
    logic [TXN_W-1:0] txn_id;
    logic [NODE_W-1:0] src_id;
    logic [NODE_W-1:0] tgt_id;
    logic [3:0] qos;
  } rsp_flit_t;

  // SNP flit, 107 bits; it carries no TgtID
  typedef struct packed {
    logic [10:0] mpam;
    logic trace_tag;
    logic ret_to_src;
    logic do_not_go_to_sd;
    logic ns;
    logic [ADDR_W-4:0] addr;                  // address bits [47:3]
    logic [4:0] opcode;
    logic [TXN_W-1:0] fwd_txn_id;
    logic [NODE_W-1:0] fwd_nid;
    logic [TXN_W-1:0] txn_id;
    logic [NODE_W-1:0] src_id;
    logic [3:0] qos;
  } snp_flit_t;

  // DAT flit, 370 bits
  typedef struct packed {
    logic [255:0] data;
    logic [31:0] be;
    logic trace_tag;
    logic [1:0] tu;
    logic [7:0] tag;
    logic [1:0] tag_op;
    logic [1:0] data_id;
    logic [1:0] ccid;
    logic [TXN_W-1:0] dbid;
    logic [2:0] cbusy;
    logic [3:0] data_source;
    logic [2:0] resp;
    logic [1:0] resp_err;
    logic [3:0] opcode;
    logic [NODE_W-1:0] home_nid;
    logic [TXN_W-1:0] txn_id;
    logic [NODE_W-1:0] src_id;
    logic [NODE_W-1:0] tgt_id;
    logic [3:0] qos;
  } dat_flit_t;

  localparam int REQ_FLIT_W = $bits(req_flit_t);
  localparam int RSP_FLIT_W = $bits(rsp_flit_t);
  localparam int SNP_FLIT_W = $bits(snp_flit_t);
  localparam int DAT_FLIT_W = $bits(dat_flit_t);

endpackage
