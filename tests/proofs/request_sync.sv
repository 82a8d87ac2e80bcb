module sync_2ff_first_free #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] second_stage;

  // the first stage has no reset and samples d at every edge
  always_ff @(posedge clk) begin
    first_stage <= d;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_stage <= '0;
    end else begin
      second_stage <= first_stage;
    end
  end

  assign q = second_stage;

endmodule

module request_sync_miter (
  input logic       clk,
  input logic       rst_n,
  input logic       test_mode,
  input logic [7:0] partner_a_heartbeat,
  input logic [7:0] partner_b_heartbeat,
  input logic       a_finds_us_absent,
  input logic       a_finds_us_stopped,
  input logic       b_finds_us_absent,
  input logic       b_finds_us_stopped,
  input logic       stop_request,
  input logic       drained,
  input logic       req,
  input logic       enable,
  input logic       complete,
  input logic       complete_reply
);

  logic gclk;
  logic domain_rst_n;
  logic keep_rst_n;
  logic released;
  logic [3:0] answer [2];
  logic started = 1'b0;

  domain_control #(
    .HAS_STOP_REQUEST (1'b1), .STOP_CYCLES (25), .ABSENT_CYCLES (13), .PAUSE_CYCLES (7), .JUMP_LIMIT_A (13), .JUMP_LIMIT_B (6)
  ) u_tx (
    .clk (clk), .rst_n (rst_n), .test_mode (test_mode), .heartbeat (),
    .partner_a_heartbeat (partner_a_heartbeat), .partner_b_heartbeat (partner_b_heartbeat),
    .a_absent (), .a_stopped (), .b_absent (), .b_stopped (),
    .a_finds_us_absent (a_finds_us_absent), .a_finds_us_stopped (a_finds_us_stopped),
    .b_finds_us_absent (b_finds_us_absent), .b_finds_us_stopped (b_finds_us_stopped),
    .stop_request (stop_request), .drained (drained), .stop_req (), .stopped_on_request (),
    .gclk (gclk), .domain_rst_n (domain_rst_n), .keep_rst_n (keep_rst_n), .released (),
    .open_released (released), .reset_count_gray ()
  );

  handshake_receiver u_design (
    .clk (gclk), .rst_n (domain_rst_n), .keep_rst_n (keep_rst_n), .released (released), .req (req), .enable (enable),
    .issue (answer[0][0]), .complete (complete), .complete_reply (complete_reply), .ack (answer[0][1]),
    .ack_aborted (answer[0][2]), .ack_reply (answer[0][3])
  );

  handshake_receiver_mutant u_mutant (
    .clk (gclk), .rst_n (domain_rst_n), .keep_rst_n (keep_rst_n), .released (released), .req (req), .enable (enable),
    .issue (answer[1][0]), .complete (complete), .complete_reply (complete_reply), .ack (answer[1][1]),
    .ack_aborted (answer[1][2]), .ack_reply (answer[1][3])
  );

  always @(posedge clk) started <= 1'b1;

  // the receivers answer alike from chip reset on, under any request, completion and tx domain inputs
  always @(*) begin
    if (!started) assume (!rst_n);
    answers_equal: assert (answer[0] == answer[1]);
  end

endmodule
