package cre_tb_pkg;

  // EXPECTATION WORDS FROM THE REFERENCE MODEL
  localparam int LOG_DEPTH = 1024;
  localparam int EXP_DEPTH = 1024;
  localparam int MAX_REQ = 512;
  localparam int MAX_SNP = 128;
  localparam int MAX_SEGMENT = 32;
  localparam int MAX_DRAIN = 128;
  localparam logic [15:0] NONE = 16'hFFFF;

  localparam logic [7:0] EXP_KIND_REQ = 8'd1;
  localparam logic [7:0] EXP_KIND_SNP = 8'd2;
  localparam logic [7:0] EXP_KIND_PACE = 8'd3;
  localparam logic [7:0] EXP_KIND_SEG = 8'd4;
  localparam logic [7:0] EXP_KIND_END = 8'hFF;

  typedef struct packed {
    logic [7:0] kind;
    logic [31:0] seq;
    logic [7:0] requester;
    logic [47:0] line;
    logic [15:0] prev_req;
    logic [15:0] prev_snp;
    logic [15:0] latency;
    logic [7:0] mode;
    logic [7:0] gap;
    logic [7:0] comp_resp;
    logic [7:0] dat_resp;
    logic [15:0] flags;
    logic [7:0] pcrd_type;
    logic [15:0] data_word;
    logic [7:0] segment;
    logic [151:0] flit;
    logic [7:0] hold;                         // requester's state after a dataless or copy-back request
    logic [127:0] zero;
  } exp_req_t;

  typedef struct packed {
    logic [7:0] kind;
    logic [31:0] seq;
    logic [7:0] requester;
    logic [47:0] line;
    logic [15:0] provoke;
    logic [15:0] delay;
    logic [7:0] snp_opcode;
    logic [7:0] with_data;
    logic [7:0] resp;
    logic [7:0] src_id;
    logic [7:0] flags;
    logic [7:0] home;
    logic [7:0] segment;
    logic [327:0] zero;
  } exp_snp_t;

  typedef struct packed {
    logic [7:0] kind;
    logic [15:0] word;
    logic [15:0] wait_sent;
    logic [15:0] wait_done;
    logic [15:0] delay;
    logic [439:0] zero;
  } exp_pace_t;

  typedef struct packed {
    logic [7:0] kind;
    logic [7:0] segment;
    logic [15:0] log_start;
    logic [15:0] log_end;
    logic [7:0] node_base;
    logic [15:0] snp_wait;
    logic [15:0] status_mask;
    logic [15:0] status_value;
    logic [31:0] req_count;
    logic [31:0] retire_count;
    logic [15:0] crc_count;
    logic [31:0] err_seq;
    logic [15:0] flags;
    logic [15:0] first_req;
    logic [15:0] req_total;
    logic [15:0] first_snp;
    logic [15:0] snp_total;
    logic [215:0] zero;
  } exp_seg_t;

  // Request flags
  localparam int F_RETRY = 0;
  localparam int F_GRANT_FIRST = 1;
  localparam int F_CORRUPT = 2;
  localparam int F_HAS_DATA = 3;
  localparam int F_WRITE = 4;
  localparam int F_READ_DATA = 5;
  localparam int F_COMP_ACK = 6;
  localparam int F_DATALESS = 7;
  localparam int F_COPYBACK = 8;
  localparam int F_PASS_DIRTY = 9;
  localparam int F_HOLD = 10;
  localparam int F_BLOCKED = 11;
  localparam int F_STARVED = 12;              // its PCrdGrant was lost, so it never completes
  localparam int F_LATE_RETRY = 13;           // RetryAck held back by gap cycles

  // Snoop flags
  localparam int S_UNLOGGED = 0;
  localparam int S_IDLE = 1;
  localparam int S_TRIGGERED = 2;
  localparam int S_DRAIN = 3;
  localparam int S_MISSING = 4;               // data asked for that the engine does not hold
  localparam int S_FILTERED = 5;              // sent by the home once it completes a drain request
  localparam int S_CROSSING = 6;              // sent as a request that gives its line up reaches the home

  // Segment flags
  localparam int G_CHECK_COUNTS = 0;
  localparam int G_CHECK_ERR_SEQ = 1;
  localparam int G_INCOMPLETE = 2;
  localparam int G_LOG_ORDER = 3;
  localparam int G_DRAIN_DIVERGENCE = 4;
  localparam int G_HOME_FILTER = 5;
  localparam int G_MESH_RESET = 6;

  // REGISTER MAP
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_ERR_CLEAR = 12'h008;
  localparam logic [11:0] REG_SNP_WAIT = 12'h00C;
  localparam logic [11:0] REG_REQ_COUNT = 12'h010;
  localparam logic [11:0] REG_RETIRE_COUNT = 12'h014;
  localparam logic [11:0] REG_ERR_SEQ = 12'h018;
  localparam logic [11:0] REG_CRC_ERR_COUNT = 12'h01C;
  localparam logic [11:0] REG_CONFIG = 12'h020;
  localparam logic [11:0] REG_ID = 12'h024;

  localparam int STATUS_ARMED = 0;
  localparam int STATUS_BUSY = 1;
  localparam int STATUS_DRAINING = 2;
  localparam int STATUS_DONE = 3;
  localparam int STATUS_CAPACITY_ERROR = 7;

  // LINE DATA
  // Same words as the reference model, so that logged CRCs match what the mesh returns.
  function automatic logic [31:0] mix32(logic [31:0] seed, logic [31:0] index, logic [31:0] salt);
    logic [31:0] x;
    x = seed * 32'h9E3779B1 + index * 32'h85EBCA77 + salt * 32'hC2B2AE3D;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    x = x ^ (x >> 12);
    x = x * 32'h297A2D39;
    x = x ^ (x >> 15);
    return x;
  endfunction

  function automatic logic [511:0] line_data(logic [41:0] line, logic [31:0] salt);
    logic [31:0] seed;
    logic [511:0] data;
    seed = line[31:0] ^ ({22'd0, line[41:32]} * 32'h01000193);
    for (int index = 0; index < 16; index++) begin
      data[index*32 +: 32] = mix32(seed, index, salt);
    end
    return data;
  endfunction

  function automatic logic [511:0] dirty_data(logic [41:0] line, logic [31:0] seq);
    return line_data(line, {seq[30:0], 1'b1});
  endfunction

  function automatic logic [6:0] home_of(logic [41:0] line);
    return 7'h04 + {5'd0, line[1:0]};
  endfunction

endpackage
