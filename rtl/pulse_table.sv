module pulse_table #(
  parameter int ENTRIES = 16,
  parameter int INDEX_BITS = 4
) (
  input  logic                    clk,
  input  logic                    keep_rst_n,
  input  logic                    released,

  input  logic                    request,
  input  logic [INDEX_BITS-1:0]   index,
  input  logic [15:0]             wdata,

  output logic [ENTRIES-1:0][15:0] entries
);

  logic entry_write;

  // the write is decided in one flip-flop and taken one edge later, with index
  // and data from the crossing's request words, which hold still for it
  always_ff @(posedge clk or negedge keep_rst_n) begin
    if (!keep_rst_n) begin
      entry_write <= 1'b0;
    end else begin
      entry_write <= request && released;
    end
  end

  always_ff @(posedge clk or negedge keep_rst_n) begin
    if (!keep_rst_n) begin
      entries <= '0;
    end else if (entry_write) begin
      entries[index % ENTRIES] <= wdata;
    end
  end

endmodule
