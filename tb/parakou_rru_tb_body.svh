  import parakou_rru_ref_pkg::*;
  import parakou_rru_tb_pkg::*;

  localparam int TONES = 8;
  localparam int LINES = TONES / 2;
  localparam real TX_PERIOD = 10.0;
  localparam real REG_PERIOD = 20.0;

  // a gap under 100 ns without an edge never resets a domain, and one of 145 ns or more always does.
  // the reset comes at most 250 ns after the last edge, or after the third edge back if the clock returned
  // earlier, and lasts at least 19 cycles of the domain's clock
  localparam real CARRY_ON_NS = 100.0;
  localparam real CERTAIN_STOP_NS = 145.0;
  // a partner may take a gap from 50 ns as a pause and ignore the clock's findings for a while, so such a
  // gap counts as a stop where the bench asks whether a partner watched another domain
  localparam real PAUSE_SEEN_NS = 50.0;
  localparam real RESET_DEADLINE_NS = 250.0;
  localparam int STEPS_BACK = 2;
  localparam int RESET_EDGES = 19;
  localparam int RELEASE_HOLD_EDGES = 16;
  // in test mode every reset follows rst_n, so the 21 edges after rst_n do not apply there
  localparam int CHIP_RESET_EDGES = 21;

  // a partner that stopped this recently may still be in its own reset, so it is not counted as running
  localparam real PARTNER_SETTLE_NS = 1000.0;

  // rx edges from a readout's last sample past its decision, with margin
  localparam int DECISION_EDGES = 40;
  localparam int HOLD_EDGES = 13;
  // edges after the holding edge at which rec_valid rises and the requests of the labels are raised to the
  // channel toward tx, without a credit stall
  localparam int RECORD_EDGES = TONES + 8;
  localparam int REQUEST_EDGES = TONES + 11;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0001;
  localparam logic [15:0] ADDR_CLOCK_CONTROL = 16'h0002;
  localparam logic [15:0] ADDR_RESET_COUNT = 16'h0003;
  localparam logic [15:0] ADDR_SCRATCH = 16'h0004;
  localparam logic [15:0] ADDR_READOUT_LEN = 16'h1000;
  localparam logic [15:0] ADDR_RESET_ENABLE = 16'h1001;
  localparam logic [15:0] ADDR_RETRY_LIMIT = 16'h1002;
  localparam logic [15:0] ADDR_RESET_STATUS = 16'h1003;
  localparam logic [15:0] ADDR_FREQ = 16'h1010;
  localparam logic [15:0] ADDR_POINT = 16'h1020;
  localparam logic [15:0] ADDR_PULSE = 16'h2000;
  localparam logic [15:0] ADDR_KERNEL = 16'h4000;
  localparam logic [15:0] ADDR_BOUNDARY = 16'h5000;
  localparam logic [15:0] ADDR_PULSE_MEMORY = 16'h6000;

  localparam logic [31:0] ID_VALUE = {16'h7272, 8'(LINES), 8'(TONES)};

  localparam int GROUND = 0;
  localparam int EXCITED = 1;
  localparam int LEAKED = 2;
  localparam int ANY_LABEL = 3;

  // ports

  logic rx_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic [11:0] adc_i = '0;
  logic [11:0] adc_q = '0;
  logic seq_trig_valid = 1'b0;
  logic seq_trig_ready;
  logic [7:0] seq_trig_tag = '0;
  logic [1:0] seq_trig_set = '0;
  logic seq_trig_reset = 1'b0;
  logic seq_meas_valid;
  logic [TONES-1:0] seq_meas_qubits;
  logic [LINES-1:0] drv_valid;
  logic [64*LINES-1:0] drv_data;
  logic csr_req = 1'b0;
  logic csr_we = 1'b0;
  logic [15:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic csr_ack;
  logic [31:0] csr_rdata;
  logic csr_err;
  logic res_valid;
  logic res_ready = 1'b0;
  logic [31:0] res_data;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  parakou_rru dut (
    .rx_clk(rx_clk),
    .tx_clk(tx_clk),
    .reg_clk(reg_clk),
    .rst_n(rst_n),
    .adc_i(adc_i),
    .adc_q(adc_q),
    .seq_trig_valid(seq_trig_valid),
    .seq_trig_ready(seq_trig_ready),
    .seq_trig_tag(seq_trig_tag),
    .seq_trig_set(seq_trig_set),
    .seq_trig_reset(seq_trig_reset),
    .seq_meas_valid(seq_meas_valid),
    .seq_meas_qubits(seq_meas_qubits),
    .drv_valid(drv_valid),
    .drv_data(drv_data),
    .csr_req(csr_req),
    .csr_we(csr_we),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .csr_err(csr_err),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state

  string test_name = "readouts";
  int errors = 0;
  logic [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic void fail(input string message, input string check = "other");
    errors++;
    $display("BENCH FAIL %t %s", $realtime, message);
    soak_miss(check, message);
  endfunction

  string phase_name = "start";

  function automatic void phase(input string name);
    phase_name = name;
    $display("note: %t %s", $realtime, name);
  endfunction

  function automatic void note(input string message);
    $display("note: %t %s", $realtime, message);
  endfunction

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  // clocks

  real rx_period = 8.888;
  bit rx_hold = 1'b0;
  bit tx_hold = 1'b0;
  bit reg_hold = 1'b0;

  initial begin
    #0.7;
    forever begin
      if (rx_hold) wait (!rx_hold);
      rx_clk = 1'b1;
      #(rx_period / 2.0);
      rx_clk = 1'b0;
      #(rx_period / 2.0);
    end
  end

  initial begin
    #2.3;
    forever begin
      if (tx_hold) wait (!tx_hold);
      tx_clk = 1'b1;
      #(TX_PERIOD / 2.0);
      tx_clk = 1'b0;
      #(TX_PERIOD / 2.0);
    end
  end

  initial begin
    #5.1;
    forever begin
      if (reg_hold) wait (!reg_hold);
      reg_clk = 1'b1;
      #(REG_PERIOD / 2.0);
      reg_clk = 1'b0;
      #(REG_PERIOD / 2.0);
    end
  end

  int rx_stops = 0;
  int tx_stops = 0;
  int reg_stops = 0;

  // configuration as the block should hold it

  kernel_set_t kernel_shadow;
  image256_t boundary_shadow;
  image512_t pulse_shadow [LINES];
  bit pulse_known [LINES][512];
  freq_array_t freq_shadow;
  int readout_len;
  logic [TONES-1:0] reset_enable;
  logic [3:0] retry_limit_field;
  logic [15:0] pi_entry [TONES];
  logic [15:0] ef_entry [TONES];
  logic [31:0] scratch;
  logic [1:0] clock_control;

  function automatic void shadow_chip_reset();
    readout_len = 256;
    reset_enable = '0;
    retry_limit_field = 4'd3;
    foreach (freq_shadow[t])
      freq_shadow[t] = '0;
    foreach (pi_entry[q]) begin
      pi_entry[q] = '0;
      ef_entry[q] = '0;
    end
    scratch = '0;
    clock_control = '0;
  endfunction

  function automatic bit address_mapped(input logic [15:0] address);
    int offset;
    if (address <= 16'h0004) return 1'b1;
    if (address >= ADDR_READOUT_LEN && address <= ADDR_RESET_STATUS) return 1'b1;
    if (address >= ADDR_FREQ && address < ADDR_FREQ + TONES) return 1'b1;
    if (address >= ADDR_POINT && address < ADDR_POINT + 2 * TONES) return 1'b1;
    if (address >= ADDR_PULSE && address < ADDR_PULSE + 2 * TONES) return 1'b1;
    if (address >= ADDR_KERNEL && address < ADDR_KERNEL + 16'h100 * TONES) return 1'b1;
    if (address >= ADDR_BOUNDARY && address < ADDR_BOUNDARY + 16'h100) return 1'b1;
    offset = int'(address) - int'(ADDR_PULSE_MEMORY);
    if (offset >= 0 && offset < 16'h200 * LINES) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit address_read_only(input logic [15:0] address);
    if (address == ADDR_ID || address == ADDR_STATUS || address == ADDR_RESET_COUNT) return 1'b1;
    if (address >= ADDR_POINT && address < ADDR_POINT + 2 * TONES) return 1'b1;
    return 1'b0;
  endfunction

  // 0 reg, 1 rx, 2 tx
  function automatic int address_domain(input logic [15:0] address);
    if (address < 16'h1000) return 0;
    if (address < 16'h2000) return 1;
    if (address < 16'h4000) return 2;
    if (address < 16'h6000) return 1;
    return 2;
  endfunction

  function automatic void shadow_write(input logic [15:0] address, input logic [31:0] data);
    int offset;
    if (address == ADDR_CLOCK_CONTROL) clock_control = data[1:0];
    else if (address == ADDR_SCRATCH) scratch = data;
    else if (address == ADDR_READOUT_LEN) readout_len = readout_length(data);
    else if (address == ADDR_RESET_ENABLE) reset_enable = data[TONES-1:0];
    else if (address == ADDR_RETRY_LIMIT) retry_limit_field = data[3:0] == 4'd0 ? 4'd1 : data[3:0];
    else if (address == ADDR_RESET_STATUS) seq.clear_failed(data);
    else if (address >= ADDR_FREQ && address < ADDR_FREQ + TONES) freq_shadow[address - ADDR_FREQ] = data;
    else if (address >= ADDR_PULSE && address < ADDR_PULSE + 2 * TONES) begin
      if (address[0]) ef_entry[(address - ADDR_PULSE) / 2] = data[15:0];
      else pi_entry[(address - ADDR_PULSE) / 2] = data[15:0];
    end else if (address >= ADDR_KERNEL && address < ADDR_KERNEL + 16'h100 * TONES) begin
      offset = int'(address - ADDR_KERNEL);
      kernel_write(offset / 256, offset % 256, data);
    end else if (address >= ADDR_BOUNDARY && address < ADDR_BOUNDARY + 16'h100)
      boundary_shadow[address - ADDR_BOUNDARY] = data;
    else if (address >= ADDR_PULSE_MEMORY) begin
      offset = int'(address - ADDR_PULSE_MEMORY);
      pulse_shadow[offset / 512][offset % 512] = data;
      pulse_known[offset / 512][offset % 512] = 1'b1;
    end
  endfunction

  // value that a read returns, for the registers and memories that the bench can predict
  function automatic bit expected_read(input logic [15:0] address, output logic [31:0] value);
    int offset;
    value = '0;
    if (address == ADDR_ID) value = ID_VALUE;
    else if (address == ADDR_CLOCK_CONTROL) value = {30'd0, clock_control};
    else if (address == ADDR_SCRATCH) value = scratch;
    else if (address == ADDR_READOUT_LEN) value = 32'(readout_len);
    else if (address == ADDR_RESET_ENABLE) value = 32'(reset_enable);
    else if (address == ADDR_RETRY_LIMIT) value = 32'(retry_limit_field);
    else if (address >= ADDR_FREQ && address < ADDR_FREQ + TONES) value = freq_shadow[address - ADDR_FREQ];
    else if (address >= ADDR_POINT && address < ADDR_POINT + 2 * TONES) begin
      if (!points_known) return 1'b0;
      if (held_readout != null)
        value = point_register(address[0] ? held_readout.outcomes[0].sum_q[(address - ADDR_POINT) / 2]
                                          : held_readout.outcomes[0].sum_i[(address - ADDR_POINT) / 2]);
    end else if (address >= ADDR_PULSE && address < ADDR_PULSE + 2 * TONES)
      value = 32'(address[0] ? ef_entry[(address - ADDR_PULSE) / 2] : pi_entry[(address - ADDR_PULSE) / 2]);
    else if (address >= ADDR_KERNEL && address < ADDR_KERNEL + 16'h100 * TONES) begin
      offset = int'(address - ADDR_KERNEL);
      value = kernel_shadow[offset / 256][offset % 256];
    end else if (address >= ADDR_BOUNDARY && address < ADDR_BOUNDARY + 16'h100)
      value = boundary_shadow[address - ADDR_BOUNDARY];
    else if (address >= ADDR_PULSE_MEMORY && address_mapped(address)) begin
      offset = int'(address - ADDR_PULSE_MEMORY);
      if (!pulse_known[offset / 512][offset % 512]) return 1'b0;
      value = pulse_shadow[offset / 512][offset % 512];
    end else return 1'b0;
    return 1'b1;
  endfunction

  // register port

  bit csr_busy = 1'b0;
  bit csr_hold_off = 1'b0;
  bit rx_config_writing = 1'b0;
  bit csr_abandon = 1'b0;
  bit csr_random_idle = 1'b0;
  int csr_accesses = 0;
  realtime csr_request_time;
  realtime csr_ack_time;

  // one process drives the port, so the handshake is compiled once
  csr_operation csr_queue [$];
  int csr_issued = 0;
  int csr_finished = 0;
  // Each call of a task is inlined by Verilator, and a wait on a local ticket gives every call its own
  // trigger, which it evaluates at every time step. The waits therefore sleep on one shared event
  event csr_finish;

  task automatic csr_request(input csr_mode_e mode, input bit write, input logic [15:0] address,
                             input logic [31:0] data, output csr_operation operation,
                             input string reason = "");
    int ticket;
    operation = new;
    operation.mode = mode;
    operation.reason = reason;
    operation.write = write;
    operation.address = address;
    operation.data = data;
    ticket = csr_issued;
    csr_issued++;
    csr_queue.push_back(operation);
    while (csr_finished <= ticket) @(csr_finish);
  endtask

  task automatic csr_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit err, output int cycles,
                            output bit done);
    csr_operation operation;
    csr_request(CSR_RAW, write, address, data, operation);
    rdata = operation.rdata;
    err = operation.err;
    cycles = operation.cycles;
    done = operation.done;
  endtask

  initial begin : csr_host
    csr_operation operation;
    forever begin
      wait (csr_issued > csr_finished && !csr_busy);
      csr_busy = 1'b1;
      operation = csr_queue.pop_front();
      operation.done = 1'b0;
      operation.err = 1'b0;
      operation.rdata = '0;
      operation.cycles = 0;
      serve(operation);
      judge(operation);
      csr_busy = 1'b0;
      csr_finished++;
      ->csr_finish;
    end
  end

  function automatic void judge(input csr_operation operation);
    logic [31:0] expected;
    if (!operation.done) return;
    case (operation.mode)
      CSR_WRITE:
        if (operation.err) fail($sformatf("write of 0x%08h to 0x%04h failed", operation.data, operation.address));
        else shadow_write(operation.address, operation.data);
      CSR_READ:
        if (operation.err) fail($sformatf("read of 0x%04h failed", operation.address));
      CSR_CHECK:
        if (!expected_read(operation.address, expected)) fail($sformatf("bench cannot predict 0x%04h", operation.address));
        else if (operation.err) fail($sformatf("read of 0x%04h failed", operation.address));
        else if (operation.rdata !== expected)
          fail($sformatf("read of 0x%04h gave 0x%08h, expected 0x%08h", operation.address, operation.rdata, expected));
      CSR_EXPECT_ERROR:
        if (!operation.err)
          fail($sformatf("%s of 0x%04h (%s) did not return csr_err", operation.write ? "write" : "read",
                         operation.address, operation.reason));
      default: ;
    endcase
  endfunction

  // A pulse-memory read is answered at most 515 tx_clk cycles after tx takes it (interface document,
  // Register port), and a pulse entry is served in the time of any other access to tx, about 240 ns. The 32
  // reg_clk cycles allowed for the crossing leave room for its phases. Both are judged where every clock ran
  // from a microsecond before the request to the acknowledge
  localparam real TX_CROSSING_NS = 32.0 * REG_PERIOD;
  localparam real READBACK_LIMIT_NS = 515.0 * TX_PERIOD + TX_CROSSING_NS;
  realtime longest_readback = 0.0;

  function automatic void tx_access_check(input csr_operation operation, input realtime request_time);
    bit readback;
    string what;
    real took;
    real limit;
    readback = !operation.write && operation.address >= ADDR_PULSE_MEMORY && address_mapped(operation.address);
    if (readback) what = "pulse-memory read";
    else if (operation.address >= ADDR_PULSE && operation.address < ADDR_PULSE + 2 * TONES && operation.write)
      what = "pulse-entry write";
    else if (operation.address >= ADDR_PULSE && operation.address < ADDR_PULSE + 2 * TONES) what = "pulse-entry read";
    else return;
    if (test_mode || chip_reset_time > request_time - PARTNER_SETTLE_NS) return;
    for (int clock = 0; clock < 3; clock++)
      if (!clock_ran(clock, request_time - PARTNER_SETTLE_NS, $realtime)) return;
    took = $realtime - request_time;
    limit = readback ? READBACK_LIMIT_NS : TX_CROSSING_NS;
    if (readback && took > longest_readback) longest_readback = took;
    if (operation.err)
      fail($sformatf("%s of 0x%04h ended with csr_err after %0.0f ns while every clock ran", what, operation.address,
                     took), "tx_access");
    else if (took > limit)
      fail($sformatf("%s of 0x%04h answered after %0.0f ns, limit %0.0f ns", what, operation.address, took, limit),
           "tx_access");
  endfunction

  task automatic serve(input csr_operation operation);
    int count;
    logic [31:0] held_rdata;
    logic held_err;
    realtime request_time;

    while (csr_hold_off || csr_abandon) @(posedge reg_clk or negedge csr_hold_off);
    @(posedge reg_clk);
    count = 0;
    while (csr_ack !== 1'b0 && !csr_abandon) begin
      @(posedge reg_clk);
      count++;
      if (count == 3000) fail($sformatf("csr_ack high for 3000 reg_clk cycles with csr_req low, before an access to 0x%04h",
                                        operation.address));
    end
    #1;
    csr_we = operation.write;
    csr_addr = operation.address;
    csr_wdata = operation.data;
    csr_req = 1'b1;
    request_time = $realtime;
    csr_request_time = request_time;
    if (csr_abandon) begin
      csr_req = 1'b0;
      return;
    end
    rx_config_writing = operation.write && (operation.address == ADDR_READOUT_LEN
                                            || (operation.address >= ADDR_FREQ && operation.address < ADDR_POINT));
    if (operation.write && operation.address >= ADDR_BOUNDARY && operation.address < ADDR_BOUNDARY + 16'h100
        && unrecorded.size() > 0)
      fail("bench: boundary written while a readout is open");

    @(posedge reg_clk or posedge csr_abandon);
    count = 0;
    while (!csr_abandon) begin
      @(posedge reg_clk or posedge csr_abandon);
      if (csr_abandon) break;
      count++;
      if (csr_ack === 1'b1) break;
      if (count > 3000) begin
        fail($sformatf("no csr_ack %0d reg_clk cycles after %s of 0x%04h", count, operation.write ? "write" : "read",
                       operation.address));
        break;
      end
    end

    rx_config_writing = 1'b0;
    if (csr_abandon || csr_ack !== 1'b1) begin
      csr_req = 1'b0;
      return;
    end

    // cycles from the edge that saw csr_req to the edge that raised csr_ack
    operation.cycles = count - 1;
    operation.rdata = csr_rdata;
    operation.err = csr_err;
    operation.done = 1'b1;
    csr_ack_time = $realtime;
    csr_accesses++;
    tx_access_check(operation, request_time);
    if ((operation.err === 1'b1 || operation.write) && operation.rdata !== '0)
      fail($sformatf("csr_rdata 0x%08h is not 0 after a %s of 0x%04h", operation.rdata,
                     operation.err ? "failed access" : "write", operation.address));
    if (operation.err !== 1'b0 && operation.err !== 1'b1)
      fail($sformatf("csr_err unknown on access to 0x%04h", operation.address));

    held_rdata = operation.rdata;
    held_err = operation.err;
    #1;
    csr_req = 1'b0;
    if (csr_random_idle) begin
      csr_we = random_word() % 2;
      csr_addr = random_word();
      csr_wdata = random_word();
    end
    count = 0;
    forever begin
      @(posedge reg_clk or posedge csr_abandon);
      if (csr_abandon) break;
      if (csr_ack !== 1'b1) break;
      if (csr_rdata !== held_rdata || csr_err !== held_err)
        fail($sformatf("csr_rdata or csr_err changed while csr_ack was high on 0x%04h", operation.address));
      count++;
      if (count > 3000) begin
        fail($sformatf("csr_ack stays high after csr_req fell on 0x%04h", operation.address));
        break;
      end
    end
  endtask

  task automatic csr_write(input logic [15:0] address, input logic [31:0] data);
    csr_operation operation;
    csr_request(CSR_WRITE, 1'b1, address, data, operation);
  endtask

  task automatic csr_read(input logic [15:0] address, output logic [31:0] data);
    csr_operation operation;
    csr_request(CSR_READ, 1'b0, address, '0, operation);
    data = operation.rdata;
  endtask

  task automatic csr_check(input logic [15:0] address);
    csr_operation operation;
    csr_request(CSR_CHECK, 1'b0, address, '0, operation);
  endtask

  task automatic csr_expect_error(input bit write, input logic [15:0] address, input logic [31:0] data,
                                  input string reason);
    csr_operation operation;
    csr_request(CSR_EXPECT_ERROR, write, address, data, operation, reason);
  endtask

  // clock stop bookkeeping

  longint rx_edge = 0;
  longint tx_edge = 0;
  longint reg_edge = 0;
  realtime rx_last_time = 0.0;
  realtime tx_last_time = 0.0;
  realtime reg_last_time = 0.0;
  realtime rx_edge_time [1024];
  realtime tx_down_until = 0.0;
  bit tx_stopped_on_request = 1'b0;
  // from STATUS showing the stop to the run request
  bit tx_stop_seen = 1'b0;
  // from the acknowledge of the stop write to the start of the run write. a request made this long after the
  // acknowledge reaches tx after the stop request
  localparam real STOP_REACH_NS = 40.0;
  realtime tx_stop_taken = 1.0e12;
  bit rx_stopped_on_request = 1'b0;
  longint rx_disturb_edge = -100000;
  longint rx_return_edge = -100000;
  longint rx_stop_edge = -100000;
  bit rx_reset_due = 1'b0;
  bit rx_reset_certain = 1'b0;
  // edges back that may still run before the rx domain reset asserts. A reset that is not in place at the
  // return can come after the third edge back, whose steps the reset clears from the outputs but not from
  // the kept registers (the result FIFO and the request to tx)
  int rx_reset_late = 0;
  longint rx_release_edge = -100000;
  longint tx_return_edge = -100000;
  realtime tx_cut_until = -1.0e9;
  longint reg_disturb_edge = -100000;
  realtime tx_gap_time = -1.0e9;
  // a pause of rx_clk stretches the feedback in time, which is bounded in cycles
  realtime rx_gap_time = -1.0e9;
  real longest_tx_gap = 0.0;
  realtime chip_reset_time = -1.0e9;

  // rst_n clears the outputs through the reset trees, so an edge less than a nanosecond after it falls is not
  // judged. The coverage build of the bench has been seen to clear drv_valid only at the tx_clk edge 0.2 ns later
  localparam real RESET_SPREAD_NS = 1.0;

  function automatic bit in_chip_reset();
    return !rst_n && $realtime - chip_reset_time >= RESET_SPREAD_NS;
  endfunction

  // stops of 100 ns or more and stops on request, 0 rx, 1 tx, 2 reg
  realtime stop_begin [3][$];
  realtime stop_end [3][$];
  realtime requested_since [2];

  // window after a stop in which the domain's outputs must hold their reset values
  bit reset_required [3];
  realtime reset_deadline [3];
  longint reset_check_last [3];
  real reset_gap [3];
  bit early_noted [3];
  int early_steps [3];
  int reset_windows [3];
  int kept_windows [3];

  // the port registers are kept, so their handshakes fall at the first edge after a report, or at the second
  // when it lands just before an edge, and their data is 0 one edge later. After a report during the stop they
  // fall at exactly the first edge back. Own-stop detection lowers the release condition before the third edge
  // back, so they fall there at the latest. These are the first edges whose samples must show them low
  longint handshake_low_from [3];
  longint data_low_from [3];
  // a report that lands just before an edge can leave each port flip-flop its old value there, so the
  // handshakes can fall one edge later and the data can hold one more word. Only the late-report bench
  // tears an edge, and it names the edge here
  longint torn_port_edge [3] = '{-100000, -100000, -100000};
  longint held_from [3];
  longint held_to [3];

  // the soak run reads a stop by the outcomes that the interface document states. A stop of 145 ns or
  // more resets its domain when a partner runs through it, and the reset is in place at the return when
  // rx or tx watched it for 165 ns or reg for 225 ns. Otherwise the first and second edges back can be
  // steps, seen at the samples of edges 2 and 3, and the outputs are at reset from the fourth, the port data
  // from the fifth
  bit soak_on = 1'b0;
  localparam real SOAK_CERTAIN_NS = 145.0;
  localparam real SOAK_OWN_STOP_RUN_NS = 165.0;
  localparam real SOAK_IN_PLACE_NS = 165.0;
  localparam real SOAK_IN_PLACE_REG_NS = 225.0;
  localparam real SOAK_DEADLINE_NS = 250.0;
  localparam int SOAK_STEP_SAMPLES = 3;
  bit strict_in_place [3];
  logic [TONES-1:0] strict_meas_named = '0;
  realtime pin_stop_begin [3][$];
  realtime pin_stop_end [3][$];
  bit strict_required [3];
  longint strict_last [3];
  bit strict_step_noted [3];
  bit strict_held_noted [3];
  real strict_gap [3];
  real last_gap [3];
  bit run_stopped [LINES];
  realtime run_start_time [LINES];
  bit rx_stop_seen = 1'b0;
  longint reg_return_edge = -100000;
  logic csr_req_sampled = 1'b0;
  logic csr_ack_sampled = 1'b0;

  function automatic void record_stop(input int clock, input realtime last_edge);
    stop_begin[clock].push_back(last_edge);
    stop_end[clock].push_back($realtime);
    if (stop_begin[clock].size() > 8) begin
      void'(stop_begin[clock].pop_front());
      void'(stop_end[clock].pop_front());
    end
  endfunction

  function automatic bit clock_held(input int clock);
    return clock == 0 ? rx_hold : clock == 1 ? tx_hold : reg_hold;
  endfunction

  function automatic realtime clock_last_edge(input int clock);
    return clock == 0 ? rx_last_time : clock == 1 ? tx_last_time : reg_last_time;
  endfunction

  function automatic bit clock_ran(input int clock, input realtime from, input realtime to);
    if (clock_held(clock) && clock_last_edge(clock) < to) return 1'b0;
    if (clock == 0 && rx_stopped_on_request && requested_since[0] < to) return 1'b0;
    if (clock == 1 && tx_stopped_on_request && requested_since[1] < to) return 1'b0;
    foreach (stop_begin[clock][index])
      if (stop_begin[clock][index] < to && stop_end[clock][index] > from) return 1'b0;
    return 1'b1;
  endfunction

  // a running partner resets a stopped domain, but one just back from its own stop may still be in reset
  function automatic bit reset_expected(input int clock, input realtime last_edge, input realtime up_to);
    // in test mode every asynchronous reset follows rst_n, so a stop resets nothing
    return !test_mode && partner_watched(clock, last_edge, up_to);
  endfunction

  function automatic bit partner_watched(input int clock, input realtime last_edge, input realtime up_to);
    if (chip_reset_time > last_edge - PARTNER_SETTLE_NS) return 1'b0;
    for (int partner = 0; partner < 3; partner++)
      if (partner != clock && clock_ran(partner, last_edge - PARTNER_SETTLE_NS, up_to)) return 1'b1;
    return 1'b0;
  endfunction

  // both partners were stopped when the domain stopped and still are, so nothing resets it
  function automatic bit partners_stopped(input int clock, input realtime last_edge);
    for (int partner = 0; partner < 3; partner++)
      if (partner != clock && !(clock_held(partner) && clock_last_edge(partner) <= last_edge + 50.0)) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void arm_port_check(input int clock, input bit in_stop, input longint return_edge);
    handshake_low_from[clock] = return_edge + (in_stop ? 1 : STEPS_BACK + 1);
    data_low_from[clock] = handshake_low_from[clock] + 1;
  endfunction

  // the values set at the torn edge are seen at the sample of the next one
  function automatic void tear_port_edge(input int clock, input longint edge_index);
    torn_port_edge[clock] = edge_index;
    if (handshake_low_from[clock] < edge_index + 2) handshake_low_from[clock] = edge_index + 2;
    if (data_low_from[clock] < edge_index + 3) data_low_from[clock] = edge_index + 3;
  endfunction

  function automatic void arm_reset_check(input int clock, input realtime last_edge, input real gap,
                                          input longint return_edge);
    reset_required[clock] = gap >= CERTAIN_STOP_NS
                            && reset_expected(clock, last_edge, last_edge + (gap < RESET_DEADLINE_NS ? gap : RESET_DEADLINE_NS));
    reset_deadline[clock] = last_edge + RESET_DEADLINE_NS;
    reset_check_last[clock] = return_edge + RESET_EDGES - 1;
    reset_gap[clock] = gap;
    early_noted[clock] = 1'b0;
    arm_port_check(clock, gap >= RESET_DEADLINE_NS, return_edge);
    if (reset_required[clock]) reset_windows[clock]++;
    held_from[clock] = return_edge + STEPS_BACK + 1;
    held_to[clock] = test_mode && gap >= CERTAIN_STOP_NS
                     && partner_watched(clock, last_edge, last_edge + (gap < RESET_DEADLINE_NS ? gap : RESET_DEADLINE_NS))
                     ? held_from[clock] + RELEASE_HOLD_EDGES - 1 : -1;
  endfunction

  // the ports of a domain, formatted only for a message
  function automatic string port_text(input int clock);
    if (clock == 0)
      return $sformatf("seq_trig_ready %b seq_meas_valid %b seq_meas_qubits 0x%02h", seq_trig_ready, seq_meas_valid,
                       seq_meas_qubits);
    if (clock == 1) return $sformatf("drv_valid 0x%h drv_data 0x%h", drv_valid, drv_data);
    return $sformatf("res_valid %b res_data 0x%08h csr_ack %b csr_rdata 0x%08h csr_err %b", res_valid, res_data, csr_ack,
                     csr_rdata, csr_err);
  endfunction

  // in test mode a stop resets nothing, but own-stop detection lowers released by the third edge back, and the
  // release conditions must then hold for 16 cycles before it rises. The handshakes of rx and reg are low with
  // it, so that no transfer is made there
  function automatic void held_outputs_check(input int clock, input longint edge_index, input bit handshakes_low);
    if (!test_mode || edge_index < held_from[clock] || edge_index > held_to[clock] || handshakes_low) return;
    fail($sformatf("%s handshake outputs high at edge %0d after a %0.1f ns %s_clk stop in test mode, while released is low: %s",
                   clock_name(clock), edge_index - held_from[clock] + STEPS_BACK + 2, reset_gap[clock],
                   clock_name(clock), port_text(clock)), "held_in_test_mode");
    held_to[clock] = -1;
  endfunction

  // to the 19th edge back, the strobes are at reset from the deadline or the third edge back, the handshakes
  // and data from the edges that arm_port_check gives, and a step before these is only noted
  function automatic void reset_outputs_check(input int clock, input longint edge_index, input bit strobes_low,
                                              input bit handshakes_low, input bit data_low,
                                              input bit accepted = 1'b0, input bit launched = 1'b0,
                                              input bit offered = 1'b0);
    string name;
    string what;
    longint back;
    if (soak_on) begin
      strict_outputs_check(clock, edge_index, strobes_low, handshakes_low, data_low, accepted, launched, offered);
      return;
    end
    if (!reset_required[clock] || edge_index > reset_check_last[clock] || !rst_n) return;
    name = clock_name(clock);
    back = edge_index - reset_check_last[clock] + RESET_EDGES;
    what = "";
    if (!strobes_low && ($realtime >= reset_deadline[clock] || back > STEPS_BACK + 1)) what = "outputs not at reset";
    else if (!handshakes_low && edge_index >= handshake_low_from[clock]) what = "handshake outputs still high";
    else if (!data_low && edge_index >= data_low_from[clock]) what = "data outputs not 0";
    if (what != "")
      fail($sformatf("%s %s %0.1f ns after the last edge of a %0.1f ns %s_clk stop, edge %0d back: %s", name, what,
                     $realtime - reset_deadline[clock] + RESET_DEADLINE_NS, reset_gap[clock], name, back,
                     port_text(clock)),
           "step_before_reset");
    else if (!(strobes_low && handshakes_low && data_low) && !early_noted[clock]) begin
      early_noted[clock] = 1'b1;
      early_steps[clock]++;
      note($sformatf("%s steps before its reset: edge %0d back from a %0.1f ns %s_clk stop, %s", name, back,
                     reset_gap[clock], name, port_text(clock)));
    end
  endfunction

  function automatic realtime rx_time_of(input longint target);
    if (target > rx_edge || rx_edge - target >= 1000 || target <= 0) return -1.0;
    return rx_edge_time[target % 1024];
  endfunction

  // sequencer model, with qubits that a stop left uncertain tracked loosely

  reset_sequencer_model seq = new(TONES);
  bit loose [TONES];
  bit allowance [TONES];
  // 1 pi, 2 the 1-2 and pi pair, 3 either
  int allowance_kind [TONES];
  bit loose_measuring [TONES];
  realtime blocked_time [TONES];
  int blocked_kind [TONES];
  int blocked_readout [TONES];
  // readouts whose labels gave the allowance, -1 where none can be named
  int allowance_sources [TONES][$];
  realtime answer_due [TONES];
  realtime cut_time [TONES];
  // tx answers a request cut off by its reset at most 290 ns after tx_clk's first edge back: reg sees tx's
  // count move within four reg_clk cycles, tx sees that within three of its own, the release follows 17 cycles
  // later and the answer one after it. rx then ends the request within five rx_clk cycles
  localparam real CUT_ANSWER_TX_NS = 4.0 * REG_PERIOD + (3.0 + 17.0 + 1.0) * TX_PERIOD;
  pulse_request qubit_request [TONES];
  pulse_request line_queue [LINES][$];
  int pulses_played [TONES];
  int meas_seen [TONES];

  function automatic void make_loose(input int q, input bit allow, input int kind = 3, input int source = -1);
    loose[q] = 1'b1;
    if (allow) allow_pulse(q, kind, source);
    loose_measuring[q] = 1'b0;
  endfunction

  function automatic void allow_pulse(input int q, input int kind, input int source);
    if (!allowance[q]) begin
      allowance_kind[q] = kind;
      allowance_sources[q].delete();
    end else if (allowance_kind[q] != kind) allowance_kind[q] = 3;
    allowance[q] = 1'b1;
    allowance_sources[q].push_back(source);
  endfunction

  function automatic void withdraw_allowance(input int q);
    allowance[q] = 1'b0;
    allowance_sources[q].delete();
  endfunction

  function automatic int kind_code(input pulse_kind_e kind);
    return kind == PULSE_LEAK ? 2 : 1;
  endfunction

  function automatic void make_exact_idle(input int q);
    loose[q] = 1'b0;
    withdraw_allowance(q);
    loose_measuring[q] = 1'b0;
    seq.state[q] = QUBIT_IDLE;
    seq.count[q] = 0;
    seq.in_flight[q] = 1'b0;
    seq.stale[q] = 1'b0;
  endfunction

  function automatic void drop_from_line(input pulse_request request);
    int l;
    l = request.qubit / 2;
    foreach (line_queue[l][index])
      if (line_queue[l][index] == request) begin
        line_queue[l].delete(index);
        return;
      end
  endfunction

  // readouts

  trigger_item trigger_queue [$];
  readout_entry integrating [$];
  readout_entry unrecorded [$];
  // last sample edge by trigger index
  longint readout_last_edges [int];
  // readouts past their last sample, and the last one that reached the holding registers
  readout_entry holding [$];
  readout_entry held_readout;
  bit points_known = 1'b1;
  int accepted_count = 0;
  int records_taken = 0;
  int results_taken = 0;
  int aborts_taken = 0;
  longint last_accept_edge = -100000;
  int last_accept_length = 0;
  bit valid_continuous = 1'b0;
  bit throughput_check = 1'b0;
  bit hold_triggers = 1'b0;
  bit keep_samples = 1'b0;
  int label_counts [4];
  int longest_spacing = 0;
  int spacing_count = 0;

  function automatic void kernel_write(input int tone, input int word, input logic [31:0] data);
    kernel_change change;
    kernel_shadow[tone][word] = data;
    foreach (integrating[index]) begin
      change = new;
      change.tone = tone;
      change.word = word;
      change.value = data;
      integrating[index].changes.push_back(change);
    end
  endfunction

  function automatic readout_outcome outcome_of(input readout_integrator integrator, input logic [1:0] set);
    readout_outcome outcome;
    outcome = new;
    outcome.label_bits = label_field(integrator.labels(boundary_shadow, set), TONES);
    for (int t = 0; t < TONES; t++) begin
      outcome.sum_i[t] = integrator.sum_i(t);
      outcome.sum_q[t] = integrator.sum_q(t);
    end
    return outcome;
  endfunction

  // a kernel word written during the readout may be read old or new, so every mix of them is allowed
  function automatic void add_alternatives(input readout_entry r);
    int count;
    kernel_set_t kernels;
    readout_integrator integrator;
    bit done;
    count = r.changes.size() > 6 ? 6 : r.changes.size();
    for (int combination = 1; combination < (1 << count); combination++) begin
      kernels = r.kernels;
      for (int index = 0; index < count; index++)
        if (combination[index])
          kernels[r.changes[index].tone][r.changes[index].word] = r.changes[index].value;
      integrator = new(TONES, r.freq, kernels, r.length);
      foreach (r.samples[n])
        done = integrator.push(r.samples[n].i, r.samples[n].q);
      r.outcomes.push_back(outcome_of(integrator, r.set));
    end
  endfunction

  function automatic void add_request(input int q, input pulse_kind_e kind, input readout_entry r);
    pulse_request request;
    note($sformatf("trigger %0d asks a %s pulse for qubit %0d", r.index, kind == PULSE_LEAK ? "1-2 and pi" : "pi", q));
    request = new;
    request.qubit = q;
    request.kind = kind;
    request.readout_index = r.index;
    request.hold_edge = r.last_edge + HOLD_EDGES;
    request.made_time = $realtime;
    request.droppable = $realtime < tx_down_until || tx_stopped_on_request || tx_hold;
    request.held_by_stop = tx_stop_seen;
    request.waits_for_run = $realtime >= tx_stop_taken + STOP_REACH_NS;
    qubit_request[q] = request;
    line_queue[q / 2].push_back(request);
  endfunction

  function automatic void decide(input readout_entry r);
    request_queue_t requests;
    logic [MAX_TONES-1:0] marks;
    logic [MAX_TONES-1:0] failed_before;
    bit requested [TONES];
    pulse_kind_e kinds [TONES];

    foreach (requested[q])
      requested[q] = 1'b0;
    r.failed_set = '0;
    if (r.seq_id < 0) begin
      for (int q = 0; q < TONES; q++)
        if (r.labels[q] != 2'd0) make_loose(q, 1'b1, int'(r.labels[q]), r.index);
      return;
    end

    marks = seq.mark(r.seq_id);
    failed_before = seq.failed;
    requests = seq.decide(r.seq_id, r.labels, MAX_TONES'(reset_enable), retry_limit_field);
    r.failed_set = seq.failed & ~failed_before;
    foreach (requests[index]) begin
      requested[requests[index].qubit] = 1'b1;
      kinds[requests[index].qubit] = requests[index].kind;
    end

    for (int q = 0; q < TONES; q++) begin
      if (loose[q]) begin
        if (loose_measuring[q] && marks[q] && r.labels[q] == 2'd0) make_exact_idle(q);
        else if (r.labels[q] != 2'd0) begin
          loose_measuring[q] = 1'b0;
          allow_pulse(q, int'(r.labels[q]), r.index);
        end
        seq.in_flight[q] = 1'b0;
      end else if (requested[q] && $realtime < answer_due[q]) begin
        // rx may not yet have seen tx's answer to a cut request, and then the label is not acted on
        note($sformatf("trigger %0d may ask a pulse for qubit %0d before rx sees the answer to its cut request",
                       r.index, q));
        seq.in_flight[q] = 1'b0;
        make_loose(q, 1'b1, kind_code(kinds[q]), r.index);
      end else if (requested[q]) begin
        add_request(q, kinds[q], r);
      end else if (seq.stale[q] && r.reset_flag && reset_enable[q] && r.labels[q] != 2'd0) begin
        blocked_time[q] = $realtime;
        blocked_kind[q] = int'(r.labels[q]);
        blocked_readout[q] = r.index;
      end
    end
  endfunction

  function automatic void finish_readout(input readout_entry r);
    readout_outcome outcome;
    r.complete = 1'b1;
    r.labels = r.integrator.labels(boundary_shadow, r.set);
    outcome = outcome_of(r.integrator, r.set);
    r.outcomes.push_back(outcome);
    if (r.has_intended && !r.abort_allowed && outcome.label_bits !== r.intended)
      fail($sformatf("bench: trigger %0d labels 0x%05h differ from the pattern 0x%05h that the test drove", r.index,
                     outcome.label_bits, r.intended));
    if (r.changes.size() > 0) add_alternatives(r);
    for (int q = 0; q < TONES; q++)
      label_counts[r.labels[q]]++;
    holding.push_back(r);
    decide(r);
  endfunction

  readout_entry last_taken_in_reset;

  function automatic void accept_trigger();
    readout_entry r;
    bit taken_in_reset;
    r = new;
    r.index = accepted_count;
    r.accept_edge = rx_edge;
    r.accept_time = $realtime;
    r.tag = seq_trig_tag;
    r.set = seq_trig_set;
    r.reset_flag = seq_trig_reset;
    r.length = readout_len;
    r.last_edge = rx_edge + readout_len - 1;
    readout_last_edges[r.index] = r.last_edge;
    r.freq = freq_shadow;
    r.kernels = kernel_shadow;
    r.integrator = new(TONES, r.freq, r.kernels, r.length);

    // the trigger port is kept, so a trigger can be taken at an edge of the domain reset before ready falls.
    // It is queued and gets exactly one abort record, and the sequencer never sees it
    taken_in_reset = !rx_reset_due && reset_required[0] && rx_edge <= reset_check_last[0]
                     && $realtime >= reset_deadline[0];
    if (taken_in_reset) begin
      r.seq_id = -1;
      r.abort_allowed = 1'b1;
      r.result_forbidden = 1'b1;
      last_taken_in_reset = r;
      note($sformatf("trigger %0d taken at edge %0d back, inside the rx domain reset", r.index,
                     rx_edge - rx_return_edge + 1));
    end else r.seq_id = seq.accept(r.tag, r.set, r.reset_flag);
    if ((adc_mode == 1 || adc_mode == 3) && adc_pattern_edge == rx_edge) begin
      r.has_intended = 1'b1;
      r.intended = '1;
      for (int q = 0; q < TONES; q++) r.intended[2*q +: 2] = 2'(adc_pattern[q]);
    end
    accepted_count++;

    if (rx_config_writing) fail($sformatf("bench: trigger %0d accepted while a configuration write is in flight", r.index));
    if (accepted_count - records_taken > 16)
      fail($sformatf("trigger %0d accepted with %0d records not yet taken, the result FIFO holds 16",
                     r.index, accepted_count - 1 - records_taken));
    if (rx_reset_due) r.abort_allowed = 1'b1;
    else if (taken_in_reset && rx_edge >= handshake_low_from[0])
      fail($sformatf("trigger accepted %0d rx_clk cycles after rx_clk returned, after seq_trig_ready must have fallen",
                     rx_edge - rx_return_edge), "step_before_reset");
    if (!test_mode && rx_edge - rx_release_edge < CHIP_RESET_EDGES)
      fail($sformatf("trigger accepted %0d rx_clk cycles after rst_n rose", rx_edge - rx_release_edge));
    if (rx_edge - last_accept_edge > 0 && rx_edge - last_accept_edge < last_accept_length)
      fail($sformatf("trigger accepted %0d cycles after the previous one of %0d samples",
                     rx_edge - last_accept_edge, last_accept_length));
    if (valid_continuous && rx_edge - rx_disturb_edge > 400) begin
      spacing_count++;
      if (rx_edge - last_accept_edge > longest_spacing) longest_spacing = int'(rx_edge - last_accept_edge);
    end

    if (trigger_queue.size() > 0) void'(trigger_queue.pop_front());
    last_accept_edge = rx_edge;
    last_accept_length = r.abort_allowed ? 0 : r.length;
    valid_continuous = 1'b1;
    if (!taken_in_reset) integrating.push_back(r);
    unrecorded.push_back(r);
  endfunction

  function automatic void handle_meas(input logic [TONES-1:0] qubits);
    pulse_request request;
    logic [MAX_TONES-1:0] named;
    note($sformatf("seq_meas_qubits 0x%02h", qubits));
    for (int q = 0; q < TONES; q++) begin
      if (!qubits[q]) continue;
      meas_seen[q]++;
      if (loose[q]) begin
        withdraw_allowance(q);
        loose_measuring[q] = 1'b1;
        seq.state[q] = QUBIT_MEASURING;
        seq.in_flight[q] = 1'b0;
        seq.stale[q] = 1'b0;
        if (qubit_request[q] != null) begin
          drop_from_line(qubit_request[q]);
          qubit_request[q] = null;
        end
        continue;
      end
      request = qubit_request[q];
      if (request == null || !seq.in_flight[q]) begin
        fail($sformatf("seq_meas_qubits names qubit %0d, which has no pulse in flight", q));
        continue;
      end
      if (request.stale) begin
        fail($sformatf("seq_meas_qubits names qubit %0d, whose pulse was requested before an rx reset", q));
        continue;
      end
      if ((request.held_by_stop && tx_stop_seen) || (request.waits_for_run && $realtime >= tx_stop_taken && !tx_hold))
        fail($sformatf("qubit %0d named for re-measurement while tx is stopped on request, its request must wait", q));
      if (!request.played && !request.cut && !request.droppable && !tx_hold)
        fail($sformatf("qubit %0d named for re-measurement before its pulse was played", q));
      if (!request.started) drop_from_line(request);
      named = seq.pulse_done(q, !request.played);
      qubit_request[q] = null;
    end
  endfunction

  // reference is the last edge before the stop, and the reset asserts before edge reference + late + 1. With
  // late below 0 the edge is not known, and the model allows what DECISION_EDGES spans
  function automatic void rx_reset_model(input bit certain, input bit aborts, input longint reference,
                                         input int late = -1);
    id_queue_t removed;
    pulse_request request;
    readout_entry r;
    bit exact;
    longint decision;
    exact = certain && late >= 0;
    // the rx domain reset clears the holding registers, so the points read 0 until the next readout's sums
    // are taken. A reset that may not have come leaves them unknown
    for (int index = holding.size() - 1; index >= 0; index--)
      if (holding[index].last_edge + HOLD_EDGES > reference) holding.delete(index);
    held_readout = null;
    points_known = certain;
    // a reset before the edge at which rec_valid rises gives the readout an abort record, and one after it
    // leaves the result record to enter the FIFO
    foreach (unrecorded[index]) begin
      r = unrecorded[index];
      decision = r.last_edge + HOLD_EDGES + RECORD_EDGES;
      if (!r.complete || (exact && reference + late + 1 <= decision)) begin
        if (aborts) r.abort_allowed = 1'b1;
        if (certain) r.result_forbidden = 1'b1;
      end else if (exact ? reference < decision : r.last_edge + DECISION_EDGES >= reference) begin
        if (aborts) r.abort_allowed = 1'b1;
      end
    end
    if (certain)
      for (int index = integrating.size() - 1; index >= 0; index--)
        if (integrating[index].result_forbidden) integrating.delete(index);
    last_accept_edge = -100000;
    last_accept_length = 0;
    valid_continuous = 1'b0;

    removed = seq.rx_reset();
    foreach (unrecorded[index])
      foreach (removed[k])
        if (unrecorded[index].seq_id == removed[k]) unrecorded[index].seq_id = -1;

    for (int q = 0; q < TONES; q++) begin
      request = qubit_request[q];
      if (!certain) begin
        make_loose(q, seq.in_flight[q] && request != null && !request.played && !request.cut,
                   request != null ? kind_code(request.kind) : 3, request != null ? request.readout_index : -1);
        if (request != null && !request.started) drop_from_line(request);
        qubit_request[q] = null;
        seq.in_flight[q] = 1'b0;
        seq.stale[q] = 1'b0;
        continue;
      end
      if (loose[q]) begin
        if (exact && allowance[q] && requests_dropped(allowance_sources[q], reference + late)) withdraw_allowance(q);
        if (!allowance[q] && !answer_open(q)) make_exact_idle(q);
        else loose_measuring[q] = 1'b0;
        continue;
      end
      if (!seq.in_flight[q]) continue;
      if (request == null) begin
        make_exact_idle(q);
      end else if (request.played || request.cut) begin
        // a cut request stays open in rx until tx answers it, so a label before the answer may or may not act
        void'(seq.pulse_done(q, request.cut));
        qubit_request[q] = null;
        if (request.cut && answer_open(q)) make_loose(q, 1'b0);
      end else if (!request.started && exact && reference + late + 1 <= request.hold_edge + REQUEST_EDGES) begin
        // the reset asserts before the request is raised to the channel, so it is dropped and no pulse plays
        drop_from_line(request);
        qubit_request[q] = null;
        make_exact_idle(q);
      end else if (!request.started
                   && (request.droppable || (exact ? reference < request.hold_edge + REQUEST_EDGES
                                                   : reference - (request.hold_edge - HOLD_EDGES) <= DECISION_EDGES))) begin
        drop_from_line(request);
        qubit_request[q] = null;
        make_exact_idle(q);
        make_loose(q, 1'b1, kind_code(request.kind), request.readout_index);
      end else begin
        request.stale = 1'b1;
        blocked_time[q] = -1.0e9;
      end
    end
  endfunction

  // gap is the time without an edge, and the rx model takes the reset at the first edge past the deadline
  function automatic void rx_gap(input real gap);
    rx_gap_time = $realtime;
    if (gap < CARRY_ON_NS) begin
      if (gap >= PAUSE_SEEN_NS) record_stop(0, rx_last_time);
      return;
    end
    note($sformatf("rx_clk back after %0.1f ns without an edge", gap));
    rx_stops++;
    record_stop(0, rx_last_time);
    arm_reset_check(0, rx_last_time, gap, rx_edge + 1);
    strict_arm(0, rx_last_time, gap, rx_edge + 1);
    rx_disturb_edge = rx_edge;
    rx_stop_edge = rx_edge;
    rx_return_edge = rx_edge + 1;
    rx_reset_due = chip_reset_time < rx_last_time;
    rx_reset_certain = reset_required[0];
    rx_reset_late = reset_deadline[0] > $realtime ? STEPS_BACK + 1 : 0;
  endfunction

  function automatic void tx_gap(input real gap);
    if (gap < CARRY_ON_NS) begin
      if (gap >= PAUSE_SEEN_NS) record_stop(1, tx_last_time);
      return;
    end
    note($sformatf("tx_clk back after %0.1f ns without an edge", gap));
    tx_stops++;
    record_stop(1, tx_last_time);
    arm_reset_check(1, tx_last_time, gap, tx_edge + 1);
    strict_arm(1, tx_last_time, gap, tx_edge + 1);
    tx_gap_time = $realtime;
    tx_return_edge = tx_edge + 1;
    tx_cut_until = (gap < RESET_DEADLINE_NS && tx_last_time + RESET_DEADLINE_NS < $realtime + STEPS_BACK * TX_PERIOD
                    ? tx_last_time + RESET_DEADLINE_NS : $realtime + STEPS_BACK * TX_PERIOD) + TX_PERIOD + 0.5;
    tx_down_until = $realtime + 1000.0;
    mark_droppable();
  endfunction

  function automatic void reg_gap(input real gap);
    if (gap < CARRY_ON_NS) begin
      if (gap >= PAUSE_SEEN_NS) record_stop(2, reg_last_time);
      return;
    end
    note($sformatf("reg_clk back after %0.1f ns without an edge", gap));
    reg_stops++;
    record_stop(2, reg_last_time);
    arm_reset_check(2, reg_last_time, gap, reg_edge + 1);
    strict_arm(2, reg_last_time, gap, reg_edge + 1);
    reg_disturb_edge = reg_edge;
  endfunction

  // drive lines

  bit run_active [LINES];
  bit run_failed [LINES];
  bit run_cut_allowed [LINES];
  int run_position [LINES];
  pair_queue_t run_pairs [LINES];
  pair_queue_t run_masks [LINES];
  pulse_request run_request [LINES];
  int run_qubit [LINES];
  realtime line_idle_since [LINES];
  longint line_idle_edge [LINES];
  int line_gap [LINES];
  real longest_feedback = 0.0;
  int feedback_count = 0;
  bit feedback_figure_window = 1'b0;
  real feedback_limit;

  // a stale request that tx drops never completes a pulse, so its qubit is followed loosely from here
  function automatic void mark_droppable();
    for (int l = 0; l < LINES; l++) begin
      for (int index = line_queue[l].size() - 1; index >= 0; index--) begin
        line_queue[l][index].droppable = 1'b1;
        if (line_queue[l][index].stale) begin
          qubit_request[line_queue[l][index].qubit] = null;
          seq.in_flight[line_queue[l][index].qubit] = 1'b0;
          make_loose(line_queue[l][index].qubit, 1'b1, kind_code(line_queue[l][index].kind),
                     line_queue[l][index].readout_index);
          line_queue[l].delete(index);
        end
      end
    end
  endfunction

  // words that no write has set are not compared
  function automatic pair_queue_t request_masks(input int l, input pulse_kind_e kind, input int q);
    pair_queue_t masks;
    int pair;
    if (kind == PULSE_LEAK)
      for (int j = 0; j <= int'(ef_entry[q][15:8]); j++) begin
        pair = (int'(ef_entry[q][7:0]) + j) % 256;
        masks.push_back({{32{pulse_known[l][2*pair+1]}}, {32{pulse_known[l][2*pair]}}});
      end
    for (int j = 0; j <= int'(pi_entry[q][15:8]); j++) begin
      pair = (int'(pi_entry[q][7:0]) + j) % 256;
      masks.push_back({{32{pulse_known[l][2*pair+1]}}, {32{pulse_known[l][2*pair]}}});
    end
    return masks;
  endfunction

  function automatic bit same_pair(input logic [63:0] pair, input logic [63:0] expected, input logic [63:0] mask);
    return ((pair ^ expected) & mask) == '0 && mask != '0;
  endfunction

  function automatic string pulse_identity(input int l, input logic [63:0] first);
    string text;
    pair_queue_t pairs;
    text = "";
    for (int side = 0; side < 2; side++) begin
      pairs = request_pairs(PULSE_PI, 32'(pi_entry[2*l+side]), 32'(ef_entry[2*l+side]), pulse_shadow[l]);
      if (pairs[0] == first) text = {text, $sformatf("the pi pulse of qubit %0d ", 2*l+side)};
      pairs = request_pairs(PULSE_LEAK, 32'(pi_entry[2*l+side]), 32'(ef_entry[2*l+side]), pulse_shadow[l]);
      if (pairs[0] == first) text = {text, $sformatf("the 1-2 pulse of qubit %0d ", 2*l+side)};
    end
    foreach (line_queue[l][index])
      text = {text, $sformatf("; waiting: qubit %0d from trigger %0d", line_queue[l][index].qubit,
                              line_queue[l][index].readout_index)};
    for (int side = 0; side < 2; side++)
      if (loose[2*l+side])
        text = {text, $sformatf("; qubit %0d loose, allowance %0d of kind %0d", 2*l+side, allowance[2*l+side],
                                allowance_kind[2*l+side])};
    return text;
  endfunction

  function automatic void start_run(input int l, input logic [63:0] first, input realtime launch);
    pair_queue_t pairs;
    pair_queue_t masks;
    pulse_request request;
    int found;
    realtime hold_time;
    real latency;
    int q;
    int sources [$];

    line_gap[l] = int'(tx_edge - line_idle_edge[l]);
    note($sformatf("line %0d starts a pulse after %0d idle cycles", l, line_gap[l]));
    run_active[l] = 1'b1;
    run_failed[l] = 1'b0;
    run_cut_allowed[l] = 1'b0;
    run_position[l] = 0;
    run_request[l] = null;
    run_qubit[l] = -1;
    run_start_time[l] = launch;
    // a line drives the first pair at the third edge after it takes the request, so a first pair seen at
    // the samples of edges 1 to 4 back belongs to a pulse taken before the stop
    run_stopped[l] = tx_edge == tx_return_edge
                     || (soak_on && tx_edge >= tx_return_edge && tx_edge - tx_return_edge <= SOAK_STEP_SAMPLES);

    found = -1;
    foreach (line_queue[l][index]) begin
      q = line_queue[l][index].qubit;
      pairs = request_pairs(line_queue[l][index].kind, 32'(pi_entry[q]), 32'(ef_entry[q]), pulse_shadow[l]);
      masks = request_masks(l, line_queue[l][index].kind, q);
      if (same_pair(first, pairs[0], masks[0])) begin
        found = index;
        break;
      end
    end

    if (found >= 0) begin
      request = line_queue[l][found];
      for (int index = 0; index < found; index++)
        if (!line_queue[l][index].droppable && line_queue[l][index].readout_index != request.readout_index)
          fail($sformatf("line %0d plays qubit %0d ahead of the earlier request of qubit %0d",
                         l, request.qubit, line_queue[l][index].qubit));
      if (request.waits_for_run && $realtime >= tx_stop_taken)
        fail($sformatf("line %0d plays qubit %0d's pulse, asked while a tx stop is requested, before the run request",
                       l, request.qubit));
      line_queue[l].delete(found);
      if (soak_on) note($sformatf("line %0d plays qubit %0d from trigger %0d", l, request.qubit, request.readout_index));
      sources.push_back(request.readout_index);
      owe_pulse(request.qubit, l, sources, launch);
      request.started = 1'b1;
      run_request[l] = request;
      run_qubit[l] = request.qubit;
      run_pairs[l] = pairs;
      run_masks[l] = masks;

      hold_time = rx_time_of(request.hold_edge);
      if (found == 0 && !request.droppable && hold_time > 0.0 && line_idle_since[l] <= hold_time
          && tx_gap_time < hold_time && rx_gap_time < hold_time && request.readout_index >= 0
          && (!soak_on || pin_run(0, hold_time, launch) > launch - hold_time - 0.01)) begin
        latency = launch - hold_time;
        if (latency > feedback_limit + 0.01)
          fail($sformatf("first sample of qubit %0d's pulse %0.1f ns after the holding edge, limit %0.1f ns",
                         request.qubit, latency, feedback_limit));
        if (feedback_figure_window) begin
          feedback_count++;
          if (latency > longest_feedback) longest_feedback = latency;
        end
      end
      return;
    end

    for (int side = 0; side < 2; side++) begin
      q = 2 * l + side;
      if (!loose[q] || !allowance[q]) continue;
      pairs = request_pairs(PULSE_PI, 32'(pi_entry[q]), 32'(ef_entry[q]), pulse_shadow[l]);
      masks = request_masks(l, PULSE_PI, q);
      if (!same_pair(first, pairs[0], masks[0]) || allowance_kind[q] == 2) begin
        pairs = request_pairs(PULSE_LEAK, 32'(pi_entry[q]), 32'(ef_entry[q]), pulse_shadow[l]);
        masks = request_masks(l, PULSE_LEAK, q);
      end
      if (same_pair(first, pairs[0], masks[0]) && (allowance_kind[q] == 3 || pairs.size() ==
          int'(pi_entry[q][15:8]) + 1 + (allowance_kind[q] == 2 ? int'(ef_entry[q][15:8]) + 1 : 0))) begin
        owe_pulse(q, l, allowance_sources[q], launch);
        withdraw_allowance(q);
        run_qubit[l] = q;
        run_pairs[l] = pairs;
        run_masks[l] = masks;
        return;
      end
    end

    fail($sformatf("pulse on line %0d (first pair 0x%016h, %s) matches no request in flight", l, first,
                   pulse_identity(l, first)), "pulse_unrequested");
    run_failed[l] = 1'b1;
  endfunction

  // a request is open until rx sees tx's answer, while its pulse plays and after a tx reset cut it off
  // (interface document, Active reset). The line goes idle at tx_clk's first edge back at the earliest, so the
  // bound on the answer to a cut request is counted from there
  function automatic real cut_answer_ns();
    return CUT_ANSWER_TX_NS + 5.0 * rx_period;
  endfunction

  function automatic bit answer_open(input int q);
    return (run_active[q / 2] && run_qubit[q / 2] == q) || $realtime < cut_time[q] + cut_answer_ns();
  endfunction

  // returns whether a reset cut the pulse off
  function automatic bit end_run(input int l);
    pulse_request request;
    int q;
    bit cut;
    request = run_request[l];
    q = run_qubit[l];
    cut = 1'b0;
    if (!run_failed[l] && run_position[l] < run_pairs[l].size()) begin
      if (run_cut_allowed[l] || !rst_n || (soak_on ? run_stopped[l] : $realtime <= tx_cut_until)) begin
        cut = 1'b1;
        if (request != null) request.cut = 1'b1;
        if (q >= 0) cut_time[q] = $realtime;
      end else
        fail($sformatf("pulse of qubit %0d on line %0d cut after %0d of %0d pairs while tx_clk ran, started %0.1f ns after tx_clk returned from a %0.1f ns stop",
                       q, l, run_position[l], run_pairs[l].size(), run_start_time[l] - tx_gap_time, last_gap[1]),
             "pulse_cut");
    end
    if (q >= 0 && !run_failed[l]) pulses_played[q]++;
    if (request != null && request.stale && qubit_request[q] == request) begin
      if (seq.in_flight[q]) void'(seq.pulse_done(q, request.cut));
      qubit_request[q] = null;
      if ($realtime - blocked_time[q] < 600.0) make_loose(q, 1'b1, blocked_kind[q], blocked_readout[q]);
      if (request.cut) answer_due[q] = $realtime + cut_answer_ns();
    end
    line_idle_since[l] = $realtime;
    line_idle_edge[l] = tx_edge;
    run_active[l] = 1'b0;
    run_request[l] = null;
    return cut;
  endfunction

  // records

  bit res_ready_random = 1'b0;
  bit res_ready_low = 1'b0;
  bit held_valid = 1'b0;
  logic [31:0] held_data;

  logic [31:0] last_record;
  int record_takes [logic [31:0]];

  // A readout's labels act only with its result record (interface document, Active reset), so every pulse is
  // owed to a readout that gets one. A pulse is checked once the records of the readouts that may have asked
  // for it are taken
  owed_pulse owed_pulses [$];
  // 0 result, 1 abort, by trigger index
  int record_kinds [int];

  // every source's requests are raised after edge last, so a reset that asserts before the next edge drops them
  function automatic bit requests_dropped(input int sources [$], input longint last);
    if (sources.size() == 0) return 1'b0;
    foreach (sources[index])
      if (sources[index] < 0 || !readout_last_edges.exists(sources[index])
          || readout_last_edges[sources[index]] + HOLD_EDGES + REQUEST_EDGES <= last) return 1'b0;
    return 1'b1;
  endfunction

  function automatic string trigger_names(input int sources [$]);
    string text;
    text = "";
    foreach (sources[index]) text = index == 0 ? $sformatf("%0d", sources[index])
                                               : $sformatf("%s or %0d", text, sources[index]);
    return text;
  endfunction

  function automatic bit sources_aborted(input int sources [$]);
    if (sources.size() == 0) return 1'b0;
    foreach (sources[index])
      if (sources[index] < 0 || !record_kinds.exists(sources[index]) || record_kinds[sources[index]] != 1) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit has_source(input int sources [$], input int index);
    foreach (sources[k])
      if (sources[k] == index) return 1'b1;
    return 1'b0;
  endfunction

  // returns 1 once a source has a result record or every source has an abort record
  function automatic bit owed_settled(input owed_pulse entry);
    foreach (entry.sources[index])
      if (record_kinds.exists(entry.sources[index]) && record_kinds[entry.sources[index]] == 0) return 1'b1;
    if (!sources_aborted(entry.sources)) return 1'b0;
    fail($sformatf("pulse of qubit %0d on line %0d, first pair at %t, owed to trigger %s, whose record is an abort record",
                   entry.qubit, entry.line, entry.start_time, trigger_names(entry.sources)), "pulse_for_abort");
    return 1'b1;
  endfunction

  // pulses whose readout no trigger index names are not followed
  function automatic void owe_pulse(input int q, input int l, input int sources [$], input realtime launch);
    owed_pulse entry;
    if (sources.size() == 0 || !rst_n) return;
    foreach (sources[index])
      if (sources[index] < 0) return;
    entry = new;
    entry.qubit = q;
    entry.line = l;
    entry.start_time = launch;
    entry.sources = sources;
    if (!owed_settled(entry)) owed_pulses.push_back(entry);
  endfunction

  // an abort record takes back what its readout's labels did in the model: the failed bits that they set, and
  // the pulses that the loose qubits were allowed for them alone
  function automatic void settle_record(input readout_entry r, input logic [1:0] kind);
    if (kind > 2'd1) return;
    r.record_kind = int'(kind);
    record_kinds[r.index] = int'(kind);
    for (int index = owed_pulses.size() - 1; index >= 0; index--)
      if (has_source(owed_pulses[index].sources, r.index) && owed_settled(owed_pulses[index])) owed_pulses.delete(index);
    if (kind != 2'd1) return;
    if (r.failed_set != '0) begin
      note($sformatf("trigger %0d ends in an abort record, so its labels set no failed bit (0x%03h)", r.index,
                     r.failed_set));
      seq.failed &= ~r.failed_set;
    end
    for (int q = 0; q < TONES; q++) begin
      if (!loose[q] || !allowance[q] || !sources_aborted(allowance_sources[q])) continue;
      withdraw_allowance(q);
      if (qubit_request[q] == null && !loose_measuring[q] && !answer_open(q)) make_exact_idle(q);
    end
  endfunction

  function automatic void take_record(input logic [31:0] word);
    readout_entry r;
    bit matched;
    if (unrecorded.size() == 0) begin
      fail($sformatf("record 0x%08h with no trigger waiting for one", word), "record");
      return;
    end
    r = unrecorded.pop_front();
    records_taken++;
    settle_record(r, word[31:30]);
    last_record = word;
    if (record_takes.exists(word)) record_takes[word]++;
    else record_takes[word] = 1;
    if (soak_on) note($sformatf("record 0x%08h for trigger %0d", word, r.index));
    if (word[29:28] !== r.set || word[27:20] !== r.tag)
      fail($sformatf("record 0x%08h for trigger %0d has set %0d tag 0x%02h, expected set %0d tag 0x%02h",
                     word, r.index, word[29:28], word[27:20], r.set, r.tag), "record");
    if (word[31:30] == 2'd1) begin
      aborts_taken++;
      if (word[19:0] !== 20'hfffff) fail($sformatf("abort record 0x%08h has labels other than 3", word));
      if (!r.abort_allowed) begin
        fail($sformatf("abort record 0x%08h for trigger %0d, which no rx reset cut off", word, r.index), "record");
        for (int q = 0; q < TONES; q++)
          if (qubit_request[q] != null && qubit_request[q].readout_index == r.index && !qubit_request[q].started) begin
            drop_from_line(qubit_request[q]);
            qubit_request[q] = null;
            make_loose(q, 1'b0);
          end
      end
    end else if (word[31:30] == 2'd0) begin
      results_taken++;
      if (r.result_forbidden)
        fail($sformatf("result record 0x%08h for trigger %0d, which an rx stop cut off", word, r.index), "record");
      else if (!r.complete)
        fail($sformatf("result record 0x%08h for trigger %0d before its last sample", word, r.index));
      else begin
        matched = 1'b0;
        foreach (r.outcomes[index])
          if (word[19:0] === r.outcomes[index].label_bits) matched = 1'b1;
        if (!matched)
          fail($sformatf("record 0x%08h for trigger %0d has labels 0x%05h, expected 0x%05h",
                         word, r.index, word[19:0], r.outcomes[0].label_bits));
      end
    end else
      fail($sformatf("record 0x%08h has kind %0d", word, word[31:30]));
  endfunction

  // csr_req at the last two reg_clk edges, and csr_ack at the last one
  bit [1:0] csr_req_before = '0;
  bit csr_ack_before = 1'b0;
  bit res_valid_before = 1'b0;
  bit res_data_clear_before = 1'b1;

  always @(posedge reg_clk) begin : reg_side
    realtime now;
    now = $realtime;
    if (reg_edge > 0 && now - reg_last_time > 1.5 * REG_PERIOD) begin
      reg_gap(now - reg_last_time);
      held_valid = 1'b0;
    end
    reg_edge++;
    reg_last_time = now;
    reset_outputs_check(2, reg_edge, 1'b1, res_valid === 1'b0 && csr_ack === 1'b0,
                        res_data === '0 && csr_rdata === '0 && csr_err === 1'b0,
                        res_valid === 1'b1 && res_ready === 1'b1, csr_ack === 1'b1 && csr_ack_sampled === 1'b0,
                        res_valid === 1'b1 || csr_ack === 1'b1);
    held_outputs_check(2, reg_edge, res_valid === 1'b0 && csr_ack === 1'b0);
    if (soak_on) dropped_ack_check();

    if (!rst_n) begin
      if (res_valid === 1'b1 && in_chip_reset()) fail("res_valid high in chip reset");
      if (csr_ack === 1'b1 && in_chip_reset()) fail("csr_ack high in chip reset");
      held_valid = 1'b0;
    end else begin
      if (held_valid && reg_edge - reg_disturb_edge > 64) begin
        if (res_valid !== 1'b1) fail($sformatf("res_valid fell without a transfer, record 0x%08h", held_data), "record");
        else if (res_data !== held_data)
          fail($sformatf("res_data changed from 0x%08h to 0x%08h while res_ready was low", held_data, res_data), "record");
      end
      if (res_valid === 1'b1 && res_ready === 1'b1) take_record(res_data);
      else if (res_valid !== 1'b0 && res_valid !== 1'b1) fail("res_valid unknown");

      // res_data is 0 while res_valid is low, but for one cycle after the edge at which a reg reset closes the
      // port, where it can hold the record withdrawn or take the next one. That edge comes by the third back
      if (res_valid === 1'b0 && res_data !== '0
          && !((res_valid_before || res_data_clear_before) && reg_edge > reg_return_edge
               && reg_edge <= reg_return_edge + STEPS_BACK + 1)) begin
        if (reg_edge == torn_port_edge[2] + 2)
          note($sformatf("res_data holds 0x%08h one edge after the torn edge, with res_valid low", res_data));
        else fail($sformatf("res_data is 0x%08h while res_valid is low", res_data), "record");
      end
      held_valid = res_valid === 1'b1 && res_ready !== 1'b1;
      held_data = res_data;
      // csr_ack rises only at an edge that samples csr_req high, after two more edges that did,
      // also at the first edge after a reg_clk stop
      if (!test_mode && csr_ack === 1'b1 && !csr_ack_before && csr_req_before != 2'b11)
        fail($sformatf("csr_ack rose for a request that fell before it was answered, csr_addr 0x%04h", csr_addr));
    end
    csr_ack_before = csr_ack === 1'b1;
    res_valid_before = res_valid === 1'b1;
    res_data_clear_before = res_data === '0;
    csr_req_before = {csr_req_before[0], csr_req === 1'b1};
    csr_req_sampled = csr_req;
    csr_ack_sampled = csr_ack;

    #1;
    if (!rst_n) res_ready = random_word() % 2;
    else if (res_ready_low) res_ready = 1'b0;
    else if (res_ready_random) res_ready = random_word() % 3 != 0;
    else res_ready = 1'b1;
  end

  // trigger and adc drivers, rx monitor

  // 0 random, 1 label patterns, 2 random over the loaded kernel words, 3 exact points
  int adc_mode = 0;
  int adc_dense = 256;
  int adc_step = 1;
  int adc_pattern [TONES];
  logic [11:0] exact_i [TONES];
  logic [11:0] exact_q [TONES];
  int adc_position = -1;
  longint adc_pattern_edge = -1;
  bit inputs_random = 1'b0;

  function automatic logic [11:0] level_of(input int label);
    if (label == EXCITED) return 12'd700;
    if (label == LEAKED) return 12'd1500;
    return 12'd0;
  endfunction

  function automatic void rx_monitor();
    sample_t sample;
    bit done;
    sample.i = adc_i;
    sample.q = adc_q;

    if (!rst_n) begin
      if (seq_trig_ready === 1'b1 && in_chip_reset()) fail("seq_trig_ready high in chip reset");
      if (seq_meas_valid === 1'b1 && in_chip_reset()) fail("seq_meas_valid high in chip reset");
      return;
    end

    if (seq_meas_valid === 1'b1) handle_meas(seq_meas_qubits);
    else if (seq_meas_valid !== 1'b0) fail("seq_meas_valid unknown");

    if (seq_trig_ready === 1'b1 && integrating.size() > 0 && integrating[$].accept_edge < rx_edge
        && integrating[$].last_edge >= rx_edge && rx_edge - rx_disturb_edge > 64)
      fail($sformatf("seq_trig_ready high while trigger %0d integrates sample %0d",
                     integrating[$].index, rx_edge - integrating[$].accept_edge));
    if (seq_trig_ready !== 1'b0 && seq_trig_ready !== 1'b1) fail("seq_trig_ready unknown");
    if (seq_trig_ready === 1'b1 && !test_mode && rx_edge - rx_release_edge < CHIP_RESET_EDGES)
      fail($sformatf("seq_trig_ready high %0d rx_clk cycles after rst_n rose", rx_edge - rx_release_edge));

    if (throughput_check && seq_trig_valid && valid_continuous && seq_trig_ready !== 1'b1
        && rx_edge == last_accept_edge + last_accept_length && rx_edge - rx_disturb_edge > last_accept_length + 64
        && accepted_count - records_taken < 14 && !rx_stopped_on_request && clock_control[0] == 1'b0)
      fail($sformatf("seq_trig_ready low %0d cycles after the previous trigger of %0d samples, with credit",
                     last_accept_length, last_accept_length));

    if (seq_trig_valid === 1'b1 && seq_trig_ready === 1'b1) accept_trigger();
    else if (!seq_trig_valid) valid_continuous = 1'b0;

    foreach (integrating[index]) begin
      if (integrating[index].accept_edge > rx_edge) continue;
      if (keep_samples) integrating[index].samples.push_back(sample);
      done = integrating[index].integrator.push(sample.i, sample.q);
    end
    while (integrating.size() > 0 && integrating[0].integrator.complete()) begin
      finish_readout(integrating[0]);
      void'(integrating.pop_front());
    end
  endfunction

  function automatic void rx_drive();
    trigger_item item;
    bit next_accept;

    if (inputs_random) begin
      seq_trig_valid = random_word() % 2;
      seq_trig_tag = random_word();
      seq_trig_set = random_word();
      seq_trig_reset = random_word() % 2;
      adc_i = random_word();
      adc_q = random_word();
      return;
    end

    if (trigger_queue.size() > 0 && !hold_triggers) begin
      item = trigger_queue[0];
      seq_trig_valid = 1'b1;
      seq_trig_tag = item.tag;
      seq_trig_set = item.set;
      seq_trig_reset = item.reset_flag;
    end else begin
      seq_trig_valid = 1'b0;
      seq_trig_tag = random_word();
      seq_trig_set = random_word();
      seq_trig_reset = random_word() % 2;
    end

    next_accept = seq_trig_valid && seq_trig_ready === 1'b1;
    if (next_accept) begin
      for (int q = 0; q < TONES; q++)
        adc_pattern[q] = item.labels[2*q +: 2] == 2'd3 && adc_mode != 3 ? random_range(0, 2)
                                                                       : int'(item.labels[2*q +: 2]);
      adc_position = 0;
      adc_pattern_edge = rx_edge + 1;
    end else if (adc_position >= 0)
      adc_position++;

    if (adc_mode == 0) begin
      adc_i = random_word();
      adc_q = random_word();
    end else if (adc_mode == 2) begin
      if (adc_position >= 0 && adc_position < 256 && (adc_position < adc_dense || adc_position % adc_step == 0)) begin
        adc_i = random_word();
        adc_q = random_word();
      end else begin
        adc_i = '0;
        adc_q = '0;
      end
    end else if (adc_mode == 3) begin
      if (adc_position >= 0 && adc_position < TONES) begin
        adc_i = exact_i[adc_position];
        adc_q = exact_q[adc_position];
      end else begin
        adc_i = '0;
        adc_q = '0;
      end
    end else if (adc_position >= 0 && adc_position < TONES) begin
      adc_i = level_of(adc_pattern[adc_position]);
      adc_q = 12'(random_range(-400, 400));
    end else begin
      adc_i = '0;
      adc_q = '0;
    end
  endfunction

  always @(posedge rx_clk) begin : rx_side
    realtime now;
    now = $realtime;
    if (rx_edge > 0 && now - rx_last_time > 1.5 * rx_period) rx_gap(now - rx_last_time);
    rx_edge++;
    rx_last_time = now;
    rx_edge_time[rx_edge % 1024] = now;
    reset_outputs_check(0, rx_edge, seq_meas_valid === 1'b0 && seq_meas_qubits === '0, seq_trig_ready === 1'b0, 1'b1,
                        seq_trig_valid === 1'b1 && seq_trig_ready === 1'b1, seq_meas_valid === 1'b1,
                        seq_trig_ready === 1'b1 || seq_meas_valid === 1'b1);
    held_outputs_check(0, rx_edge, seq_trig_ready === 1'b0);
    if (soak_on && rx_stop_seen && seq_trig_ready !== 1'b0)
      fail("seq_trig_ready high while STATUS shows rx stopped on request", "port_in_reset");
    if (rx_reset_due && now >= reset_deadline[0]) begin
      rx_reset_due = 1'b0;
      rx_reset_model(rx_reset_certain, 1'b1, rx_stop_edge, rx_reset_late);
    end
    rx_monitor();
    while (holding.size() > 0 && holding[0].last_edge + HOLD_EDGES <= rx_edge) begin
      held_readout = holding.pop_front();
      points_known = 1'b1;
    end
    #1;
    rx_drive();
  end

  bit drv_valid_before [LINES];
  bit drv_data_clear_before [LINES];
  int first_pairs_closed = 0;

  always @(posedge tx_clk) begin : tx_side
    realtime now;
    logic [63:0] pair;
    bit cut;
    now = $realtime;
    if (tx_edge > 0 && now - tx_last_time > 1.5 * TX_PERIOD) begin
      if (now - tx_last_time - TX_PERIOD > longest_tx_gap) longest_tx_gap = now - tx_last_time - TX_PERIOD;
      tx_gap(now - tx_last_time);
    end
    tx_edge++;
    reset_outputs_check(1, tx_edge, 1'b1, drv_valid === '0, drv_data === '0, 1'b0, drv_valid !== '0,
                        drv_valid !== '0);
    if (soak_on && tx_stop_seen && drv_valid !== '0)
      fail($sformatf("drv_valid 0x%h while STATUS shows tx stopped on request", drv_valid), "port_in_reset");

    for (int l = 0; l < LINES; l++) begin
      pair = drv_data[64*l +: 64];
      if (drv_valid[l] === 1'b1 && !rst_n) begin
        if (in_chip_reset()) fail($sformatf("drv_valid[%0d] high in chip reset", l));
        if (run_active[l]) void'(end_run(l));
      end else if (drv_valid[l] === 1'b1) begin
        if (!run_active[l]) start_run(l, pair, tx_last_time);
        if (!run_failed[l]) begin
          if (run_position[l] >= run_pairs[l].size()) begin
            fail($sformatf("pulse of qubit %0d on line %0d runs past its %0d pairs", run_qubit[l], l,
                           run_pairs[l].size()));
            run_failed[l] = 1'b1;
          end else if (((pair ^ run_pairs[l][run_position[l]]) & run_masks[l][run_position[l]]) !== '0) begin
            fail($sformatf("line %0d pair %0d of qubit %0d is 0x%016h, expected 0x%016h", l, run_position[l],
                           run_qubit[l], pair, run_pairs[l][run_position[l]]));
            run_failed[l] = 1'b1;
          end
        end
        run_position[l]++;
        if (run_request[l] != null && run_position[l] == run_pairs[l].size()) run_request[l].played = 1'b1;
      end else begin
        // drv_data takes one more pair, or an undefined word, at the edge at which a reset cuts the pulse
        // off, and is 0 from the next edge. The pair that a pulse about to start has captured is taken the same
        // way at the edge at which the reset closes the port, which comes by the third edge back
        cut = 1'b0;
        if (drv_valid[l] !== 1'b0) fail($sformatf("drv_valid[%0d] unknown", l));
        if (run_active[l]) cut = end_run(l);
        if (pair !== '0 && !cut && !drv_valid_before[l] && drv_data_clear_before[l] && tx_edge > tx_return_edge
            && tx_edge <= tx_return_edge + STEPS_BACK + 1) begin
          first_pairs_closed++;
          note($sformatf("drv_data of line %0d takes a pulse's first pair at edge %0d back, with drv_valid low", l,
                         tx_edge - tx_return_edge));
        end else if (pair !== '0 && !cut && tx_edge == torn_port_edge[1] + 2) begin
          note($sformatf("drv_data of line %0d holds a word one edge after the torn edge, with drv_valid low", l));
        end else if (pair !== '0 && !cut)
          fail($sformatf("drv_data of line %0d is 0x%016h while drv_valid is low%s", l, pair,
                         drv_valid_before[l] ? ", at the end of a pulse that played whole or was not cut by a reset"
                                             : ", one edge or more after it fell or outside a reset"));
      end
    end
    for (int l = 0; l < LINES; l++) begin
      drv_valid_before[l] = drv_valid[l] === 1'b1;
      drv_data_clear_before[l] = drv_data[64*l +: 64] === '0;
    end
    tx_last_time = now;
  end

  // chip reset


  int chip_resets = 0;

  task automatic chip_reset(input real length);
    chip_resets++;
    inputs_random = 1'b1;
    csr_random_idle = 1'b1;
    rst_n = 1'b0;
    chip_reset_time = $realtime;
    model_chip_reset();
    #(length);
    csr_req = 1'b0;
    inputs_random = 1'b0;
    rst_n = 1'b1;
    rx_release_edge = rx_edge;
  endtask

  function automatic void model_chip_reset();
    seq.chip_reset();
    owed_pulses.delete();
    record_kinds.delete();
    readout_last_edges.delete();
    for (int q = 0; q < TONES; q++) begin
      loose[q] = 1'b0;
      withdraw_allowance(q);
      loose_measuring[q] = 1'b0;
      qubit_request[q] = null;
      answer_due[q] = -1.0e9;
      cut_time[q] = -1.0e9;
    end
    for (int l = 0; l < LINES; l++) begin
      line_queue[l].delete();
      if (run_active[l]) run_cut_allowed[l] = 1'b1;
    end
    integrating.delete();
    unrecorded.delete();
    trigger_queue.delete();
    accepted_count = 0;
    records_taken = 0;
    last_accept_edge = -100000;
    last_accept_length = 0;
    valid_continuous = 1'b0;
    rx_disturb_edge = rx_edge;
    reg_disturb_edge = reg_edge;
    tx_down_until = $realtime + 1000.0;
    tx_stopped_on_request = 1'b0;
    tx_stop_seen = 1'b0;
    tx_stop_taken = 1.0e12;
    rx_stopped_on_request = 1'b0;
    rx_stop_seen = 1'b0;
    holding.delete();
    held_readout = null;
    points_known = 1'b1;
    rx_reset_due = 1'b0;
    foreach (reset_required[clock]) reset_required[clock] = 1'b0;
    shadow_chip_reset();
  endfunction

  // waits

  task automatic wait_rx(input int cycles);
    repeat (cycles) @(posedge rx_clk);
  endtask

  task automatic wait_reg(input int cycles);
    repeat (cycles) @(posedge reg_clk);
  endtask

  task automatic wait_tx(input int cycles);
    repeat (cycles) @(posedge tx_clk);
  endtask

  function automatic bit pulses_quiet();
    for (int l = 0; l < LINES; l++)
      if (run_active[l] || line_queue[l].size() > 0) return 1'b0;
    // the handle is tested in an if of its own, since the coverage build has
    // evaluated both sides of the && and dereferenced a null handle
    for (int q = 0; q < TONES; q++)
      if (qubit_request[q] != null)
        if (!qubit_request[q].stale) return 1'b0;
    return 1'b1;
  endfunction

  // waits for every trigger to be recorded and every pulse to be completed
  string quiet_what;
  real quiet_limit;
  int quiet_asked = 0;
  int quiet_answered = 0;
  event quiet_finish;

  task automatic wait_quiet(input real limit_ns, input string what);
    int ticket;
    ticket = quiet_asked;
    quiet_what = what;
    quiet_limit = limit_ns;
    quiet_asked++;
    while (quiet_answered <= ticket) @(quiet_finish);
  endtask

  initial begin : quiet_watcher
    realtime start;
    int calm;
    forever begin
      wait (quiet_asked > quiet_answered);
      start = $realtime;
      calm = 0;
      while (calm < 40) begin
        @(posedge reg_clk);
        if (trigger_queue.size() == 0 && integrating.size() == 0 && unrecorded.size() == 0 && pulses_quiet()
            && res_valid !== 1'b1)
          calm++;
        else calm = 0;
        if ($realtime - start > quiet_limit) begin
          fail($sformatf("%s: not quiet after %0.0f ns: %0d triggers queued, %0d integrating, %0d unrecorded, pulses %s",
                         quiet_what, quiet_limit, trigger_queue.size(), integrating.size(), unrecorded.size(),
                         pulses_quiet() ? "done" : "in flight"), unrecorded.size() > 0 ? "record_missing" : "not_quiet");
          report_requests();
          break;
        end
      end
      quiet_answered++;
      ->quiet_finish;
    end
  end

  function automatic void report_requests();
    for (int q = 0; q < TONES; q++)
      if (qubit_request[q] != null)
        note($sformatf("qubit %0d request from trigger %0d started %0d played %0d cut %0d stale %0d droppable %0d",
                       q, qubit_request[q].readout_index, qubit_request[q].started, qubit_request[q].played,
                       qubit_request[q].cut, qubit_request[q].stale, qubit_request[q].droppable));
  endfunction

  task automatic wait_accepted(input int count, input real limit_ns);
    realtime start;
    start = $realtime;
    while (accepted_count < count) begin
      @(posedge reg_clk);
      if ($realtime - start > limit_ns) begin
        fail($sformatf("only %0d of %0d triggers accepted after %0.0f ns", accepted_count, count, limit_ns));
        return;
      end
    end
  endtask

  task automatic wait_ready(input real limit_ns);
    realtime start;
    start = $realtime;
    @(posedge rx_clk);
    while (seq_trig_ready !== 1'b1) begin
      @(posedge rx_clk);
      if ($realtime - start > limit_ns) begin
        fail($sformatf("seq_trig_ready still low %0.0f ns after the block was started", limit_ns));
        return;
      end
    end
  endtask

  // triggers

  int next_tag = 0;

  // with the label patterns only sets 0 and 1 are loaded, unless the test loads the set that it names
  task automatic trigger(input logic [1:0] set, input bit reset_flag, input logic [2*TONES-1:0] labels,
                         input bit set_loaded = 1'b0);
    trigger_item item;
    item = new;
    item.tag = 8'(next_tag);
    item.set = adc_mode == 1 && !set_loaded ? {1'b0, set[0]} : set;
    item.reset_flag = reset_flag;
    item.labels = 20'(labels);
    next_tag++;
    trigger_queue.push_back(item);
  endtask

  // labels of one readout, all ground but the qubits given
  function automatic logic [2*TONES-1:0] labels_with(input int q0, input int label0,
                                                     input int q1 = -1, input int label1 = 0);
    logic [2*TONES-1:0] labels;
    labels = '0;
    if (q0 >= 0) labels[2*q0 +: 2] = 2'(label0);
    if (q1 >= 0) labels[2*q1 +: 2] = 2'(label1);
    return labels;
  endfunction

  function automatic logic [2*TONES-1:0] labels_all(input int label);
    logic [2*TONES-1:0] labels;
    for (int q = 0; q < TONES; q++) labels[2*q +: 2] = 2'(label);
    return labels;
  endfunction

  function automatic logic [2*TONES-1:0] random_labels(input int ground_weight);
    logic [2*TONES-1:0] labels;
    for (int q = 0; q < TONES; q++)
      labels[2*q +: 2] = random_range(0, ground_weight + 1) < ground_weight ? 2'd0 : 2'(random_range(1, 2));
    return labels;
  endfunction

  // configuration loads

  // a four-state simulator reads unloaded kernel words as X, and X times a zero sample stays X,
  // so there every word that a readout reads is loaded
  logic state_probe = 1'bx;

  function automatic bit four_state();
    return $isunknown(state_probe);
  endfunction

  task automatic load_controlled(input int length);
    adc_mode = 1;
    csr_write(ADDR_READOUT_LEN, 32'(length));
    for (int t = 0; t < TONES; t++) begin
      if (freq_shadow[t] != '0) csr_write(ADDR_FREQ + 16'(t), 32'd0);
      for (int w = 0; w < (four_state() ? length : TONES); w++)
        csr_write(ADDR_KERNEL + 16'(256 * t + w), w == t ? 32'h0000_7fff : 32'h0000_0000);
    end
    for (int s = 0; s < 2; s++)
      for (int q = 0; q < TONES; q++) begin
        csr_write(ADDR_BOUNDARY + 16'(32 * s + 3 * q), {16'sd0, 16'sd64});
        csr_write(ADDR_BOUNDARY + 16'(32 * s + 3 * q + 1), {16'sd32, -16'sd1});
        csr_write(ADDR_BOUNDARY + 16'(32 * s + 3 * q + 2), {-16'sd1, 16'sd0});
      end
  endtask

  // qubit q uses pairs from 64*(q%2): pi from there, the 1-2 pulse 32 pairs on
  task automatic load_pulses(input int pi_length, input int ef_length);
    int start;
    for (int q = 0; q < TONES; q++) begin
      start = 64 * (q % 2);
      set_pulse(q, start, pi_length, start + 32, ef_length);
    end
  endtask

  task automatic set_pulse(input int q, input int pi_start, input int pi_length, input int ef_start,
                           input int ef_length);
    int l;
    l = q / 2;
    csr_write(ADDR_PULSE + 16'(2 * q), {16'd0, 8'(pi_length - 1), 8'(pi_start)});
    csr_write(ADDR_PULSE + 16'(2 * q + 1), {16'd0, 8'(ef_length - 1), 8'(ef_start)});
    for (int j = 0; j < pi_length; j++)
      if (j < 8 || j % 16 == 0 || j >= pi_length - 2) load_pair(l, (pi_start + j) % 256);
    for (int j = 0; j < ef_length; j++)
      if (j < 8 || j % 16 == 0 || j >= ef_length - 2) load_pair(l, (ef_start + j) % 256);
  endtask

  task automatic load_pair(input int l, input int pair);
    csr_write(ADDR_PULSE_MEMORY + 16'(512 * l + 2 * pair), random_word() | 32'h1);
    csr_write(ADDR_PULSE_MEMORY + 16'(512 * l + 2 * pair + 1), random_word() | 32'h1);
  endtask

  // samples outside the loaded kernel words are driven as zero, so those words need no load
  task automatic load_random_config(input int dense, input int step, input int words = 256);
    adc_mode = 2;
    adc_dense = dense;
    adc_step = step;
    for (int t = 0; t < TONES; t++) begin
      csr_write(ADDR_FREQ + 16'(t), random_word());
      for (int w = 0; w < words; w++)
        if (w < dense || w % step == 0) csr_write(ADDR_KERNEL + 16'(256 * t + w), random_word());
        else if (four_state()) csr_write(ADDR_KERNEL + 16'(256 * t + w), '0);
    end
    load_random_boundaries();
  endtask

  // lines through the origin at random angles, so the labels vary
  task automatic load_random_boundaries();
    logic [15:0] a0;
    logic [15:0] b0;
    logic [15:0] a1;
    logic [15:0] b1;
    for (int s = 0; s < 4; s++)
      for (int q = 0; q < TONES; q++) begin
        a0 = 16'(random_range(-200, 200));
        b0 = 16'(random_range(-200, 200));
        a1 = 16'(random_range(-200, 200));
        b1 = 16'(random_range(-200, 200));
        csr_write(ADDR_BOUNDARY + 16'(32 * s + 3 * q), {b0, a0});
        csr_write(ADDR_BOUNDARY + 16'(32 * s + 3 * q + 1), {a1, 16'(random_range(-2, 2))});
        csr_write(ADDR_BOUNDARY + 16'(32 * s + 3 * q + 2), {16'(random_range(-2, 2)), b1});
      end
  endtask

  task automatic check_points();
    if (held_readout == null) return;
    for (int t = 0; t < TONES; t++) check_point(t, "");
  endtask

  task automatic check_point(input int t, input string what);
    logic [31:0] data;
    bit matched;
    readout_entry r;
    r = held_readout;
    if (!points_known) return;
    csr_read(ADDR_POINT + 16'(2 * t), data);
    matched = r == null && data === '0;
    if (r != null)
      foreach (r.outcomes[index])
        if (data === point_register(r.outcomes[index].sum_i[t])) matched = 1'b1;
    if (!matched)
      fail($sformatf("%sPOINT_I of tone %0d is 0x%08h, expected 0x%08h from trigger %0d", what, t, data,
                     r == null ? 32'd0 : point_register(r.outcomes[0].sum_i[t]), r == null ? -1 : r.index));
    csr_read(ADDR_POINT + 16'(2 * t + 1), data);
    matched = r == null && data === '0;
    if (r != null)
      foreach (r.outcomes[index])
        if (data === point_register(r.outcomes[index].sum_q[t])) matched = 1'b1;
    if (!matched)
      fail($sformatf("%sPOINT_Q of tone %0d is 0x%08h, expected 0x%08h from trigger %0d", what, t, data,
                     r == null ? 32'd0 : point_register(r.outcomes[0].sum_q[t]), r == null ? -1 : r.index));
  endtask

  task automatic check_reset_status();
    logic [31:0] data;
    logic [31:0] expected;
    for (int q = 0; q < TONES; q++)
      if (loose[q]) return;
    csr_read(ADDR_RESET_STATUS, data);
    expected = seq.reset_status();
    if (data !== expected)
      fail($sformatf("RESET_STATUS is 0x%08h, expected 0x%08h", data, expected));
  endtask

  // clock stops and requests

  bit clock_control_busy = 1'b0;

  // the other domain's bit is taken from the shadow only once the port is ours
  task automatic write_clock_control(input int bit_index, input bit value);
    logic [1:0] word;
    logic [31:0] rdata;
    bit err;
    int cycles;
    bit done;
    wait (!clock_control_busy);
    clock_control_busy = 1'b1;
    done = 1'b0;
    while (!done) begin
      word = clock_control;
      word[bit_index] = value;
      csr_access(1'b1, ADDR_CLOCK_CONTROL, 32'(word), rdata, err, cycles, done);
    end
    if (err) fail("write of CLOCK_CONTROL failed");
    else clock_control = word;
    clock_control_busy = 1'b0;
  endtask

  task automatic request_rx_stop();
    logic [31:0] status;
    realtime start;
    rx_stopped_on_request = 1'b1;
    requested_since[0] = $realtime;
    note("rx stop requested");
    write_clock_control(0, 1'b1);
    start = $realtime;
    status = '0;
    while (!status[4]) begin
      csr_read(ADDR_STATUS, status);
      if ($realtime - start > 20000.0) begin
        fail("STATUS does not show rx stopped 20 us after the stop request");
        return;
      end
    end
    note("rx stopped on request");
    rx_stop_seen = 1'b1;
    if (integrating.size() > 0) fail($sformatf("rx stopped on request with trigger %0d not drained", integrating[0].index));
    rx_disturb_edge = rx_edge;
    rx_reset_model(1'b1, 1'b0, rx_edge);
  endtask

  task automatic request_rx_run();
    rx_stop_seen = 1'b0;
    write_clock_control(0, 1'b0);
    note("rx run requested");
    rx_disturb_edge = rx_edge;
    rx_stopped_on_request = 1'b0;
    record_stop(0, requested_since[0]);
    rx_stops++;
  endtask

  task automatic request_tx_stop();
    logic [31:0] status;
    realtime start;
    tx_stopped_on_request = 1'b1;
    requested_since[1] = $realtime;
    note("tx stop requested");
    for (int l = 0; l < LINES; l++)
      foreach (line_queue[l][index]) line_queue[l][index].droppable = 1'b1;
    write_clock_control(1, 1'b1);
    tx_stop_taken = $realtime;
    start = $realtime;
    status = '0;
    while (!status[5]) begin
      csr_read(ADDR_STATUS, status);
      if ($realtime - start > 20000.0) begin
        fail("STATUS does not show tx stopped 20 us after the stop request");
        return;
      end
    end
    note("tx stopped on request");
    tx_stop_seen = 1'b1;
    for (int l = 0; l < LINES; l++)
      if (run_active[l]) fail($sformatf("tx stopped on request while line %0d plays", l));
    mark_droppable();
  endtask

  task automatic request_tx_run();
    tx_stop_seen = 1'b0;
    tx_stop_taken = 1.0e12;
    write_clock_control(1, 1'b0);
    note("tx run requested");
    tx_down_until = $realtime + 1000.0;
    tx_stopped_on_request = 1'b0;
    record_stop(1, requested_since[1]);
    tx_stops++;
  endtask

  // access to a stopped domain, with the cycles counted
  int longest_stopped_access = 0;

  task automatic stopped_access(input logic [15:0] address, input string what);
    logic [31:0] rdata;
    bit err;
    int cycles;
    bit done;
    csr_access(1'b0, address, '0, rdata, err, cycles, done);
    if (!done) return;
    if (!err) fail($sformatf("read of 0x%04h with %s returned no csr_err", address, what), "stopped_access");
    if (cycles > 64) fail($sformatf("read of 0x%04h with %s took %0d reg_clk cycles", address, what, cycles),
                          "stopped_access");
    if (cycles > longest_stopped_access) longest_stopped_access = cycles;
  endtask

  // start of every run

  task automatic start_block();
    shadow_chip_reset();
    chip_reset(200.0);
    wait_ready(5000.0);
    if (rx_edge - rx_release_edge > CHIP_RESET_EDGES + 20)
      fail($sformatf("seq_trig_ready rose %0d rx_clk cycles after rst_n, expected about %0d", rx_edge - rx_release_edge,
                     CHIP_RESET_EDGES));
  endtask

  task automatic finish_run(input real limit_ns);
    hold_triggers = 1'b0;
    res_ready_low = 1'b0;
    res_ready_random = 1'b0;
    wait_quiet(limit_ns, "end of run");
    for (int q = 0; q < TONES; q++)
      if (qubit_request[q] != null)
        if (!qubit_request[q].stale)
          fail($sformatf("qubit %0d still has a pulse request in flight at the end", q));
    foreach (owed_pulses[index])
      fail($sformatf("pulse of qubit %0d on line %0d, first pair at %t, owed to trigger %s, which has no record at the end",
                     owed_pulses[index].qubit, owed_pulses[index].line, owed_pulses[index].start_time,
                     trigger_names(owed_pulses[index].sources)));
  endtask

  `include "parakou_rru_tb_tests.svh"
  `include "parakou_rru_tb_cases.svh"
  `include "parakou_rru_tb_soak.svh"

  // run control

  real watchdog_ns = 400000.0;
  bit finishing = 1'b0;

  task automatic finish_bench();
    if (finishing) return;
    finishing = 1'b1;

    // stop every clock so that the memory models print nothing after the verdict
    rx_hold = 1'b1;
    tx_hold = 1'b1;
    reg_hold = 1'b1;
    #100;
    note($sformatf("%0d triggers accepted, %0d results, %0d aborts, labels %0d/%0d/%0d, %0d register accesses",
                   accepted_count, results_taken, aborts_taken, label_counts[0], label_counts[1], label_counts[2],
                   csr_accesses));
    note($sformatf("stops checked at reset: rx %0d, tx %0d, reg %0d; kept with both partners stopped: rx %0d, tx %0d, reg %0d",
                   reset_windows[0], reset_windows[1], reset_windows[2], kept_windows[0], kept_windows[1],
                   kept_windows[2]));
    note($sformatf("stops with a step before the reset: rx %0d, tx %0d, reg %0d", early_steps[0], early_steps[1],
                   early_steps[2]));
    note($sformatf("first pairs taken by drv_data at a reset with drv_valid low: %0d", first_pairs_closed));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  initial begin
    #1000;
    while ($realtime < watchdog_ns) #1000;
    fail($sformatf("watchdog: test %s still running after %0.0f ns, in %s", test_name, watchdog_ns, phase_name));
    finish_bench();
  end

  // gate-level runs fill uninitialised bench variables, so everything that must start clear is cleared here
  function automatic void clear_bench();
    for (int l = 0; l < LINES; l++) begin
      run_active[l] = 1'b0;
      run_failed[l] = 1'b0;
      run_cut_allowed[l] = 1'b0;
      run_stopped[l] = 1'b0;
      run_start_time[l] = 0.0;
      run_position[l] = 0;
      run_qubit[l] = -1;
      run_request[l] = null;
      line_idle_since[l] = 0.0;
      line_idle_edge[l] = 0;
      line_gap[l] = 0;
      for (int w = 0; w < 512; w++) pulse_known[l][w] = 1'b0;
    end
    owed_pulses.delete();
    record_kinds.delete();
    readout_last_edges.delete();
    for (int q = 0; q < TONES; q++) begin
      loose[q] = 1'b0;
      withdraw_allowance(q);
      allowance_kind[q] = 3;
      blocked_readout[q] = -1;
      loose_measuring[q] = 1'b0;
      blocked_time[q] = -1.0e9;
      blocked_kind[q] = 3;
      answer_due[q] = -1.0e9;
      cut_time[q] = -1.0e9;
      pulses_played[q] = 0;
      meas_seen[q] = 0;
      qubit_request[q] = null;
    end
    foreach (label_counts[index]) label_counts[index] = 0;
    for (int clock = 0; clock < 3; clock++) begin
      reset_required[clock] = 1'b0;
      reset_deadline[clock] = -1.0e9;
      reset_check_last[clock] = -1;
      held_to[clock] = -1;
      torn_port_edge[clock] = -100000;
      reset_gap[clock] = 0.0;
      early_noted[clock] = 1'b0;
      early_steps[clock] = 0;
      reset_windows[clock] = 0;
      kept_windows[clock] = 0;
      stop_begin[clock].delete();
      stop_end[clock].delete();
      pin_stop_begin[clock].delete();
      pin_stop_end[clock].delete();
      strict_required[clock] = 1'b0;
      strict_last[clock] = -1;
      strict_step_noted[clock] = 1'b0;
      strict_held_noted[clock] = 1'b0;
      strict_gap[clock] = 0.0;
      last_gap[clock] = 0.0;
    end
    holding.delete();
    held_readout = null;
    points_known = 1'b1;
  endfunction
