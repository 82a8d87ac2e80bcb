module result_port (
  input  logic        clk,
  input  logic        keep_rst_n,
  input  logic        release_next,

  input  logic [4:0]  fifo_count,
  input  logic [31:0] head_data,
  input  logic [31:0] next_data,
  output logic        pop,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [31:0] res_data
);

  logic port_open;
  logic load_head;
  logic load_next;

  // the read pointer moves only on a completed transfer, so a withdrawn record is offered again
  assign pop = res_valid && res_ready;
  assign load_next = pop && fifo_count > 5'd1;
  assign load_head = !res_valid && fifo_count != 5'd0;

  // port_open is release_next one edge late, a settled level that clears res_data
  // after res_valid has fallen and holds back the next offer until it is whole
  always_ff @(posedge clk or negedge keep_rst_n) begin
    if (!keep_rst_n) begin
      port_open <= 1'b0;
    end else begin
      port_open <= release_next;
    end
  end

  always_ff @(posedge clk or negedge keep_rst_n) begin
    if (!keep_rst_n) begin
      res_valid <= 1'b0;
    end else if (pop) begin
      res_valid <= release_next && port_open && load_next;
    end else begin
      res_valid <= release_next && port_open && (res_valid || load_head);
    end
  end

  // the record comes only from FIFO storage below the synchronized write pointer,
  // and res_data is 0 while nothing is offered
  always_ff @(posedge clk or negedge keep_rst_n) begin
    if (!keep_rst_n) begin
      res_data <= '0;
    end else if (!port_open) begin
      res_data <= '0;
    end else if (load_next) begin
      res_data <= next_data;
    end else if (load_head) begin
      res_data <= head_data;
    end else if (pop || !res_valid) begin
      res_data <= '0;
    end
  end

endmodule
