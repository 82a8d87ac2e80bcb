module request_open_proof (
  input logic        rx_clk,
  input logic        tx_clk,
  input logic        reg_clk,
  input logic        rst_n,
  input logic        test_mode,
  input logic        scan_en,
  input logic [7:0]  partner_a_heartbeat,
  input logic [7:0]  partner_b_heartbeat,
  input logic        a_finds_us_absent,
  input logic        a_finds_us_stopped,
  input logic        b_finds_us_absent,
  input logic        b_finds_us_stopped,
  input logic        stop_request,
  input logic        send_rst_n,
  input logic        send_keep_rst_n,
  input logic        send_released,
  input logic        start,
  input logic        we,
  input logic [15:0] addr,
  input logic [31:0] wdata,
  input logic [11:0] adc_i,
  input logic [11:0] adc_q,
  input logic        seq_trig_valid,
  input logic [7:0]  seq_trig_tag,
  input logic [1:0]  seq_trig_set,
  input logic        seq_trig_reset,
  input logic [4:0]  rec_free,
  input logic        tx_rst_n,
  input logic        tx_keep_rst_n,
  input logic        tx_released,
  input logic        tx_stop_req,
  input logic [7:0]  pulse_finish
);

  logic gclk;
  logic domain_rst_n;
  logic keep_rst_n;
  logic released;
  logic release_next;
  logic stop_req;
  logic drained;
  logic bus_valid;
  logic bus_we;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata;
  logic bus_done;
  logic [31:0] bus_rdata;
  logic bus_err;
  logic [7:0] pulse_req;
  logic [7:0] pulse_kind;
  logic [7:0] pulse_busy;
  logic [7:0] pulse_waiting;
  logic [7:0] pulse_done;
  logic [7:0] pulse_aborted;
  logic started = 1'b0;

  domain_control #(
    .HAS_STOP_REQUEST (1'b1), .STOP_CYCLES (28), .ABSENT_CYCLES (15), .PAUSE_CYCLES (8), .JUMP_LIMIT_A (11),
    .JUMP_LIMIT_B (6)
  ) u_rx (
    .clk (rx_clk), .rst_n (rst_n), .test_mode (test_mode), .heartbeat (),
    .partner_a_heartbeat (partner_a_heartbeat), .partner_b_heartbeat (partner_b_heartbeat),
    .a_absent (), .a_stopped (), .b_absent (), .b_stopped (),
    .a_finds_us_absent (a_finds_us_absent), .a_finds_us_stopped (a_finds_us_stopped),
    .b_finds_us_absent (b_finds_us_absent), .b_finds_us_stopped (b_finds_us_stopped),
    .stop_request (stop_request), .drained (drained), .stop_req (stop_req), .stopped_on_request (),
    .gclk (gclk), .domain_rst_n (domain_rst_n), .keep_rst_n (keep_rst_n), .released (),
    .open_released (released), .open_release_next (release_next), .reset_count_gray ()
  );

  register_crossing u_crossing (
    .send_clk (reg_clk), .send_rst_n (send_rst_n), .send_keep_rst_n (send_keep_rst_n),
    .send_released (send_released), .start (start), .we (we), .addr (addr), .wdata (wdata), .ready (), .done (),
    .rdata (), .err (), .receive_clk (gclk), .receive_rst_n (domain_rst_n), .receive_keep_rst_n (keep_rst_n),
    .receive_released (released), .bus_valid (bus_valid), .bus_we (bus_we), .bus_addr (bus_addr),
    .bus_wdata (bus_wdata), .bus_done (bus_done), .bus_rdata (bus_rdata), .bus_err (bus_err)
  );

  for (genvar q = 0; q < 8; q++) begin : g_pulse_channel
    pulse_channel u_pulse_channel (
      .send_clk (gclk), .send_rst_n (domain_rst_n), .send_keep_rst_n (keep_rst_n), .send_released (released),
      .request (pulse_req[q]), .request_kind (pulse_kind[q]), .busy (pulse_busy[q]), .waiting (pulse_waiting[q]),
      .done (pulse_done[q]), .aborted (pulse_aborted[q]), .receive_clk (tx_clk), .receive_rst_n (tx_rst_n),
      .receive_keep_rst_n (tx_keep_rst_n), .receive_released (tx_released), .stop_req (tx_stop_req), .start (),
      .start_kind (), .finish (pulse_finish[q])
    );
  end

  rx_core u_rx_core (
    .clk (gclk), .rst_n (domain_rst_n), .keep_rst_n (keep_rst_n), .released (released),
    .release_next (release_next), .scan_en (scan_en), .adc_i (adc_i), .adc_q (adc_q),
    .seq_trig_valid (seq_trig_valid), .seq_trig_tag (seq_trig_tag), .seq_trig_set (seq_trig_set),
    .seq_trig_reset (seq_trig_reset), .seq_trig_ready (), .seq_meas_valid (), .seq_meas_qubits (),
    .bus_valid (bus_valid), .bus_we (bus_we), .bus_addr (bus_addr), .bus_wdata (bus_wdata), .bus_done (bus_done),
    .bus_rdata (bus_rdata), .bus_err (bus_err), .pulse_req (pulse_req), .pulse_kind (pulse_kind),
    .pulse_busy (pulse_busy), .pulse_waiting (pulse_waiting), .pulse_done (pulse_done),
    .pulse_aborted (pulse_aborted), .rec_valid (), .rec_data (), .rec_free (rec_free), .stop_req (stop_req),
    .drained (drained)
  );

  // the mutant sequencer beside the design's, on the same inputs
  logic [7:0] not_idle;
  logic [7:0] failed;
  logic [7:0] mutant_pulse_req;
  logic [7:0] mutant_pulse_kind;
  logic seq_meas_valid;
  logic [7:0] seq_meas_qubits;
  logic [7:0] mark_qubits;
  logic [7:0] clear_marks;

  reset_sequencer_mutant u_mutant (
    .clk (gclk), .rst_n (domain_rst_n), .keep_rst_n (keep_rst_n), .released (released),
    .release_next (release_next), .record_stage (u_rx_core.record_stage),
    .record_result (u_rx_core.record_result), .record_labels (u_rx_core.record_labels),
    .rec_valid (u_rx_core.rec_valid), .head_reset (u_rx_core.head_reset), .head_marks (u_rx_core.head_marks),
    .reset_enable (u_rx_core.reset_enable), .retry_limit (u_rx_core.retry_limit),
    .failed_clear (u_rx_core.failed_clear), .not_idle (not_idle), .failed (failed), .pulse_req (mutant_pulse_req),
    .pulse_kind (mutant_pulse_kind), .pulse_busy (pulse_busy), .pulse_waiting (pulse_waiting),
    .pulse_done (pulse_done), .seq_meas_valid (seq_meas_valid), .seq_meas_qubits (seq_meas_qubits),
    .mark_qubits (mark_qubits), .clear_marks (clear_marks)
  );

  // test_mode is a mode pin, held from the first edge on
  logic mode = 1'b0;

  always @(posedge rx_clk) begin
    started <= 1'b1;
    if (!started) mode <= test_mode;
  end

  // every output equal from chip reset on, and the reset status equal whenever the bridge takes an access
  always @(*) begin
    if (!started) assume (!rst_n && !send_keep_rst_n && !tx_keep_rst_n);
    if (started) assume (test_mode == mode);
    outputs_equal: assert (failed == u_rx_core.failed && mutant_pulse_req == pulse_req
                           && mutant_pulse_kind == pulse_kind && seq_meas_valid == u_rx_core.seq_meas_valid
                           && seq_meas_qubits == u_rx_core.seq_meas_qubits && mark_qubits == u_rx_core.mark_qubits
                           && clear_marks == u_rx_core.clear_marks);
    status_equal: assert (!u_rx_core.u_rx_bridge.command || not_idle == u_rx_core.not_idle);
  end

endmodule
