module settle_count_miter (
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
  input logic       drained
);

  logic [7:0] heartbeat [2];
  logic [3:0] findings [2];
  logic [1:0] stop_status [2];
  logic [4:0] resets [2];
  logic [7:0] reset_count_gray [2];
  logic started = 1'b0;

  domain_control #(
    .HAS_STOP_REQUEST (1'b1), .STOP_CYCLES (25), .ABSENT_CYCLES (13), .PAUSE_CYCLES (7), .JUMP_LIMIT_A (13),
    .JUMP_LIMIT_B (6)
  ) u_design (
    .clk (clk), .rst_n (rst_n), .test_mode (test_mode), .heartbeat (heartbeat[0]),
    .partner_a_heartbeat (partner_a_heartbeat), .partner_b_heartbeat (partner_b_heartbeat),
    .a_absent (findings[0][0]), .a_stopped (findings[0][1]), .b_absent (findings[0][2]), .b_stopped (findings[0][3]),
    .a_finds_us_absent (a_finds_us_absent), .a_finds_us_stopped (a_finds_us_stopped),
    .b_finds_us_absent (b_finds_us_absent), .b_finds_us_stopped (b_finds_us_stopped),
    .stop_request (stop_request), .drained (drained), .stop_req (stop_status[0][0]),
    .stopped_on_request (stop_status[0][1]), .gclk (resets[0][0]), .domain_rst_n (resets[0][1]),
    .keep_rst_n (resets[0][2]), .released (resets[0][3]), .open_released (resets[0][4]),
    .reset_count_gray (reset_count_gray[0])
  );

  domain_control_mutant #(
    .HAS_STOP_REQUEST (1'b1), .STOP_CYCLES (25), .ABSENT_CYCLES (13), .PAUSE_CYCLES (7), .JUMP_LIMIT_A (13),
    .JUMP_LIMIT_B (6)
  ) u_mutant (
    .clk (clk), .rst_n (rst_n), .test_mode (test_mode), .heartbeat (heartbeat[1]),
    .partner_a_heartbeat (partner_a_heartbeat), .partner_b_heartbeat (partner_b_heartbeat),
    .a_absent (findings[1][0]), .a_stopped (findings[1][1]), .b_absent (findings[1][2]), .b_stopped (findings[1][3]),
    .a_finds_us_absent (a_finds_us_absent), .a_finds_us_stopped (a_finds_us_stopped),
    .b_finds_us_absent (b_finds_us_absent), .b_finds_us_stopped (b_finds_us_stopped),
    .stop_request (stop_request), .drained (drained), .stop_req (stop_status[1][0]),
    .stopped_on_request (stop_status[1][1]), .gclk (resets[1][0]), .domain_rst_n (resets[1][1]),
    .keep_rst_n (resets[1][2]), .released (resets[1][3]), .open_released (resets[1][4]),
    .reset_count_gray (reset_count_gray[1])
  );

  always @(posedge clk) started <= 1'b1;

  // every output equal from chip reset on, under any partner counts, findings, stop requests and test_mode
  always @(*) begin
    if (!started) assume (!rst_n);
    outputs_equal: assert (heartbeat[0] == heartbeat[1] && findings[0] == findings[1]
                           && stop_status[0] == stop_status[1] && resets[0] == resets[1]
                           && reset_count_gray[0] == reset_count_gray[1]);
  end

endmodule
