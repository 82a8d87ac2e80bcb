module pulse_channel (
  input  logic send_clk,
  input  logic send_rst_n,
  input  logic send_keep_rst_n,
  input  logic send_released,
  input  logic request,
  input  logic request_kind,
  output logic busy,
  output logic waiting,
  output logic done,
  output logic aborted,

  input  logic receive_clk,
  input  logic receive_rst_n,
  input  logic receive_keep_rst_n,
  input  logic receive_released,
  input  logic stop_req,
  output logic start,
  output logic start_kind,
  input  logic finish
);

  logic ready;
  logic req;
  logic ack;
  logic ack_aborted;
  logic reply;

  handshake_sender #(
    .DATA_WIDTH  (1),
    .REPLY_WIDTH (1)
  ) u_sender (
    .clk         (send_clk),
    .rst_n       (send_rst_n),
    .keep_rst_n  (send_keep_rst_n),
    .released    (send_released),
    .start       (request),
    .data        (request_kind),
    .ready       (ready),
    .done        (done),
    .aborted     (aborted),
    .reply       (reply),
    .req         (req),
    .req_data    (start_kind),
    .ack         (ack),
    .ack_aborted (ack_aborted),
    .ack_reply   (1'b0)
  );

  assign busy = !ready;
  assign waiting = req;

  // a request waits while tx drains for a requested stop
  handshake_receiver #(
    .REPLY_WIDTH (1)
  ) u_receiver (
    .clk            (receive_clk),
    .rst_n          (receive_rst_n),
    .keep_rst_n     (receive_keep_rst_n),
    .released       (receive_released),
    .req            (req),
    .enable         (!stop_req),
    .issue          (start),
    .complete       (finish),
    .complete_reply (1'b0),
    .ack            (ack),
    .ack_aborted    (ack_aborted),
    .ack_reply      ()
  );

endmodule
