module record_writer #(
  parameter int TONES = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic keep_rst_n,
  input  logic released,

  input  logic label_valid,
  input  logic [3:0] label_qubit,
  input  logic [1:0] label,
  input  logic label_last,

  input  logic head_valid,
  input  logic [7:0] head_tag,
  input  logic [1:0] head_set,
  output logic aborting,

  input  logic [4:0] rec_free,
  output logic record_stage,
  output logic record_result,
  output logic [2*TONES-1:0] record_labels,
  output logic rec_valid,
  output logic [31:0] rec_data
);

  typedef enum logic [1:0] {
    HELD,
    ABORTING,
    RUNNING
  } mode_t;

  mode_t mode;
  logic [2*TONES-1:0] labels;
  logic [2*TONES-1:0] labels_now;
  logic record_due;
  logic record_pending;
  logic record_staged;
  logic pop;
  logic credit;
  logic write_result;
  logic write_abort;
  logic [19:0] label_field;

  // abort records
  // the mode resets to HELD, so no record is written while the domain is in
  // reset. every descriptor still queued at the release is then aborted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= HELD;
    end else begin
      case (mode)
        HELD: mode <= ABORTING;
        ABORTING: mode <= head_valid ? ABORTING : RUNNING;
        default: mode <= RUNNING;
      endcase
    end
  end

  assign aborting = mode != RUNNING;

  // label collection
  // the last label joins the record in its own cycle, so the record can be
  // staged at once
  always_comb begin
    labels_now = labels;
    for (int q = 0; q < TONES; q++) begin
      if (label_valid && label_qubit == 4'(q)) begin
        labels_now[2*q +: 2] = label;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      labels <= '0;
      record_pending <= 1'b0;
    end else begin
      labels <= labels_now;
      record_pending <= (record_pending && !rec_valid) || (label_valid && label_last);
    end
  end

  // record output
  // the record is staged at the pop, decided one edge later, and written into
  // the FIFO one edge after that, together with the queue's read pointer step
  // and the sequencer's steps on its labels.
  // a record that the decision drops is staged again, or after a domain reset
  // its descriptor is aborted, so no pop is taken while one is on its way.
  assign credit = rec_free != 5'd0;
  assign record_due = record_pending || (label_valid && label_last);
  assign write_result = mode == RUNNING && record_due && credit && !record_staged && !rec_valid;
  assign write_abort = mode == ABORTING && head_valid && credit && !record_staged && !rec_valid;
  assign pop = (write_result || write_abort) && released;

  // the sequencer stages its decisions on the labels at the pop, like rec_data
  assign record_stage = pop;
  assign record_result = write_result;
  assign record_labels = labels_now;

  always_comb begin
    label_field = '1;
    if (write_result) begin
      label_field[2*TONES-1:0] = labels_now;
    end
  end

  always_ff @(posedge clk or negedge keep_rst_n) begin
    if (!keep_rst_n) begin
      record_staged <= 1'b0;
      rec_valid <= 1'b0;
      rec_data <= '0;
    end else begin
      record_staged <= pop;
      rec_valid <= released && record_staged;
      if (pop) begin
        rec_data <= {1'b0, write_abort, head_set, head_tag, label_field};
      end
    end
  end

endmodule
