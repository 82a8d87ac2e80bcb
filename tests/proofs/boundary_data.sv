// the register as the mutant writes it, beside the design's
module boundary_data_check (
  input logic        clk,
  input logic        boundary_valid,
  input logic [31:0] boundary_wdata,
  input logic        boundary_write,
  input logic [31:0] access_wdata
);

  logic [31:0] mutant_wdata;

  always @(posedge clk) begin
    if (!boundary_valid) mutant_wdata <= boundary_wdata;
  end

  // access_wdata reaches nothing but the macro's write data
  always @(*) begin
    data_equal_at_write: assert (!boundary_write || access_wdata == mutant_wdata);
  end

endmodule

bind classifier boundary_data_check u_boundary_data_check (
  .clk (clk), .boundary_valid (boundary_valid), .boundary_wdata (boundary_wdata), .boundary_write (boundary_write),
  .access_wdata (access_wdata)
);

module boundary_data_proof (
  input logic        rx_clk,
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
  input logic [7:0]  pulse_busy,
  input logic [7:0]  pulse_waiting,
  input logic [7:0]  pulse_done,
  input logic [7:0]  pulse_aborted,
  input logic [4:0]  rec_free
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

  rx_core u_rx_core (
    .clk (gclk), .rst_n (domain_rst_n), .keep_rst_n (keep_rst_n), .released (released),
    .release_next (release_next), .scan_en (scan_en), .adc_i (adc_i), .adc_q (adc_q),
    .seq_trig_valid (seq_trig_valid), .seq_trig_tag (seq_trig_tag), .seq_trig_set (seq_trig_set),
    .seq_trig_reset (seq_trig_reset), .seq_trig_ready (), .seq_meas_valid (), .seq_meas_qubits (),
    .bus_valid (bus_valid), .bus_we (bus_we), .bus_addr (bus_addr), .bus_wdata (bus_wdata), .bus_done (bus_done),
    .bus_rdata (bus_rdata), .bus_err (bus_err), .pulse_req (), .pulse_kind (), .pulse_busy (pulse_busy),
    .pulse_waiting (pulse_waiting), .pulse_done (pulse_done), .pulse_aborted (pulse_aborted), .rec_valid (),
    .rec_data (), .rec_free (rec_free), .stop_req (stop_req), .drained (drained)
  );

  always @(posedge rx_clk) started <= 1'b1;

  // from chip reset on, under any register traffic, readouts, domain resets and test_mode
  always @(*) begin
    if (!started) assume (!rst_n && !send_keep_rst_n);
  end

endmodule
