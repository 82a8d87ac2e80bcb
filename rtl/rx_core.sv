module rx_core #(
  parameter int TONES = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic keep_rst_n,
  input  logic released,
  input  logic release_next,
  input  logic scan_en,

  input  logic [11:0] adc_i,
  input  logic [11:0] adc_q,

  input  logic seq_trig_valid,
  input  logic [7:0] seq_trig_tag,
  input  logic [1:0] seq_trig_set,
  input  logic seq_trig_reset,
  output logic seq_trig_ready,
  output logic seq_meas_valid,
  output logic [TONES-1:0] seq_meas_qubits,

  input  logic bus_valid,
  input  logic bus_we,
  input  logic [15:0] bus_addr,
  input  logic [31:0] bus_wdata,
  output logic bus_done,
  output logic [31:0] bus_rdata,
  output logic bus_err,

  output logic [TONES-1:0] pulse_req,
  output logic [TONES-1:0] pulse_kind,
  input  logic [TONES-1:0] pulse_busy,
  input  logic [TONES-1:0] pulse_waiting,
  input  logic [TONES-1:0] pulse_done,
  input  logic [TONES-1:0] pulse_aborted,

  output logic rec_valid,
  output logic [31:0] rec_data,
  input  logic [4:0] rec_free,

  input  logic stop_req,
  output logic drained
);

  // samples
  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;
  logic sample_first;
  logic sample_last;

  // readouts
  logic trigger_accepted;
  logic [1:0] trigger_set;
  logic [8:0] readout_len;
  logic head_valid;
  logic [7:0] head_tag;
  logic [1:0] head_set;
  logic head_reset;
  logic [TONES-1:0] head_marks;
  logic aborting;

  // points and labels
  logic [TONES-1:0] point_valid;
  logic [TONES-1:0][39:0] point_i;
  logic [TONES-1:0][39:0] point_q;
  logic [TONES-1:0][23:0] class_point_i;
  logic [TONES-1:0][23:0] class_point_q;
  logic label_valid;
  logic [3:0] label_qubit;
  logic [1:0] label;
  logic label_last;

  // reset sequencer
  logic record_stage;
  logic record_result;
  logic [2*TONES-1:0] record_labels;
  logic [TONES-1:0] mark_qubits;
  logic [TONES-1:0] clear_marks;
  logic [TONES-1:0] not_idle;
  logic [TONES-1:0] failed;
  logic [TONES-1:0] failed_clear;

  // configuration
  logic [8:0] readout_len_config;
  logic [TONES-1:0] reset_enable;
  logic [3:0] retry_limit;

  // tone bus
  // request stage t enters tone t and leaves it as stage t-1, westward from the
  // bridge. reply stage t enters tone t and leaves it as stage t+1, eastward.
  logic [TONES:0] request_valid;
  logic [TONES:0] request_we;
  logic [TONES:0][15:0] request_addr;
  logic [TONES:0][31:0] request_wdata;
  logic [TONES:0] reply_valid;
  logic [TONES:0][31:0] reply_rdata;

  // boundary memory access
  logic boundary_valid;
  logic boundary_we;
  logic [7:0] boundary_addr;
  logic [31:0] boundary_wdata;
  logic boundary_done;
  logic [31:0] boundary_rdata;

  // a pulse that tx cut off ends the round like one played to its end, every
  // channel strobes its point in the same cycle, and tone 0 passes its requests
  // to no one.
  logic [TONES-1:0] unused_pulse_aborted;
  logic [TONES-2:0] unused_point_valid;
  logic [49:0] unused_request;
  assign unused_pulse_aborted = pulse_aborted;
  assign unused_point_valid = point_valid[TONES-1:1];
  assign unused_request = {request_valid[0], request_we[0], request_addr[0], request_wdata[0]};

  // nothing enters the reply chain west of tone 0
  assign reply_valid[0] = 1'b0;
  assign reply_rdata[0] = '0;

  adc_capture u_adc_capture (
    .clk(clk),
    .rst_n(rst_n),
    .adc_i(adc_i),
    .adc_q(adc_q),
    .trigger_accepted(trigger_accepted),
    .readout_len(readout_len),
    .sample_i(sample_i),
    .sample_q(sample_q),
    .sample_first(sample_first),
    .sample_last(sample_last)
  );

  for (genvar t = 0; t < TONES; t++) begin : g_tone
    logic signed [39:0] channel_point_i;
    logic signed [39:0] channel_point_q;

    tone_channel u_tone_channel (
      .clk(clk),
      .rst_n(rst_n),
      .keep_rst_n(keep_rst_n),
      .released(released),
      .scan_en(scan_en),
      .sample_i(sample_i),
      .sample_q(sample_q),
      .sample_first(sample_first),
      .sample_last(sample_last),
      .point_valid(point_valid[t]),
      .point_i(channel_point_i),
      .point_q(channel_point_q),
      .tone(4'(t)),
      .request_in_valid(request_valid[t+1]),
      .request_in_we(request_we[t+1]),
      .request_in_addr(request_addr[t+1]),
      .request_in_wdata(request_wdata[t+1]),
      .request_out_valid(request_valid[t]),
      .request_out_we(request_we[t]),
      .request_out_addr(request_addr[t]),
      .request_out_wdata(request_wdata[t]),
      .reply_in_valid(reply_valid[t]),
      .reply_in_rdata(reply_rdata[t]),
      .reply_out_valid(reply_valid[t+1]),
      .reply_out_rdata(reply_rdata[t+1])
    );

    assign point_i[t] = channel_point_i;
    assign point_q[t] = channel_point_q;
    assign class_point_i[t] = point_i[t][39:16];
    assign class_point_q[t] = point_q[t][39:16];
  end

  readout_controller #(
    .TONES(TONES)
  ) u_readout_controller (
    .clk(clk),
    .rst_n(rst_n),
    .keep_rst_n(keep_rst_n),
    .release_next(release_next),
    .seq_trig_valid(seq_trig_valid),
    .seq_trig_tag(seq_trig_tag),
    .seq_trig_set(seq_trig_set),
    .seq_trig_reset(seq_trig_reset),
    .seq_trig_ready(seq_trig_ready),
    .readout_len_config(readout_len_config),
    .trigger_accepted(trigger_accepted),
    .trigger_set(trigger_set),
    .readout_len(readout_len),
    .mark_qubits(mark_qubits),
    .clear_marks(clear_marks),
    .head_valid(head_valid),
    .head_tag(head_tag),
    .head_set(head_set),
    .head_reset(head_reset),
    .head_marks(head_marks),
    .rec_free(rec_free),
    .rec_valid(rec_valid),
    .aborting(aborting),
    .stop_req(stop_req),
    .drained(drained)
  );

  classifier #(
    .TONES(TONES)
  ) u_classifier (
    .clk(clk),
    .rst_n(rst_n),
    .keep_rst_n(keep_rst_n),
    .released(released),
    .scan_en(scan_en),
    .point_valid(point_valid[0]),
    .point_i(class_point_i),
    .point_q(class_point_q),
    .trigger_accepted(trigger_accepted),
    .trigger_set(trigger_set),
    .boundary_valid(boundary_valid),
    .boundary_we(boundary_we),
    .boundary_addr(boundary_addr),
    .boundary_wdata(boundary_wdata),
    .boundary_done(boundary_done),
    .boundary_rdata(boundary_rdata),
    .label_valid(label_valid),
    .label_qubit(label_qubit),
    .label(label),
    .label_last(label_last)
  );

  reset_sequencer #(
    .TONES(TONES)
  ) u_reset_sequencer (
    .clk(clk),
    .rst_n(rst_n),
    .keep_rst_n(keep_rst_n),
    .released(released),
    .release_next(release_next),
    .record_stage(record_stage),
    .record_result(record_result),
    .record_labels(record_labels),
    .rec_valid(rec_valid),
    .head_reset(head_reset),
    .head_marks(head_marks),
    .reset_enable(reset_enable),
    .retry_limit(retry_limit),
    .failed_clear(failed_clear),
    .not_idle(not_idle),
    .failed(failed),
    .pulse_req(pulse_req),
    .pulse_kind(pulse_kind),
    .pulse_busy(pulse_busy),
    .pulse_waiting(pulse_waiting),
    .pulse_done(pulse_done),
    .seq_meas_valid(seq_meas_valid),
    .seq_meas_qubits(seq_meas_qubits),
    .mark_qubits(mark_qubits),
    .clear_marks(clear_marks)
  );

  record_writer #(
    .TONES(TONES)
  ) u_record_writer (
    .clk(clk),
    .rst_n(rst_n),
    .keep_rst_n(keep_rst_n),
    .released(released),
    .label_valid(label_valid),
    .label_qubit(label_qubit),
    .label(label),
    .label_last(label_last),
    .head_valid(head_valid),
    .head_tag(head_tag),
    .head_set(head_set),
    .aborting(aborting),
    .rec_free(rec_free),
    .record_stage(record_stage),
    .record_result(record_result),
    .record_labels(record_labels),
    .rec_valid(rec_valid),
    .rec_data(rec_data)
  );

  rx_bridge #(
    .TONES(TONES)
  ) u_rx_bridge (
    .clk(clk),
    .rst_n(rst_n),
    .keep_rst_n(keep_rst_n),
    .released(released),
    .bus_valid(bus_valid),
    .bus_we(bus_we),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .bus_done(bus_done),
    .bus_rdata(bus_rdata),
    .bus_err(bus_err),
    .readout_len(readout_len_config),
    .reset_enable(reset_enable),
    .retry_limit(retry_limit),
    .failed_clear(failed_clear),
    .not_idle(not_idle),
    .failed(failed),
    .tone_valid(request_valid[TONES]),
    .tone_we(request_we[TONES]),
    .tone_addr(request_addr[TONES]),
    .tone_wdata(request_wdata[TONES]),
    .tone_done(reply_valid[TONES]),
    .tone_rdata(reply_rdata[TONES]),
    .boundary_valid(boundary_valid),
    .boundary_we(boundary_we),
    .boundary_addr(boundary_addr),
    .boundary_wdata(boundary_wdata),
    .boundary_done(boundary_done),
    .boundary_rdata(boundary_rdata)
  );

endmodule
