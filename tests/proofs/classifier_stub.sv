// Labels of any value at any time, from registers that the rx domain reset clears as the classifier's are,
// and boundary answers at any time. This covers all that the classifier can give.
module classifier #(
  parameter int TONES = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic keep_rst_n,
  input  logic released,
  input  logic scan_en,
  input  logic point_valid,
  input  logic [TONES-1:0][23:0] point_i,
  input  logic [TONES-1:0][23:0] point_q,
  input  logic trigger_accepted,
  input  logic [1:0] trigger_set,
  input  logic boundary_valid,
  input  logic boundary_we,
  input  logic [7:0] boundary_addr,
  input  logic [31:0] boundary_wdata,
  output logic boundary_done,
  output logic [31:0] boundary_rdata,
  output logic label_valid,
  output logic [3:0] label_qubit,
  output logic [1:0] label,
  output logic label_last
);

  (* anyseq *) logic [7:0] any_label;
  (* anyseq *) logic [32:0] any_answer;

  assign boundary_done = any_answer[32];
  assign boundary_rdata = any_answer[31:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      label_valid <= 1'b0;
      label_qubit <= '0;
      label <= '0;
      label_last <= 1'b0;
    end else begin
      label_valid <= any_label[0];
      label_qubit <= any_label[4:1];
      label <= any_label[6:5];
      label_last <= any_label[7];
    end
  end

endmodule
