module sram_512x32 (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        p0_en,
  input  logic        p0_we,
  input  logic [8:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,

  input  logic        p1_en,
  input  logic [8:0]  p1_addr,
  output logic [31:0] p1_rdata
);

  logic [31:0] p0_dout;
  logic [31:0] p1_dout;

  // deselected while the chains shift, so that scan data never writes
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~p0_en | scan_en),
    .web0   (~p0_we | scan_en),
    .wmask0 (4'hf),
    .addr0  (p0_addr),
    .din0   (p0_wdata),
    .dout0  (p0_dout),
    .clk1   (clk),
    .csb1   (~p1_en | scan_en),
    .addr1  (p1_addr),
    .dout1  (p1_dout)
  );

  // The macro drives its outputs after the falling edge, so these registers
  // get half a cycle and must stay next to the dout pins.
  always_ff @(posedge clk) begin
    p0_rdata <= p0_dout;
    p1_rdata <= p1_dout;
  end

endmodule
