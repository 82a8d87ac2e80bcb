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

  typedef enum logic [1:0] {
    IDLE,
    SERVE,
    ANSWERED
  } state_t;

  state_t state;
  logic   req_seen;
  logic   alive;
  logic   held;
  logic   refuse;
  logic   lost;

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

  // the state takes no step from alive, held or complete while released is low,
  // so a domain reset that asserts in the middle of a cycle cannot catch it
  assign issue = state == IDLE && req_seen && alive && enable && released;
  assign refuse = state == IDLE && req_seen && !alive && released;
  assign lost = state == SERVE && !held && released;

  always_ff @(posedge clk or negedge keep_rst_n) begin
    if (!keep_rst_n) begin
      state <= IDLE;
      ack <= 1'b0;
      ack_aborted <= 1'b0;
      ack_reply <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (issue) begin
            state <= SERVE;
          end else if (refuse) begin
            state <= ANSWERED;
            ack <= 1'b1;
            ack_aborted <= 1'b1;
            ack_reply <= '0;
          end
        end
        SERVE: begin
          if (lost) begin
            state <= ANSWERED;
            ack <= 1'b1;
            ack_aborted <= 1'b1;
            ack_reply <= '0;
          end else if (complete && released) begin
            state <= ANSWERED;
            ack <= 1'b1;
            ack_aborted <= 1'b0;
            ack_reply <= complete_reply;
          end
        end
        default: begin
          if (!req_seen) begin
            state <= IDLE;
            ack <= 1'b0;
          end
        end
      endcase
    end
  end

endmodule
