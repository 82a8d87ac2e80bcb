// Every output of a tone takes any value at any time, which covers all that the tone can do. The bus stages
// pass straight through, since only the bridge's own registers are read by the checks that use this.
module tone_channel (
  input  logic clk,
  input  logic rst_n,
  input  logic keep_rst_n,
  input  logic released,
  input  logic scan_en,
  input  logic signed [11:0] sample_i,
  input  logic signed [11:0] sample_q,
  input  logic sample_first,
  input  logic sample_last,
  output logic point_valid,
  output logic signed [39:0] point_i,
  output logic signed [39:0] point_q,
  input  logic [3:0] tone,
  input  logic request_in_valid,
  input  logic request_in_we,
  input  logic [15:0] request_in_addr,
  input  logic [31:0] request_in_wdata,
  output logic request_out_valid,
  output logic request_out_we,
  output logic [15:0] request_out_addr,
  output logic [31:0] request_out_wdata,
  input  logic reply_in_valid,
  input  logic [31:0] reply_in_rdata,
  output logic reply_out_valid,
  output logic [31:0] reply_out_rdata
);

  (* anyseq *) logic [1:0] any_valid;
  (* anyseq *) logic [111:0] any_data;

  assign point_valid = any_valid[0];
  assign reply_out_valid = any_valid[1];
  assign point_i = any_data[39:0];
  assign point_q = any_data[79:40];
  assign reply_out_rdata = any_data[111:80];
  assign request_out_valid = request_in_valid;
  assign request_out_we = request_in_we;
  assign request_out_addr = request_in_addr;
  assign request_out_wdata = request_in_wdata;

endmodule
