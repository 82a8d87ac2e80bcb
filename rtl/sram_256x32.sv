module sram_256x32 (
  input  logic clk,
  input  logic scan_en,
  input  logic p0_en,
  input  logic p0_we,
  input  logic [7:0] p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,
  input  logic p1_en,
  input  logic [7:0] p1_addr,
  output logic [31:0] p1_rdata
);

  logic [31:0] macro_dout0;
  logic [31:0] macro_dout1;
  logic p0_reading;
  logic p1_reading;

  // deselected while the chains shift, so that scan data never writes
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0(clk),
    .csb0(!p0_en || scan_en),
    .web0(!p0_we || scan_en),
    .wmask0(4'hF),
    .addr0(p0_addr),
    .din0(p0_wdata),
    .dout0(macro_dout0),
    .clk1(clk),
    .csb1(!p1_en || scan_en),
    .addr1(p1_addr),
    .dout1(macro_dout1)
  );

  // read capture at the macro pins
  // read data leaves the macro after the falling edge, so these registers must be
  // placed next to its pins. they load only after a read and hold the word.
  always_ff @(posedge clk) begin
    p0_reading <= p0_en && !p0_we;
    p1_reading <= p1_en;
  end

  always_ff @(posedge clk) begin
    if (p0_reading) begin
      p0_rdata <= macro_dout0;
    end
  end

  always_ff @(posedge clk) begin
    if (p1_reading) begin
      p1_rdata <= macro_dout1;
    end
  end

endmodule
