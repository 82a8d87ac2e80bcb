module pulse_table #(
  parameter int ENTRIES = 16,
  parameter int INDEX_BITS = 4
) (
  input  logic                    clk,
  input  logic                    keep_rst_n,
  input  logic                    released,

  input  logic                    write,
  input  logic [INDEX_BITS-1:0]   index,
  input  logic [15:0]             wdata,

  output logic [ENTRIES-1:0][15:0] entries
);

  always_ff @(posedge clk or negedge keep_rst_n) begin
    if (!keep_rst_n) begin
      entries <= '0;
    end else if (write && released) begin
      entries[index % ENTRIES] <= wdata;
    end
  end

endmodule
