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

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RELEASE
  } state_t;

  state_t state;
  logic   ack_seen;
  logic   owned;
  logic   answered;

  // levels of the channel are kept through our own domain reset
  sync_2ff #(
    .WIDTH (1)
  ) u_sync_ack (
    .clk   (clk),
    .rst_n (keep_rst_n),
    .d     (ack),
    .q     (ack_seen)
  );

  assign ready = state == IDLE;
  assign answered = state == REQUEST && ack_seen;

  // a request kept across our own reset stays high until it is answered, and the
  // answer is dropped because nothing here waits for it any more
  always_ff @(posedge clk or negedge keep_rst_n) begin
    if (!keep_rst_n) begin
      state <= IDLE;
      req <= 1'b0;
      req_data <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start && released) begin
            state <= REQUEST;
            req <= 1'b1;
            req_data <= data;
          end
        end
        REQUEST: begin
          if (ack_seen) begin
            state <= RELEASE;
            req <= 1'b0;
          end
        end
        default: begin
          if (!ack_seen) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owned <= 1'b0;
      done <= 1'b0;
      aborted <= 1'b0;
      reply <= '0;
    end else begin
      if (start && released && state == IDLE) begin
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
