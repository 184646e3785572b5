// CHI link activation handshakes of the transmit and receive links.
module cre_chi_link (
  input  logic clk,
  input  logic rst_n,

  // TRANSMIT LINK
  input  logic tx_want,
  output logic tx_run,
  output logic tx_run_next,                   // tx_run one cycle ahead, outside reset
  output logic tx_deactivate,
  output logic tx_active,                     // any state but STOP

  // RECEIVE LINK
  input  logic rx_credits_clear,
  output logic rx_run,

  // PINS
  output logic chi_txlinkactivereq,
  input  logic chi_txlinkactiveack,
  input  logic chi_rxlinkactivereq,
  output logic chi_rxlinkactiveack,
  input  logic chi_rxsactive
);

  // PORT REGISTERS
  logic tx_req_q;
  logic tx_ack_q;
  logic rx_req_q;
  logic rx_ack_q;
  logic rx_sactive_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_ack_q <= 1'b0;
      rx_req_q <= 1'b0;
      rx_sactive_q <= 1'b0;
    end else begin
      tx_ack_q <= chi_txlinkactiveack;
      rx_req_q <= chi_rxlinkactivereq;
      rx_sactive_q <= chi_rxsactive;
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
  logic tx_req_d;

  always_comb begin
    tx_req_d = tx_req_q;
    if (tx_stop && tx_want) begin
      tx_req_d = 1'b1;
    end else if (tx_run && !tx_want) begin
      tx_req_d = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_req_q <= 1'b0;
    end else begin
      tx_req_q <= tx_req_d;
    end
  end

  assign tx_run_next = tx_req_d && chi_txlinkactiveack;

  // RECEIVE STATE
  // While the mesh shows protocol activity on RXSACTIVE, the acknowledge is held in
  // DEACTIVATE and the receive link does not reach STOP. Only the free root sees this, so it
  // never keeps the engine clock running.
  assign rx_run = rx_req_q && rx_ack_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_ack_q <= 1'b0;
    end else if (rx_req_q && !rx_ack_q) begin
      rx_ack_q <= 1'b1;
    end else if (!rx_req_q && rx_ack_q && rx_credits_clear && !rx_sactive_q) begin
      rx_ack_q <= 1'b0;
    end
  end

  // OUTPUTS
  assign chi_txlinkactivereq = tx_req_q;
  assign chi_rxlinkactiveack = rx_ack_q;

endmodule
