module label_valid_check (
  input logic clk,
  input logic rst_n,
  input logic label_valid,
  input logic [3:0] label_qubit
);

  logic started = 1'b0;

  always @(posedge clk) started <= 1'b1;

  // the point gather steps its count to 8 after the last qubit and then clears it
  always @(*) begin
    if (!started) assume (!rst_n);
    qubit_only_while_valid: assert (label_valid || label_qubit == 4'd0 || label_qubit == 4'd8);
  end

endmodule

bind classifier label_valid_check u_label_valid_check (.clk (clk), .rst_n (rst_n), .label_valid (label_valid),
                                                      .label_qubit (label_qubit));
