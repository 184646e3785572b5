// CHI link activation handshakes of the transmit and receive links.
module cre_chi_link (
  input  logic clk,
  input  logic rst_n,

  // TRANSMIT LINK
  input  logic tx_want,
  output logic tx_run,
  output logic tx_deactivate,
  output logic tx_active,                     // any state but STOP

  // RECEIVE LINK
  input  logic rx_credits_clear,
  output logic rx_run,

  // PINS
  output logic chi_txlinkactivereq,
  input  logic chi_txlinkactiveack,
  input  logic chi_rxlinkactivereq,
  output logic chi_rxlinkactiveack
);

  // PORT REGISTERS
  logic tx_req_q;
  logic tx_ack_q;
  logic rx_req_q;
  logic rx_ack_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_ack_q <= 1'b0;
      rx_req_q <= 1'b0;
    end else begin
      tx_ack_q <= chi_txlinkactiveack;
      rx_req_q <= chi_rxlinkactivereq;
    end
  end

  // TRANSMIT STATE
  logic tx_stop;

  assign tx_stop = !tx_req_q && !tx_ack_q;
  assign tx_run = tx_req_q && tx_ack_q;
  assign tx_deactivate = !tx_req_q && tx_ack_q;
  assign tx_active = !tx_stop;

  // The request is raised only from STOP and dropped only from RUN, so ACTIVATE and
  // DEACTIVATE always run to completion as the link protocol requires.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_req_q <= 1'b0;
    end else if (tx_stop && tx_want) begin
      tx_req_q <= 1'b1;
    end else if (tx_run && !tx_want) begin
      tx_req_q <= 1'b0;
    end
  end

  // RECEIVE STATE
  assign rx_run = rx_req_q && rx_ack_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_ack_q <= 1'b0;
    end else if (rx_req_q && !rx_ack_q) begin
      rx_ack_q <= 1'b1;
    end else if (!rx_req_q && rx_ack_q && rx_credits_clear) begin
      rx_ack_q <= 1'b0;
    end
  end

  // OUTPUTS
  assign chi_txlinkactivereq = tx_req_q && rst_n;
  assign chi_rxlinkactiveack = rx_ack_q && rst_n;

endmodule
