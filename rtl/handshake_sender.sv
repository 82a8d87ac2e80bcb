module handshake_sender #(
  parameter int DATA_WIDTH = 1,
  parameter int REPLY_WIDTH = 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   keep_rst_n,
  input  logic                   released,

  input  logic                   start,
  input  logic [DATA_WIDTH-1:0]  data,
  output logic                   ready,
  output logic                   done,
  output logic                   aborted,
  output logic [REPLY_WIDTH-1:0] reply,

  output logic                   req,
  output logic [DATA_WIDTH-1:0]  req_data,
  input  logic                   ack,
  input  logic                   ack_aborted,
  input  logic [REPLY_WIDTH-1:0] ack_reply
);

  logic ack_seen;
  logic owned;
  logic answered;

  // levels of the channel are kept through our own domain reset
  sync_2ff #(
    .WIDTH (1)
  ) u_sync_ack (
    .clk   (clk),
    .rst_n (keep_rst_n),
    .d     (ack),
    .q     (ack_seen)
  );

  // the phase follows from req and ack_seen, so a request moves req alone
  assign ready = !req && !ack_seen;
  assign answered = req && ack_seen;

  // a request kept across our own reset stays high until it is answered, and the
  // answer is dropped because nothing here waits for it any more
  always_ff @(posedge clk or negedge keep_rst_n) begin
    if (!keep_rst_n) begin
      req <= 1'b0;
    end else if (req) begin
      req <= !ack_seen;
    end else begin
      req <= start && released && !ack_seen;
    end
  end

  // follows its source while req is low, and the source holds still at the
  // edge that raises req
  always_ff @(posedge clk or negedge keep_rst_n) begin
    if (!keep_rst_n) begin
      req_data <= '0;
    end else if (!req) begin
      req_data <= data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owned <= 1'b0;
      done <= 1'b0;
      aborted <= 1'b0;
      reply <= '0;
    end else begin
      if (start && released && ready) begin
        owned <= 1'b1;
      end else if (answered) begin
        owned <= 1'b0;
      end
      done <= answered && owned;
      if (answered) begin
        aborted <= ack_aborted;
        reply <= ack_reply;
      end
    end
  end

endmodule
