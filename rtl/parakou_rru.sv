module parakou_rru #(
  parameter int TONES = 8,
  localparam int LINES = TONES / 2
) (
  input  logic                rx_clk,
  input  logic                tx_clk,
  input  logic                reg_clk,
  input  logic                rst_n,

  input  logic [11:0]         adc_i,
  input  logic [11:0]         adc_q,

  input  logic                seq_trig_valid,
  output logic                seq_trig_ready,
  input  logic [7:0]          seq_trig_tag,
  input  logic [1:0]          seq_trig_set,
  input  logic                seq_trig_reset,
  output logic                seq_meas_valid,
  output logic [TONES-1:0]    seq_meas_qubits,

  output logic [LINES-1:0]    drv_valid,
  output logic [64*LINES-1:0] drv_data,

  input  logic                csr_req,
  input  logic                csr_we,
  input  logic [15:0]         csr_addr,
  input  logic [31:0]         csr_wdata,
  output logic                csr_ack,
  output logic [31:0]         csr_rdata,
  output logic                csr_err,

  output logic                res_valid,
  input  logic                res_ready,
  output logic [31:0]         res_data,

  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [15:0]         scan_in,
  output logic [15:0]         scan_out
);

  // clocks and resets
  logic rx_gclk;
  logic rx_rst_n;
  logic rx_keep_rst_n;
  logic tx_gclk;
  logic tx_rst_n;
  logic tx_keep_rst_n;
  logic reg_gclk;
  logic reg_rst_n;
  logic reg_keep_rst_n;
  logic rx_released;
  logic tx_released;
  logic reg_released;
  logic rx_release_next;
  logic tx_release_next;
  logic reg_release_next;

  // drain and stop
  logic rx_stop_req;
  logic rx_drained;
  logic tx_stop_req;
  logic tx_drained;
  logic [1:0] clock_control;

  // domain status in reg
  logic rx_running;
  logic tx_running;
  logic rx_serving;
  logic tx_serving;
  logic rx_stopped_on_request;
  logic tx_stopped_on_request;
  logic [7:0] rx_reset_count;
  logic [7:0] tx_reset_count;
  logic [7:0] reg_reset_count;

  // register requests
  logic csr_bus_we;
  logic [15:0] csr_bus_addr;
  logic [31:0] csr_bus_wdata;
  logic rx_request_ready;
  logic rx_request_start;
  logic rx_request_done;
  logic [31:0] rx_request_rdata;
  logic rx_request_err;
  logic tx_request_ready;
  logic tx_request_start;
  logic tx_request_done;
  logic [31:0] tx_request_rdata;
  logic tx_request_err;
  logic rx_bus_valid;
  logic rx_bus_we;
  logic [15:0] rx_bus_addr;
  logic [31:0] rx_bus_wdata;
  logic rx_bus_done;
  logic [31:0] rx_bus_rdata;
  logic rx_bus_err;
  logic tx_bus_valid;
  logic tx_bus_we;
  logic [15:0] tx_bus_addr;
  logic [31:0] tx_bus_wdata;
  logic tx_bus_done;
  logic [31:0] tx_bus_rdata;
  logic tx_bus_err;

  // pulse requests
  logic [TONES-1:0] pulse_req;
  logic [TONES-1:0] pulse_req_kind;
  logic [TONES-1:0] pulse_busy;
  logic [TONES-1:0] pulse_waiting;
  logic [TONES-1:0] pulse_done;
  logic [TONES-1:0] pulse_aborted;
  logic [TONES-1:0] pulse_start;
  logic [TONES-1:0] pulse_start_kind;
  logic [TONES-1:0] pulse_finish;

  // result records
  logic rec_valid;
  logic [31:0] rec_data;
  logic [4:0] rec_free;
  logic result_pop;
  logic [31:0] result_head;
  logic [31:0] result_next;
  logic [4:0] result_count;

  // scan chains are stitched after placement
  assign scan_out = '0;

  clock_reset_control u_clock_reset_control (
    .rx_clk                (rx_clk),
    .tx_clk                (tx_clk),
    .reg_clk               (reg_clk),
    .rst_n                 (rst_n),
    .test_mode             (test_mode),
    .clock_control         (clock_control),
    .rx_drained            (rx_drained),
    .tx_drained            (tx_drained),
    .rx_gclk               (rx_gclk),
    .rx_rst_n              (rx_rst_n),
    .rx_keep_rst_n         (rx_keep_rst_n),
    .rx_stop_req           (rx_stop_req),
    .tx_gclk               (tx_gclk),
    .tx_rst_n              (tx_rst_n),
    .tx_keep_rst_n         (tx_keep_rst_n),
    .tx_stop_req           (tx_stop_req),
    .reg_gclk              (reg_gclk),
    .reg_rst_n             (reg_rst_n),
    .reg_keep_rst_n        (reg_keep_rst_n),
    .rx_released           (rx_released),
    .tx_released           (tx_released),
    .reg_released          (reg_released),
    .rx_release_next       (rx_release_next),
    .tx_release_next       (tx_release_next),
    .reg_release_next      (reg_release_next),
    .rx_running            (rx_running),
    .tx_running            (tx_running),
    .rx_serving            (rx_serving),
    .tx_serving            (tx_serving),
    .rx_stopped_on_request (rx_stopped_on_request),
    .tx_stopped_on_request (tx_stopped_on_request),
    .rx_reset_count        (rx_reset_count),
    .tx_reset_count        (tx_reset_count),
    .reg_reset_count       (reg_reset_count)
  );

  register_port #(
    .TONES (TONES)
  ) u_register_port (
    .clk                   (reg_gclk),
    .rst_n                 (reg_rst_n),
    .keep_rst_n            (reg_keep_rst_n),
    .released              (reg_released),
    .release_next          (reg_release_next),
    .csr_req               (csr_req),
    .csr_we                (csr_we),
    .csr_addr              (csr_addr),
    .csr_wdata             (csr_wdata),
    .csr_ack               (csr_ack),
    .csr_rdata             (csr_rdata),
    .csr_err               (csr_err),
    .rx_running            (rx_running),
    .tx_running            (tx_running),
    .rx_serving            (rx_serving),
    .tx_serving            (tx_serving),
    .rx_stopped_on_request (rx_stopped_on_request),
    .tx_stopped_on_request (tx_stopped_on_request),
    .fifo_count            (result_count),
    .rx_reset_count        (rx_reset_count),
    .tx_reset_count        (tx_reset_count),
    .reg_reset_count       (reg_reset_count),
    .clock_control         (clock_control),
    .rx_ready              (rx_request_ready),
    .rx_start              (rx_request_start),
    .rx_done               (rx_request_done),
    .rx_rdata              (rx_request_rdata),
    .rx_err                (rx_request_err),
    .tx_ready              (tx_request_ready),
    .tx_start              (tx_request_start),
    .tx_done               (tx_request_done),
    .tx_rdata              (tx_request_rdata),
    .tx_err                (tx_request_err),
    .bus_we                (csr_bus_we),
    .bus_addr              (csr_bus_addr),
    .bus_wdata             (csr_bus_wdata)
  );

  register_crossing u_rx_register_crossing (
    .send_clk           (reg_gclk),
    .send_rst_n         (reg_rst_n),
    .send_keep_rst_n    (reg_keep_rst_n),
    .send_released      (reg_released),
    .start              (rx_request_start),
    .we                 (csr_bus_we),
    .addr               (csr_bus_addr),
    .wdata              (csr_bus_wdata),
    .ready              (rx_request_ready),
    .done               (rx_request_done),
    .rdata              (rx_request_rdata),
    .err                (rx_request_err),
    .receive_clk        (rx_gclk),
    .receive_rst_n      (rx_rst_n),
    .receive_keep_rst_n (rx_keep_rst_n),
    .receive_released   (rx_released),
    .bus_valid          (rx_bus_valid),
    .bus_we             (rx_bus_we),
    .bus_addr           (rx_bus_addr),
    .bus_wdata          (rx_bus_wdata),
    .bus_done           (rx_bus_done),
    .bus_rdata          (rx_bus_rdata),
    .bus_err            (rx_bus_err)
  );

  register_crossing u_tx_register_crossing (
    .send_clk           (reg_gclk),
    .send_rst_n         (reg_rst_n),
    .send_keep_rst_n    (reg_keep_rst_n),
    .send_released      (reg_released),
    .start              (tx_request_start),
    .we                 (csr_bus_we),
    .addr               (csr_bus_addr),
    .wdata              (csr_bus_wdata),
    .ready              (tx_request_ready),
    .done               (tx_request_done),
    .rdata              (tx_request_rdata),
    .err                (tx_request_err),
    .receive_clk        (tx_gclk),
    .receive_rst_n      (tx_rst_n),
    .receive_keep_rst_n (tx_keep_rst_n),
    .receive_released   (tx_released),
    .bus_valid          (tx_bus_valid),
    .bus_we             (tx_bus_we),
    .bus_addr           (tx_bus_addr),
    .bus_wdata          (tx_bus_wdata),
    .bus_done           (tx_bus_done),
    .bus_rdata          (tx_bus_rdata),
    .bus_err            (tx_bus_err)
  );

  for (genvar q = 0; q < TONES; q++) begin : g_pulse_channel
    pulse_channel u_pulse_channel (
      .send_clk           (rx_gclk),
      .send_rst_n         (rx_rst_n),
      .send_keep_rst_n    (rx_keep_rst_n),
      .send_released      (rx_released),
      .request            (pulse_req[q]),
      .request_kind       (pulse_req_kind[q]),
      .busy               (pulse_busy[q]),
      .waiting            (pulse_waiting[q]),
      .done               (pulse_done[q]),
      .aborted            (pulse_aborted[q]),
      .receive_clk        (tx_gclk),
      .receive_rst_n      (tx_rst_n),
      .receive_keep_rst_n (tx_keep_rst_n),
      .receive_released   (tx_released),
      .stop_req           (tx_stop_req),
      .start              (pulse_start[q]),
      .start_kind         (pulse_start_kind[q]),
      .finish             (pulse_finish[q])
    );
  end

  result_fifo u_result_fifo (
    .write_clk     (rx_gclk),
    .write_rst_n   (rx_keep_rst_n),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .rec_free      (rec_free),
    .read_clk      (reg_gclk),
    .read_rst_n    (reg_keep_rst_n),
    .pop           (result_pop),
    .head_data     (result_head),
    .next_data     (result_next),
    .count         (result_count)
  );

  result_port u_result_port (
    .clk          (reg_gclk),
    .keep_rst_n   (reg_keep_rst_n),
    .release_next (reg_release_next),
    .fifo_count   (result_count),
    .head_data    (result_head),
    .next_data    (result_next),
    .pop          (result_pop),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data)
  );

  rx_core #(
    .TONES (TONES)
  ) u_rx_core (
    .clk             (rx_gclk),
    .rst_n           (rx_rst_n),
    .keep_rst_n      (rx_keep_rst_n),
    .released        (rx_released),
    .release_next    (rx_release_next),
    .scan_en         (scan_en),
    .adc_i           (adc_i),
    .adc_q           (adc_q),
    .seq_trig_valid  (seq_trig_valid),
    .seq_trig_tag    (seq_trig_tag),
    .seq_trig_set    (seq_trig_set),
    .seq_trig_reset  (seq_trig_reset),
    .seq_trig_ready  (seq_trig_ready),
    .seq_meas_valid  (seq_meas_valid),
    .seq_meas_qubits (seq_meas_qubits),
    .bus_valid       (rx_bus_valid),
    .bus_we          (rx_bus_we),
    .bus_addr        (rx_bus_addr),
    .bus_wdata       (rx_bus_wdata),
    .bus_done        (rx_bus_done),
    .bus_rdata       (rx_bus_rdata),
    .bus_err         (rx_bus_err),
    .pulse_req       (pulse_req),
    .pulse_kind      (pulse_req_kind),
    .pulse_busy      (pulse_busy),
    .pulse_waiting   (pulse_waiting),
    .pulse_done      (pulse_done),
    .pulse_aborted   (pulse_aborted),
    .rec_valid       (rec_valid),
    .rec_data        (rec_data),
    .rec_free        (rec_free),
    .stop_req        (rx_stop_req),
    .drained         (rx_drained)
  );

  tx_core #(
    .TONES (TONES)
  ) u_tx_core (
    .clk          (tx_gclk),
    .rst_n        (tx_rst_n),
    .keep_rst_n   (tx_keep_rst_n),
    .released     (tx_released),
    .release_next (tx_release_next),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .pulse_start  (pulse_start),
    .pulse_kind   (pulse_start_kind),
    .pulse_finish (pulse_finish),
    .drv_valid    (drv_valid),
    .drv_data     (drv_data),
    .bus_valid    (tx_bus_valid),
    .bus_we       (tx_bus_we),
    .bus_addr     (tx_bus_addr),
    .bus_wdata    (tx_bus_wdata),
    .bus_done     (tx_bus_done),
    .bus_rdata    (tx_bus_rdata),
    .bus_err      (tx_bus_err),
    .stop_req     (tx_stop_req),
    .drained      (tx_drained)
  );

endmodule
