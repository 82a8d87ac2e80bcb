module handshake_receiver #(
  parameter int REPLY_WIDTH = 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   keep_rst_n,
  input  logic                   released,

  input  logic                   req,
  input  logic                   enable,
  output logic                   issue,
  input  logic                   complete,
  input  logic [REPLY_WIDTH-1:0] complete_reply,

  output logic                   ack,
  output logic                   ack_aborted,
  output logic [REPLY_WIDTH-1:0] ack_reply
);

  logic req_seen;
  logic alive;
  logic held;
  logic serving;
  logic staged;
  logic idle;
  logic refuse;
  logic lost;
  logic finish;
  logic answer;

  sync_2ff #(
    .WIDTH (1)
  ) u_sync_req (
    .clk   (clk),
    .rst_n (keep_rst_n),
    .d     (req),
    .q     (req_seen)
  );

  // alive and held fall with the domain reset, which tells the kept state
  // below that a request must be answered as aborted
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alive <= 1'b0;
      held <= 1'b0;
    end else begin
      alive <= 1'b1;
      if (issue) begin
        held <= 1'b1;
      end else if (complete) begin
        held <= 1'b0;
      end
    end
  end

  // A step under released moves one flip-flop or loads the answer stage, and ack
  // rises from staged one edge later, so a reset in mid-cycle leaves a whole
  // answer or none. An answer that ack did not take is staged again as aborted
  // after the release.
  assign idle = !serving && !staged && !ack;
  assign issue = released && idle && req_seen && alive && enable;
  assign refuse = released && idle && req_seen && !alive;
  assign lost = released && serving && !staged && !ack && !held;
  assign finish = released && serving && !staged && !ack && held && complete;
  assign answer = refuse || lost || finish;

  always_ff @(posedge clk or negedge keep_rst_n) begin
    if (!keep_rst_n) begin
      serving <= 1'b0;
      staged <= 1'b0;
      ack <= 1'b0;
    end else begin
      if (ack && !req_seen) begin
        serving <= 1'b0;
      end else if (issue) begin
        serving <= 1'b1;
      end
      staged <= answer;
      if (ack) begin
        ack <= req_seen;
      end else begin
        ack <= released && staged;
      end
    end
  end

  always_ff @(posedge clk or negedge keep_rst_n) begin
    if (!keep_rst_n) begin
      ack_aborted <= 1'b0;
      ack_reply <= '0;
    end else if (answer) begin
      ack_aborted <= !finish;
      ack_reply <= finish ? complete_reply : '0;
    end
  end

endmodule
