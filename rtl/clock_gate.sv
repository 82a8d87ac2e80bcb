module clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  sky130_fd_sc_hd__sdlclkp_4 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gclk)
  );

  // The enable must change only in the time step of a rising edge of clk, where
  // the sampled clock is still low. Chip reset clears it at any time, and the
  // start state at time 0 is not judged.
  always @(enable) begin
    enable_at_rising_edge: assert ($time == 0 || !rst_n || (clk && !$sampled(clk)))
      else $error("gate enable changed to %b away from a rising edge of its clock", enable);
  end

endmodule
