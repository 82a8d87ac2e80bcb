module register_crossing (
  input  logic        send_clk,
  input  logic        send_rst_n,
  input  logic        send_keep_rst_n,
  input  logic        send_released,
  input  logic        start,
  input  logic        we,
  input  logic [15:0] addr,
  input  logic [31:0] wdata,
  output logic        ready,
  output logic        done,
  output logic [31:0] rdata,
  output logic        err,

  input  logic        receive_clk,
  input  logic        receive_rst_n,
  input  logic        receive_keep_rst_n,
  input  logic        receive_released,
  output logic        bus_valid,
  output logic        bus_we,
  output logic [15:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_done,
  input  logic [31:0] bus_rdata,
  input  logic        bus_err
);

  logic        req;
  logic [48:0] req_data;
  logic        ack;
  logic        ack_aborted;
  logic [32:0] ack_reply;
  logic        aborted;
  logic [32:0] reply;
  logic        issue;

  handshake_sender #(
    .DATA_WIDTH  (49),
    .REPLY_WIDTH (33)
  ) u_sender (
    .clk         (send_clk),
    .rst_n       (send_rst_n),
    .keep_rst_n  (send_keep_rst_n),
    .released    (send_released),
    .start       (start),
    .data        ({we, addr, wdata}),
    .ready       (ready),
    .done        (done),
    .aborted     (aborted),
    .reply       (reply),
    .req         (req),
    .req_data    (req_data),
    .ack         (ack),
    .ack_aborted (ack_aborted),
    .ack_reply   (ack_reply)
  );

  assign err = aborted || reply[32];
  assign rdata = reply[31:0];

  handshake_receiver #(
    .REPLY_WIDTH (33)
  ) u_receiver (
    .clk            (receive_clk),
    .rst_n          (receive_rst_n),
    .keep_rst_n     (receive_keep_rst_n),
    .released       (receive_released),
    .req            (req),
    .enable         (1'b1),
    .issue          (issue),
    .complete       (bus_done),
    .complete_reply ({bus_err, bus_rdata}),
    .ack            (ack),
    .ack_aborted    (ack_aborted),
    .ack_reply      (ack_reply)
  );

  // the request words are held while req is high, so they are taken here on the
  // synchronized request and the core sees only local registers
  always_ff @(posedge receive_clk) begin
    if (issue) begin
      bus_we <= req_data[48];
      bus_addr <= req_data[47:32];
      bus_wdata <= req_data[31:0];
    end
  end

  always_ff @(posedge receive_clk or negedge receive_rst_n) begin
    if (!receive_rst_n) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= issue;
    end
  end

endmodule
