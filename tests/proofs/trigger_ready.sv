module trigger_ready_check (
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
  input logic       domain_stop_req,
  input logic       seq_trig_valid,
  input logic [7:0] seq_trig_tag,
  input logic [1:0] seq_trig_set,
  input logic       seq_trig_reset,
  input logic [8:0] readout_len_config,
  input logic [7:0] mark_qubits,
  input logic [7:0] clear_marks,
  input logic [4:0] rec_free,
  input logic       rec_valid,
  input logic       aborting
);

  logic gclk;
  logic domain_rst_n;
  logic keep_rst_n;
  logic released;
  logic release_next;
  logic seq_trig_ready;
  logic started = 1'b0;

  domain_control #(
    .HAS_STOP_REQUEST (1'b1), .STOP_CYCLES (28), .ABSENT_CYCLES (15), .PAUSE_CYCLES (8), .JUMP_LIMIT_A (11), .JUMP_LIMIT_B (6)
  ) u_rx (
    .clk (clk), .rst_n (rst_n), .test_mode (test_mode), .heartbeat (),
    .partner_a_heartbeat (partner_a_heartbeat), .partner_b_heartbeat (partner_b_heartbeat),
    .a_absent (), .a_stopped (), .b_absent (), .b_stopped (),
    .a_finds_us_absent (a_finds_us_absent), .a_finds_us_stopped (a_finds_us_stopped),
    .b_finds_us_absent (b_finds_us_absent), .b_finds_us_stopped (b_finds_us_stopped),
    .stop_request (stop_request), .drained (drained), .stop_req (), .stopped_on_request (),
    .gclk (gclk), .domain_rst_n (domain_rst_n), .keep_rst_n (keep_rst_n), .released (),
    .open_released (released), .open_release_next (release_next), .reset_count_gray ()
  );

  readout_controller #(
    .TONES (8)
  ) u_readout_controller (
    .clk (gclk), .rst_n (domain_rst_n), .keep_rst_n (keep_rst_n), .release_next (release_next),
    .seq_trig_valid (seq_trig_valid), .seq_trig_tag (seq_trig_tag), .seq_trig_set (seq_trig_set),
    .seq_trig_reset (seq_trig_reset), .seq_trig_ready (seq_trig_ready), .readout_len_config (readout_len_config),
    .trigger_accepted (), .trigger_set (), .readout_len (), .mark_qubits (mark_qubits), .clear_marks (clear_marks),
    .head_valid (), .head_tag (), .head_set (), .head_reset (), .head_marks (), .rec_free (rec_free),
    .rec_valid (rec_valid), .aborting (aborting), .stop_req (domain_stop_req), .drained ()
  );

  always @(posedge clk) started <= 1'b1;

  // in test mode no stop resets the domain, and own-stop detection or a partner's finding can hold
  // released low while the operating logic runs. ready must then be low too, or a trigger is taken
  // that the kept state does not queue for a record
  always @(*) begin
    if (!started) assume (!rst_n);
    assume (test_mode);
    ready_only_while_released: assert (!seq_trig_ready || released);
  end

endmodule
