`timescale 1ns / 1ps

module xcheck_tb;
  localparam real RX_PERIOD = 8.888;
  localparam real TX_PERIOD = 10.0;
  localparam real REG_PERIOD = 20.0;
  localparam real POWER_UP = 10.0;
  localparam real RESET_LENGTH = 100.0;
  localparam int SETTLE_CYCLES = 25;
  localparam int CHECK_CYCLES = 64;

  logic rx_clk = 0;
  logic tx_clk = 0;
  logic reg_clk = 0;
  logic rst_n = 1;
  initial forever #(RX_PERIOD / 2) rx_clk = ~rx_clk;
  initial forever #(TX_PERIOD / 2) tx_clk = ~tx_clk;
  initial forever #(REG_PERIOD / 2) reg_clk = ~reg_clk;

  wire seq_trig_ready;
  wire seq_meas_valid;
  wire [7:0] seq_meas_qubits;
  wire [3:0] drv_valid;
  wire [255:0] drv_data;
  wire csr_ack;
  wire [31:0] csr_rdata;
  wire csr_err;
  wire res_valid;
  wire [31:0] res_data;
  wire [15:0] scan_out;

  parakou_rru dut (
    .rx_clk(rx_clk),
    .tx_clk(tx_clk),
    .reg_clk(reg_clk),
    .rst_n(rst_n),
    .adc_i(12'd0),
    .adc_q(12'd0),
    .seq_trig_valid(1'b0),
    .seq_trig_ready(seq_trig_ready),
    .seq_trig_tag(8'd0),
    .seq_trig_set(2'd0),
    .seq_trig_reset(1'b0),
    .seq_meas_valid(seq_meas_valid),
    .seq_meas_qubits(seq_meas_qubits),
    .drv_valid(drv_valid),
    .drv_data(drv_data),
    .csr_req(1'b0),
    .csr_we(1'b0),
    .csr_addr(16'd0),
    .csr_wdata(32'd0),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .csr_err(csr_err),
    .res_valid(res_valid),
    .res_ready(1'b0),
    .res_data(res_data),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // control outputs by domain
  wire [1:0] rx_control = {seq_trig_ready, seq_meas_valid};
  wire [3:0] tx_control = drv_valid;
  wire [2:0] reg_control = {csr_ack, csr_err, res_valid};

  // power-up and reset
  // rst_n is held high for the first 10 ns, so the outputs can be seen to
  // start at X before the reset clears them.
  logic started_unknown;
  initial begin
    #(POWER_UP - 1.0);
    started_unknown = $isunknown({rx_control, tx_control, reg_control});
    #1.0 rst_n = 0;
    #(RESET_LENGTH) rst_n = 1;
  end

  // one sample a cycle, at the falling edge, from cycle 25 after the release
  int unknown_count [string];
  realtime first_unknown [string];
  logic [2:0] done = '0;

  task automatic note(string name, logic value);
    if (!unknown_count.exists(name)) begin
      unknown_count[name] = 0;
      first_unknown[name] = 0;
    end
    if ($isunknown(value)) begin
      if (unknown_count[name] == 0)
        first_unknown[name] = $realtime;
      unknown_count[name]++;
    end
  endtask

  initial begin
    wait (rst_n === 0);
    wait (rst_n === 1);
    repeat (SETTLE_CYCLES) @(posedge rx_clk);
    repeat (CHECK_CYCLES) begin
      @(negedge rx_clk);
      note("seq_trig_ready", seq_trig_ready);
      note("seq_meas_valid", seq_meas_valid);
    end
    done[0] = 1;
  end

  initial begin
    wait (rst_n === 0);
    wait (rst_n === 1);
    repeat (SETTLE_CYCLES) @(posedge tx_clk);
    repeat (CHECK_CYCLES) begin
      @(negedge tx_clk);
      for (int line = 0; line < 4; line++)
        note($sformatf("drv_valid[%0d]", line), drv_valid[line]);
    end
    done[1] = 1;
  end

  initial begin
    wait (rst_n === 0);
    wait (rst_n === 1);
    repeat (SETTLE_CYCLES) @(posedge reg_clk);
    repeat (CHECK_CYCLES) begin
      @(negedge reg_clk);
      note("csr_ack", csr_ack);
      note("csr_err", csr_err);
      note("res_valid", res_valid);
    end
    done[2] = 1;
  end

  // verdict
  // scan_out is left out: in functional mode it shows the last flip-flop of
  // a chain, which may hold data without a reset. Data outputs are reported
  // for information only, since they are valid only with their strobes.
  initial begin
    int passed = 0;
    int failed = 0;
    wait (&done);
    if (started_unknown !== 1) begin
      $display("FAIL start state: control outputs were known before reset, so the registers did not start at X");
      failed++;
    end
    foreach (unknown_count[name]) begin
      if (unknown_count[name] == 0) begin
        $display("PASS %s: known in %0d cycles from cycle %0d after reset", name, CHECK_CYCLES, SETTLE_CYCLES);
        passed++;
      end else begin
        $display("FAIL %s: X in %0d of %0d cycles, first at %0.3f ns", name, unknown_count[name],
                 CHECK_CYCLES, first_unknown[name]);
        failed++;
      end
    end
    $display("note data outputs with X bits: seq_meas_qubits %0d, drv_data %0d, csr_rdata %0d, res_data %0d",
             count_unknown(seq_meas_qubits), count_unknown(drv_data), count_unknown(csr_rdata),
             count_unknown(res_data));
    $display("note scan_out not checked, since a chain may end on a flip-flop without reset: %0d of 16 bits X",
             count_unknown(scan_out));
    $display("xcheck: %0d passed, %0d failed", passed, failed);
    if (failed)
      $error("xcheck: control outputs are X after reset");
    $finish;
  end

  function automatic int count_unknown(logic [255:0] value);
    int count = 0;
    for (int bit_index = 0; bit_index < 256; bit_index++)
      count += $isunknown(value[bit_index]);
    return count;
  endfunction
endmodule
