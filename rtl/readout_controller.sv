module readout_controller #(
  parameter int TONES = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic keep_rst_n,
  input  logic release_next,

  input  logic seq_trig_valid,
  input  logic [7:0] seq_trig_tag,
  input  logic [1:0] seq_trig_set,
  input  logic seq_trig_reset,
  output logic seq_trig_ready,

  input  logic [8:0] readout_len_config,
  output logic trigger_accepted,
  output logic [1:0] trigger_set,
  output logic [8:0] readout_len,

  input  logic [TONES-1:0] mark_qubits,
  input  logic [TONES-1:0] clear_marks,
  output logic head_valid,
  output logic [7:0] head_tag,
  output logic [1:0] head_set,
  output logic head_reset,
  output logic [TONES-1:0] head_marks,

  input  logic [4:0] rec_free,
  input  logic rec_valid,
  input  logic aborting,
  input  logic stop_req,
  output logic drained
);

  localparam int DEPTH = 2;

  logic accept_now;
  logic [7:0] trigger_tag;
  logic trigger_reset;

  logic [DEPTH-1:0][7:0] entry_tag;
  logic [DEPTH-1:0][1:0] entry_set;
  logic [DEPTH-1:0] entry_reset;
  logic [DEPTH-1:0][TONES-1:0] entry_marks;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [1:0] queue_count;
  logic write_index;
  logic read_index;

  logic [8:0] remaining;
  logic [8:0] window_length;
  logic window_free;
  logic [2:0] in_flight;
  logic credit_ok;
  logic queue_free;
  logic ready_next;

  function automatic logic [1:0] gray_step(input logic [1:0] gray);
    return (gray[1] ^ gray[0]) ? {!gray[1], gray[0]} : {gray[1], !gray[0]};
  endfunction

  // trigger port
  // ready is kept and falls at the edge at which released falls, so the chip
  // sequencer and the queue see the same value at every edge. a trigger taken
  // inside a domain reset is queued by the kept registers and gets an abort
  // record.
  assign accept_now = seq_trig_valid & seq_trig_ready;

  always_ff @(posedge clk or negedge keep_rst_n) begin
    if (!keep_rst_n) begin
      seq_trig_ready <= 1'b0;
      trigger_accepted <= 1'b0;
      trigger_tag <= '0;
      trigger_set <= '0;
      trigger_reset <= 1'b0;
    end else begin
      seq_trig_ready <= release_next && ready_next;
      trigger_accepted <= accept_now;
      trigger_tag <= seq_trig_tag;
      trigger_set <= seq_trig_set;
      trigger_reset <= seq_trig_reset;
    end
  end

  // descriptor queue
  // both pointers count in Gray code. the read pointer steps on rec_valid, at
  // the edge at which the head's record enters the result FIFO.
  // each mark is a flip-flop of its own, so the marks take the sequencer's
  // vectors without the qualifier
  assign write_index = write_pointer[1] ^ write_pointer[0];
  assign read_index = read_pointer[1] ^ read_pointer[0];
  assign queue_count = {write_pointer[1], write_index} - {read_pointer[1], read_index};
  assign head_valid = queue_count != 2'd0;
  assign head_tag = entry_tag[read_index];
  assign head_set = entry_set[read_index];
  assign head_reset = entry_reset[read_index];
  assign head_marks = entry_marks[read_index];

  always_ff @(posedge clk or negedge keep_rst_n) begin
    if (!keep_rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      entry_tag <= '0;
      entry_set <= '0;
      entry_reset <= '0;
      entry_marks <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        entry_marks[i] <= entry_marks[i] & ~clear_marks;
      end
      if (trigger_accepted) begin
        entry_tag[write_index] <= trigger_tag;
        entry_set[write_index] <= trigger_set;
        entry_reset[write_index] <= trigger_reset;
        entry_marks[write_index] <= mark_qubits & ~clear_marks;
        write_pointer <= gray_step(write_pointer);
      end
      if (rec_valid) begin
        read_pointer <= gray_step(read_pointer);
      end
    end
  end

  // readout length
  assign readout_len = readout_len_config;

  // sample window
  // loaded one edge after the accepting edge, it reaches zero at the edge of
  // the readout's last sample, so the next trigger can be taken one edge later.
  assign window_length = readout_len_config - 9'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= '0;
    end else if (trigger_accepted) begin
      remaining <= window_length;
    end else if (remaining != 9'd0) begin
      remaining <= remaining - 9'd1;
    end
  end

  assign window_free = !trigger_accepted && remaining == 9'd0;

  // result credits
  // a descriptor stays in the queue until its record is in the FIFO, so the
  // queue count covers staged records as well
  assign in_flight = {1'b0, queue_count} + {2'd0, trigger_accepted};
  assign credit_ok = rec_free > {2'd0, in_flight};
  assign queue_free = in_flight < 3'(DEPTH);

  assign ready_next = !stop_req && !aborting && credit_ok && queue_free && window_free && !accept_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drained <= 1'b0;
    end else begin
      drained <= stop_req && !accept_now && !head_valid && !trigger_accepted && !aborting && !rec_valid;
    end
  end

endmodule
