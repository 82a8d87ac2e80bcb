module reset_sequencer #(
  parameter int TONES = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic keep_rst_n,
  input  logic released,
  input  logic release_next,

  input  logic record_stage,
  input  logic record_result,
  input  logic [2*TONES-1:0] record_labels,
  input  logic rec_valid,
  input  logic head_reset,
  input  logic [TONES-1:0] head_marks,

  input  logic [TONES-1:0] reset_enable,
  input  logic [3:0] retry_limit,
  input  logic [TONES-1:0] failed_clear,
  output logic [TONES-1:0] not_idle,
  output logic [TONES-1:0] failed,

  output logic [TONES-1:0] pulse_req,
  output logic [TONES-1:0] pulse_kind,
  input  logic [TONES-1:0] pulse_busy,
  input  logic [TONES-1:0] pulse_waiting,
  input  logic [TONES-1:0] pulse_done,

  output logic seq_meas_valid,
  output logic [TONES-1:0] seq_meas_qubits,
  output logic [TONES-1:0] mark_qubits,
  output logic [TONES-1:0] clear_marks
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    PULSING,
    MEASURING
  } qubit_state_t;

  qubit_state_t [TONES-1:0] state;
  logic [TONES-1:0][3:0] rounds;
  logic [TONES-1:0] request_open;

  logic [TONES-1:0] start;
  logic [TONES-1:0] advance;
  logic [TONES-1:0] retry;
  logic [TONES-1:0] give_up;
  logic [TONES-1:0] send;
  logic [TONES-1:0] measure;
  logic [TONES-1:0] measuring;
  logic [TONES-1:0] excited;
  logic [TONES-1:0] leaked;
  logic [TONES-1:0] start_now;
  logic [TONES-1:0] advance_now;
  logic [TONES-1:0] retry_now;
  logic [TONES-1:0] give_up_now;
  logic [TONES-1:0] staged_start;
  logic [TONES-1:0] staged_advance;
  logic [TONES-1:0] staged_retry;
  logic [TONES-1:0] staged_give_up;
  logic [TONES-1:0] staged_leaked;

  // decision
  // a readout's labels act in the cycle in which its result record enters the
  // FIFO, and never for an abort record. the decisions are staged at the pop
  // like rec_data and taken on rec_valid, so the kept failed bits, kinds and
  // marks step with the FIFO and the queue or not at all.
  // a qubit whose request is still open after an rx domain reset is idle in
  // state but is neither started nor reported idle until the channel's answer
  // is seen.
  // a busy channel alone does not hold back a start, because the acknowledge of
  // a completed request stays high for as long as tx is stopped.
  // a request is sent only while released is high and stays high over the next
  // edge, at which the channel's sender takes pulse_req with the qualifier. in
  // test mode released can fall without a domain reset, and the state must not
  // move to PULSING for a request that the sender then refuses.
  always_comb begin
    for (int q = 0; q < TONES; q++) begin
      excited[q] = record_labels[2*q +: 2] != 2'd0;
      leaked[q] = record_labels[2*q +: 2] == 2'd2;
      start_now[q] = state[q] == IDLE && head_reset && reset_enable[q] && !request_open[q] && excited[q];
      advance_now[q] = state[q] == MEASURING && head_marks[q];
      retry_now[q] = advance_now[q] && excited[q] && rounds[q] < retry_limit;
      give_up_now[q] = advance_now[q] && excited[q] && rounds[q] >= retry_limit;
    end
  end

  always_ff @(posedge clk or negedge keep_rst_n) begin
    if (!keep_rst_n) begin
      staged_start <= '0;
      staged_advance <= '0;
      staged_retry <= '0;
      staged_give_up <= '0;
      staged_leaked <= '0;
    end else if (record_stage) begin
      staged_start <= record_result ? start_now : '0;
      staged_advance <= record_result ? advance_now : '0;
      staged_retry <= record_result ? retry_now : '0;
      staged_give_up <= record_result ? give_up_now : '0;
      staged_leaked <= leaked;
    end
  end

  always_comb begin
    for (int q = 0; q < TONES; q++) begin
      start[q] = rec_valid && staged_start[q];
      advance[q] = rec_valid && staged_advance[q];
      retry[q] = rec_valid && staged_retry[q];
      give_up[q] = rec_valid && staged_give_up[q];
      send[q] = state[q] == REQUEST && !pulse_busy[q] && released && release_next;
      measure[q] = state[q] == PULSING && pulse_done[q];
      measuring[q] = state[q] == MEASURING;
    end
  end

  // descriptor marks
  // a qubit that turned measuring at the accepting edge was named only after
  // that edge, so the readout is not marked for it.
  assign clear_marks = start | retry;
  assign mark_qubits = measuring & ~(seq_meas_qubits & {TONES{seq_meas_valid}});

  // qubit state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= {TONES{IDLE}};
      rounds <= '0;
    end else begin
      for (int q = 0; q < TONES; q++) begin
        if (start[q] || retry[q]) begin
          state[q] <= REQUEST;
          rounds[q] <= start[q] ? 4'd1 : rounds[q] + 4'd1;
        end else if (advance[q]) begin
          state[q] <= IDLE;
        end else if (send[q]) begin
          state[q] <= PULSING;
        end else if (measure[q]) begin
          state[q] <= MEASURING;
        end
      end
    end
  end

  // pulse kind, kept for the sender, which loads it while idle
  // it is loaded when the request is made, an edge or more before pulse_req
  // rises, and holds until the next request of the qubit
  always_ff @(posedge clk or negedge keep_rst_n) begin
    if (!keep_rst_n) begin
      pulse_kind <= '0;
    end else begin
      for (int q = 0; q < TONES; q++) begin
        if (start[q] || retry[q]) begin
          pulse_kind[q] <= staged_leaked[q];
        end
      end
    end
  end

  // failed bits are status for the host and outlive a domain reset
  // each bit is a flip-flop of its own and is set on rec_valid from its staged
  // give-up. the clear is decided in the rx bridge and settled at this edge.
  always_ff @(posedge clk or negedge keep_rst_n) begin
    if (!keep_rst_n) begin
      failed <= '0;
    end else begin
      failed <= give_up | (failed & ~failed_clear);
    end
  end

  // open requests, kept like the channel
  // The completion strobe is lost in an rx domain reset, so the channel's request
  // level falling at the answer also ends a request. Waiting for the whole channel
  // to clear would hold a qubit whose pulse has ended for as long as tx_clk stays
  // stopped, and drop the labels of the readouts in between. The strobe covers
  // the cycle before the request level rises.
  always_ff @(posedge clk or negedge keep_rst_n) begin
    if (!keep_rst_n) begin
      request_open <= '0;
    end else if (released) begin
      request_open <= send | (request_open & ~pulse_done & (pulse_waiting | pulse_req));
    end
  end

  always_comb begin
    for (int q = 0; q < TONES; q++) begin
      not_idle[q] = state[q] != IDLE || request_open[q];
    end
  end

  // pulse requests
  // pulse_req is the kept decision that the channel's sender takes
  always_ff @(posedge clk or negedge keep_rst_n) begin
    if (!keep_rst_n) begin
      pulse_req <= '0;
    end else begin
      pulse_req <= send;
    end
  end

  // re-measurement requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_meas_valid <= 1'b0;
      seq_meas_qubits <= '0;
    end else begin
      seq_meas_valid <= measure != '0;
      seq_meas_qubits <= measure;
    end
  end

endmodule
