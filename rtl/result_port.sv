module result_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [4:0]  fifo_count,
  input  logic [31:0] head_data,
  input  logic [31:0] next_data,
  output logic        pop,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [31:0] res_data
);

  logic load_head;
  logic load_next;

  // the read pointer moves only on a completed transfer, so a reset port register reloads the same record
  assign pop = res_valid && res_ready;
  assign load_next = pop && fifo_count > 5'd1;
  assign load_head = !res_valid && fifo_count != 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else if (pop) begin
      res_valid <= load_next;
    end else if (load_head) begin
      res_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_data <= '0;
    end else if (load_next) begin
      res_data <= next_data;
    end else if (load_head) begin
      res_data <= head_data;
    end
  end

endmodule
