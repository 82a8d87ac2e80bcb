module reset_synchronizer (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  input  logic rst_pin_n,
  output logic rst_n_out
);

  logic chain_rst_n;
  logic first_stage;
  logic second_stage;

  // shift mode hands the chain and every reset tree to the pin
  assign chain_rst_n = test_mode ? rst_pin_n : arst_n;

  always_ff @(posedge clk or negedge chain_rst_n) begin
    if (!chain_rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  assign rst_n_out = test_mode ? rst_pin_n : second_stage;

endmodule
