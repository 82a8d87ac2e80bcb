module gray_counter #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  output logic [WIDTH-1:0] gray
);

  logic [WIDTH-1:0] count;
  logic [WIDTH-1:0] count_next;

  assign count_next = count + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      gray <= '0;
    end else begin
      count <= count_next;
      gray <= count_next ^ (count_next >> 1);
    end
  end

endmodule
