module readout_controller #(
  parameter int TONES = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic keep_rst_n,
  input  logic released,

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
  input  logic pop,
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
  logic [TONES-1:0] marks_set;
  logic [TONES-1:0] marks_cleared;

  logic [8:0] remaining;
  logic [8:0] window_length;
  logic window_free;
  logic [4:0] free_entries;
  logic [2:0] in_flight;
  logic credit_ok;
  logic queue_free;
  logic ready_next;

  // trigger port register
  // the ready register takes the valid pin through one gate so that it falls
  // right after an accepting edge. the capture registers are kept across a
  // domain reset, so a trigger taken at the accepting edge is still queued.
  assign accept_now = seq_trig_valid & seq_trig_ready;

  always_ff @(posedge clk or negedge keep_rst_n) begin
    if (!keep_rst_n) begin
      trigger_accepted <= 1'b0;
      trigger_tag <= '0;
      trigger_set <= '0;
      trigger_reset <= 1'b0;
    end else begin
      trigger_accepted <= accept_now && released;
      trigger_tag <= seq_trig_tag;
      trigger_set <= seq_trig_set;
      trigger_reset <= seq_trig_reset;
    end
  end

  // descriptor queue
  assign marks_set = mark_qubits & {TONES{released}};
  assign marks_cleared = clear_marks & {TONES{released}};
  assign queue_count = write_pointer - read_pointer;
  assign head_valid = queue_count != 2'd0;
  assign head_tag = entry_tag[read_pointer[0]];
  assign head_set = entry_set[read_pointer[0]];
  assign head_reset = entry_reset[read_pointer[0]];
  assign head_marks = entry_marks[read_pointer[0]];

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
        entry_marks[i] <= entry_marks[i] & ~marks_cleared;
      end
      if (trigger_accepted) begin
        entry_tag[write_pointer[0]] <= trigger_tag;
        entry_set[write_pointer[0]] <= trigger_set;
        entry_reset[write_pointer[0]] <= trigger_reset;
        entry_marks[write_pointer[0]] <= marks_set & ~marks_cleared;
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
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
  // rec_free counts a record one cycle after rec_valid, so the record on the
  // way is taken off here.
  assign free_entries = rec_free - {4'd0, rec_valid};
  assign in_flight = {1'b0, queue_count} + {2'd0, trigger_accepted};
  assign credit_ok = free_entries > {2'd0, in_flight};
  assign queue_free = in_flight < 3'(DEPTH);

  assign ready_next = !stop_req && !aborting && credit_ok && queue_free && window_free && !accept_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_trig_ready <= 1'b0;
      drained <= 1'b0;
    end else begin
      seq_trig_ready <= ready_next;
      drained <= stop_req && !head_valid && !trigger_accepted && !aborting && !rec_valid;
    end
  end

endmodule
