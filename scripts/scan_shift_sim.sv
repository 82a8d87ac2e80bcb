`timescale 1ns / 1ps

// macro pin samples in shift, by monitor instance
package scan_shift_pkg;
  int clk0_edges[string];
  int clk1_edges[string];
  int csb0_low[string];
  int web0_low[string];
  int csb1_low[string];
  realtime first_low[string];
endpackage

// A select or write enable that is low or unknown at a rising edge counts as
// active, because the macro latches its control pins there.
module macro_shift_monitor (
  input logic scan_en,
  input logic clk0,
  input logic clk1,
  input logic csb0,
  input logic web0,
  input logic csb1
);
  import scan_shift_pkg::*;

  string macro = $sformatf("%m");

  initial begin
    clk0_edges[macro] = 0;
    clk1_edges[macro] = 0;
    csb0_low[macro] = 0;
    web0_low[macro] = 0;
    csb1_low[macro] = 0;
  end

  always @(posedge clk0)
    if (scan_en === 1'b1) begin
      clk0_edges[macro]++;
      if (csb0 !== 1'b1)
        csb0_low[macro]++;
      if (web0 !== 1'b1)
        web0_low[macro]++;
      if ((csb0 !== 1'b1 || web0 !== 1'b1) && !first_low.exists(macro))
        first_low[macro] = $realtime;
    end

  always @(posedge clk1)
    if (scan_en === 1'b1) begin
      clk1_edges[macro]++;
      if (csb1 !== 1'b1)
        csb1_low[macro]++;
      if (csb1 !== 1'b1 && !first_low.exists(macro))
        first_low[macro] = $realtime;
    end
endmodule

bind sky130_sram_1kbyte_1rw1r_32x256_8 macro_shift_monitor u_shift_monitor (
  .scan_en(scan_shift_tb.scan_en), .clk0(clk0), .clk1(clk1), .csb0(csb0), .web0(web0), .csb1(csb1));
bind sky130_sram_2kbyte_1rw1r_32x512_8 macro_shift_monitor u_shift_monitor (
  .scan_en(scan_shift_tb.scan_en), .clk0(clk0), .clk1(clk1), .csb0(csb0), .web0(web0), .csb1(csb1));

module scan_shift_tb;
  localparam int CHAINS = 16;
  localparam int MOST_SHIFTS = 8192;
  localparam real HALF_PERIOD = 20.0;

  // the domains run at one period with their edges apart, so a chain that
  // strays into another domain loses or gains a shift
  logic rx_clk = 0;
  logic tx_clk = 0;
  logic reg_clk = 0;
  initial forever #(HALF_PERIOD) rx_clk = ~rx_clk;
  initial #7 forever #(HALF_PERIOD) tx_clk = ~tx_clk;
  initial #13 forever #(HALF_PERIOD) reg_clk = ~reg_clk;

  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  parakou_rru dut (
    .rx_clk(rx_clk),
    .tx_clk(tx_clk),
    .reg_clk(reg_clk),
    .rst_n(1'b1),
    .adc_i(12'd0),
    .adc_q(12'd0),
    .seq_trig_valid(1'b0),
    .seq_trig_ready(),
    .seq_trig_tag(8'd0),
    .seq_trig_set(2'd0),
    .seq_trig_reset(1'b0),
    .seq_meas_valid(),
    .seq_meas_qubits(),
    .drv_valid(),
    .drv_data(),
    .csr_req(1'b0),
    .csr_we(1'b0),
    .csr_addr(16'd0),
    .csr_wdata(32'd0),
    .csr_ack(),
    .csr_rdata(),
    .csr_err(),
    .res_valid(),
    .res_ready(1'b0),
    .res_data(),
    .scan_en(scan_en),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // setup.mem: the shift count, then each chain's domain (0 rx, 1 tx, 2 reg)
  string folder;
  logic [31:0] setup [0:CHAINS];
  logic [CHAINS-1:0] stimulus [0:MOST_SHIFTS-1];
  logic [CHAINS-1:0] observed [0:MOST_SHIFTS-1];
  int shifts;
  logic loaded = 0;
  logic [CHAINS-1:0] done = '0;

  initial begin
    if (!$value$plusargs("scan_dir=%s", folder))
      $fatal(1, "scan shift: +scan_dir=FOLDER is missing");
    $readmemh({folder, "/setup.mem"}, setup);
    $readmemb({folder, "/stimulus.mem"}, stimulus);
    shifts = setup[0];
    if (shifts < 1 || shifts >= MOST_SHIFTS || (^stimulus[shifts - 1]) === 1'bx)
      $fatal(1, "scan shift: %0d shifts in %s/setup.mem do not fit the stimulus", shifts, folder);
    loaded = 1;
  end

  // each chain shifts on its own clock
  // Inputs change and outputs are sampled a quarter period after the rising
  // edge, clear of the cells' unit delay.
  for (genvar index = 0; index < CHAINS; index++) begin : g_chain
    wire clock = setup[index + 1] == 0 ? rx_clk : setup[index + 1] == 1 ? tx_clk : reg_clk;

    initial begin
      wait (loaded);
      scan_in[index] = stimulus[0][index];
      for (int shift = 0; shift < shifts; shift++) begin
        @(posedge clock);
        #(HALF_PERIOD / 2);
        observed[shift][index] = scan_out[index];
        if (shift + 1 < shifts)
          scan_in[index] = stimulus[shift + 1][index];
      end
      done[index] = 1;
    end
  end

  initial begin
    int file;
    wait (&done);
    file = $fopen({folder, "/observed.txt"}, "w");
    for (int shift = 0; shift < shifts; shift++)
      $fdisplay(file, "%b", observed[shift]);
    $fdisplay(file, "end");
    $fclose(file);

    // clk0 and clk1 edges, active csb0, web0 and csb1, first time, monitor
    file = $fopen({folder, "/macros.txt"}, "w");
    foreach (scan_shift_pkg::clk0_edges[macro])
      $fdisplay(file, "%0d %0d %0d %0d %0d %0.3f %s",
                scan_shift_pkg::clk0_edges[macro], scan_shift_pkg::clk1_edges[macro],
                scan_shift_pkg::csb0_low[macro], scan_shift_pkg::web0_low[macro],
                scan_shift_pkg::csb1_low[macro],
                scan_shift_pkg::first_low.exists(macro) ? scan_shift_pkg::first_low[macro] : -1.0,
                macro);
    $fdisplay(file, "end");
    $fclose(file);
    $finish;
  end
endmodule
