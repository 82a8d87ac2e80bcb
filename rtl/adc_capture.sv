module adc_capture (
  input  logic clk,
  input  logic rst_n,
  input  logic signed [11:0] adc_i,
  input  logic signed [11:0] adc_q,
  input  logic trigger_accepted,
  input  logic [8:0] readout_len,
  output logic signed [11:0] sample_i,
  output logic signed [11:0] sample_q,
  output logic sample_first,
  output logic sample_last
);

  // port registers
  logic signed [11:0] port_i;
  logic signed [11:0] port_q;

  always_ff @(posedge clk) begin
    port_i <= adc_i;
    port_q <= adc_q;
  end

  // readout framing
  // trigger_accepted is high while the port registers hold sample 0. remaining
  // counts the samples that follow the one in the port registers.
  logic active;
  logic [7:0] remaining;
  logic port_last;

  assign port_last = active && remaining == 8'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      remaining <= 8'd0;
    end else if (trigger_accepted) begin
      active <= 1'b1;
      remaining <= 8'(readout_len - 9'd2);
    end else if (port_last) begin
      active <= 1'b0;
    end else if (active) begin
      remaining <= remaining - 8'd1;
    end
  end

  // broadcast along the strip
  logic signed [11:0] broadcast_i;
  logic signed [11:0] broadcast_q;
  logic broadcast_first;
  logic broadcast_last;

  always_ff @(posedge clk) begin
    broadcast_i <= port_i;
    broadcast_q <= port_q;
    sample_i <= broadcast_i;
    sample_q <= broadcast_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      broadcast_first <= 1'b0;
      broadcast_last <= 1'b0;
      sample_first <= 1'b0;
      sample_last <= 1'b0;
    end else begin
      broadcast_first <= trigger_accepted;
      broadcast_last <= port_last;
      sample_first <= broadcast_first;
      sample_last <= broadcast_last;
    end
  end

endmodule
