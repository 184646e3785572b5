// APB4 register slave with the register file in the mesh domain.
module cre_regs #(
  parameter int SB_ENTRIES = 32
) (
  // APB DOMAIN
  input  logic        apb_clk,
  input  logic        apb_rst_n,              // apb reset, synchronized in the apb domain
  input  logic        apb_mesh_rst_n,         // mesh reset, synchronized in the apb domain
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:2] paddr,
  input  logic [15:0] pwdata,               // upper half holds no field
  input  logic [1:0]  pstrb,
  output logic [31:0] prdata,
  output logic        pready_q,               // before the reset forcing in the top
  output logic        pslverr,

  // MESH DOMAIN
  input  logic        mesh_clk,
  input  logic        mesh_rst_n,
  output logic        arm,
  output logic [6:0]  node_base,
  output logic [15:0] snp_wait,
  output logic        stop,
  input  logic        busy,
  input  logic        draining,
  input  logic        done,
  input  logic        tx_link_up,
  input  logic        rx_link_up,
  input  logic        ev_req_sent,
  input  logic        ev_retire,
  input  logic        ev_divergence,
  input  logic        ev_crc_error,
  input  logic        ev_seq_error,
  input  logic        ev_capacity_error,
  input  logic [31:0] ev_seq
);

  // REGISTER MAP
  localparam logic [9:0] ADDR_CTRL = 10'h000;
  localparam logic [9:0] ADDR_STATUS = 10'h001;
  localparam logic [9:0] ADDR_ERR_CLEAR = 10'h002;
  localparam logic [9:0] ADDR_SNP_WAIT = 10'h003;
  localparam logic [9:0] ADDR_REQ_COUNT = 10'h004;
  localparam logic [9:0] ADDR_RETIRE_COUNT = 10'h005;
  localparam logic [9:0] ADDR_ERR_SEQ = 10'h006;
  localparam logic [9:0] ADDR_CRC_ERR_COUNT = 10'h007;
  localparam logic [9:0] ADDR_CONFIG = 10'h008;
  localparam logic [9:0] ADDR_ID = 10'h009;

  localparam logic [31:0] ID_VALUE = 32'h4443_5245;
  localparam logic [7:0] WDB_LINE_COUNT = 8'd64;
  localparam logic [15:0] CHI_ISSUE = 16'h0E00;

  // HANDSHAKE CROSSINGS
  logic        request_q;                     // apb side, held high until the acknowledge
  logic        acknowledge_q;                 // mesh side, held high until the request falls
  logic        mesh_request;
  logic        apb_acknowledge;

  cre_sync u_request_sync (
    .clk (mesh_clk),
    .d   (request_q),
    .q   (mesh_request)
  );

  cre_sync u_acknowledge_sync (
    .clk (apb_clk),
    .d   (acknowledge_q),
    .q   (apb_acknowledge)
  );

  // APB FRONT END
  // An access is refused with PSLVERR while the mesh side is in reset, and an access in flight
  // is abandoned the same way, because the register file forgets it.
  logic        waiting_q;
  logic [9:0]  hold_addr_q;
  logic        hold_write_q;
  logic [15:0] hold_wdata_q;
  logic [1:0]  hold_strb_q;
  logic [31:0] response_data_q;
  logic        response_error_q;
  logic        access;

  assign access = psel & penable & ~pready_q;

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      request_q <= 1'b0;
      waiting_q <= 1'b0;
      pready_q <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end
    else begin
      pready_q <= 1'b0;
      if (!waiting_q) begin
        if (access && !apb_mesh_rst_n) begin
          pready_q <= 1'b1;
          pslverr <= 1'b1;
          prdata <= '0;
        end
        else if (access && !apb_acknowledge) begin
          request_q <= 1'b1;
          waiting_q <= 1'b1;
        end
      end
      else if (!apb_mesh_rst_n) begin
        request_q <= 1'b0;
        waiting_q <= 1'b0;
        pready_q <= 1'b1;
        pslverr <= 1'b1;
        prdata <= '0;
      end
      else if (apb_acknowledge) begin
        request_q <= 1'b0;
        waiting_q <= 1'b0;
        pready_q <= 1'b1;
        pslverr <= response_error_q;
        prdata <= response_data_q;
      end
    end
  end

  always_ff @(posedge apb_clk) begin
    if (!waiting_q && access) begin
      hold_addr_q <= paddr;
      hold_write_q <= pwrite;
      hold_wdata_q <= pwdata;
      hold_strb_q <= pstrb;
    end
  end

  // REGISTER FILE
  logic        arm_q;
  logic [6:0]  node_base_q;
  logic [15:0] snp_wait_q;
  logic        divergence_q;
  logic        crc_error_q;
  logic        seq_error_q;
  logic        capacity_error_q;
  logic [31:0] req_count_q;
  logic [31:0] retire_count_q;
  logic [31:0] err_seq_q;
  logic [15:0] crc_err_count_q;

  logic        execute;
  logic        any_error;
  logic        any_event;
  logic        mapped;
  logic        read_only;
  logic        clear_refused;
  logic        refused;
  logic        write_ctrl;
  logic        write_snp_wait;
  logic        write_err_clear;
  logic        arm_rise;
  logic [31:0] status_word;
  logic [31:0] read_word;

  assign execute = mesh_request & ~acknowledge_q;

  assign mapped = hold_addr_q <= ADDR_ID;
  assign read_only = hold_addr_q == ADDR_STATUS || hold_addr_q == ADDR_REQ_COUNT
                  || hold_addr_q == ADDR_RETIRE_COUNT || hold_addr_q == ADDR_ERR_SEQ
                  || hold_addr_q == ADDR_CRC_ERR_COUNT || hold_addr_q == ADDR_CONFIG
                  || hold_addr_q == ADDR_ID;

  // ERR_CLEAR is refused while the engine is armed or busy, so that a running replay keeps its error.
  assign clear_refused = hold_addr_q == ADDR_ERR_CLEAR && hold_strb_q[0] && hold_wdata_q[0] && (arm_q || busy);
  assign refused = ~mapped | (hold_write_q & read_only) | (hold_write_q & clear_refused);

  assign write_ctrl = execute & hold_write_q & ~refused & (hold_addr_q == ADDR_CTRL);
  assign write_snp_wait = execute & hold_write_q & ~refused & (hold_addr_q == ADDR_SNP_WAIT);
  assign write_err_clear = execute & hold_write_q & ~refused & (hold_addr_q == ADDR_ERR_CLEAR)
                         & hold_strb_q[0] & hold_wdata_q[0];
  assign arm_rise = write_ctrl & hold_strb_q[0] & hold_wdata_q[0] & ~arm_q;

  assign any_error = divergence_q | crc_error_q | seq_error_q | capacity_error_q;
  assign any_event = ev_divergence | ev_crc_error | ev_seq_error | ev_capacity_error;

  // Control fields
  always_ff @(posedge mesh_clk) begin
    if (!mesh_rst_n) begin
      arm_q <= 1'b0;
      node_base_q <= 7'h10;
      snp_wait_q <= 16'd1024;
    end
    else begin
      if (write_ctrl && hold_strb_q[0])
        arm_q <= hold_wdata_q[0];
      if (write_ctrl && hold_strb_q[1])
        node_base_q <= hold_wdata_q[14:8];
      if (write_snp_wait && hold_strb_q[0])
        snp_wait_q[7:0] <= hold_wdata_q[7:0];
      if (write_snp_wait && hold_strb_q[1])
        snp_wait_q[15:8] <= hold_wdata_q[15:8];
    end
  end

  // Error state
  always_ff @(posedge mesh_clk) begin
    if (!mesh_rst_n || write_err_clear) begin
      divergence_q <= 1'b0;
      crc_error_q <= 1'b0;
      seq_error_q <= 1'b0;
      capacity_error_q <= 1'b0;
      err_seq_q <= '0;
    end
    else begin
      divergence_q <= divergence_q | ev_divergence;
      crc_error_q <= crc_error_q | ev_crc_error;
      seq_error_q <= seq_error_q | ev_seq_error;
      capacity_error_q <= capacity_error_q | ev_capacity_error;
      if (any_event && !any_error)
        err_seq_q <= ev_seq;
    end
  end

  // Counters
  always_ff @(posedge mesh_clk) begin
    if (!mesh_rst_n || arm_rise) begin
      req_count_q <= '0;
      retire_count_q <= '0;
    end
    else begin
      if (ev_req_sent)
        req_count_q <= req_count_q + 32'd1;
      if (ev_retire)
        retire_count_q <= retire_count_q + 32'd1;
    end
  end

  // CRC_ERR_COUNT saturates rather than wrapping to zero.
  always_ff @(posedge mesh_clk) begin
    if (!mesh_rst_n || write_err_clear)
      crc_err_count_q <= '0;
    else if (ev_crc_error && crc_err_count_q != 16'hFFFF)
      crc_err_count_q <= crc_err_count_q + 16'd1;
  end

  // Read data
  assign status_word = {22'd0, rx_link_up, tx_link_up, capacity_error_q, seq_error_q, crc_error_q,
                        divergence_q, done, draining, busy, arm_q};

  always_comb begin
    case (hold_addr_q)
      ADDR_CTRL:          read_word = {17'd0, node_base_q, 7'd0, arm_q};
      ADDR_STATUS:        read_word = status_word;
      ADDR_SNP_WAIT:      read_word = {16'd0, snp_wait_q};
      ADDR_REQ_COUNT:     read_word = req_count_q;
      ADDR_RETIRE_COUNT:  read_word = retire_count_q;
      ADDR_ERR_SEQ:       read_word = err_seq_q;
      ADDR_CRC_ERR_COUNT: read_word = {16'd0, crc_err_count_q};
      ADDR_CONFIG:        read_word = {CHI_ISSUE, WDB_LINE_COUNT, 8'(SB_ENTRIES)};
      ADDR_ID:            read_word = ID_VALUE;
      default:            read_word = '0;
    endcase
  end

  // Response
  always_ff @(posedge mesh_clk) begin
    if (!mesh_rst_n)
      acknowledge_q <= 1'b0;
    else if (execute)
      acknowledge_q <= 1'b1;
    else if (!mesh_request)
      acknowledge_q <= 1'b0;
  end

  always_ff @(posedge mesh_clk) begin
    if (execute) begin
      response_error_q <= refused;
      response_data_q <= (hold_write_q || refused) ? 32'd0 : read_word;
    end
  end

  assign arm = arm_q;
  assign node_base = node_base_q;
  assign snp_wait = snp_wait_q;
  assign stop = divergence_q | seq_error_q | capacity_error_q;

endmodule
