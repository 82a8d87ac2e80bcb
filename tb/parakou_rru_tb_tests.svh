  // stops that start right after a rising edge and leave the clock low for the pause beyond its period

  task automatic stop_rx_for(input real pause);
    @(posedge rx_clk);
    #0.5;
    rx_hold = 1'b1;
    snapshot_rx();
    #(pause + rx_period - 1.5);
    check_rx_stopped();
    #1;
    rx_hold = 1'b0;
  endtask

  task automatic stop_tx_for(input real pause);
    @(posedge tx_clk);
    #0.5;
    tx_hold = 1'b1;
    snapshot_tx();
    #(pause + TX_PERIOD - 1.5);
    check_tx_stopped();
    #1;
    tx_hold = 1'b0;
  endtask

  // the host shares reg_clk, so it drops an access in flight when the clock stops, and raises
  // the next one a few edges after the return
  task automatic stop_reg_for(input real pause);
    @(posedge reg_clk);
    #0.5;
    reg_stop_begin();
    #(pause + REG_PERIOD - 1.5);
    check_reg_stopped();
    #1;
    reg_stop_end();
  endtask

  // the gap is stretched by up to one rx_clk period so that reg_clk returns 'lead' ns before an rx_clk edge
  task automatic stop_reg_before_rx_edge(input real shortest, input real lead, output real gap);
    real since;
    real extra;
    @(posedge reg_clk);
    since = $realtime + shortest - rx_last_time;
    extra = rx_period - (since - rx_period * $floor(since / rx_period)) - lead;
    if (extra < 0.0) extra += rx_period;
    gap = shortest + extra;
    #0.5;
    reg_stop_begin();
    #(gap - 1.5);
    check_reg_stopped();
    #1;
    reg_stop_end();
  endtask

  task automatic reg_stop_begin();
    reg_hold = 1'b1;
    csr_hold_off = 1'b1;
    host_reset();
    snapshot_reg();
  endtask

  task automatic reg_stop_end();
    reg_hold = 1'b0;
    csr_abandon = 1'b0;
    fork
      begin
        repeat (4) @(posedge reg_clk);
        csr_hold_off = 1'b0;
      end
    join_none
  endtask

  // the port registers keep their values through a stop, also once a running partner has reset the domain,
  // because the neighbour's clock is the stopped clock. The re-measurement strobe is at reset from the deadline
  // on, and keeps its value too when both partners were stopped already or in test mode
  logic rx_kept [3];
  logic [TONES-1:0] rx_kept_qubits;
  logic [LINES-1:0] tx_kept_valid;
  logic [64*LINES-1:0] tx_kept_data;
  logic [66:0] reg_kept;

  int kept_resets [3];

  function automatic void snapshot_rx();
    kept_resets[0] = chip_resets;
    rx_kept[0] = seq_trig_ready;
    rx_kept[1] = seq_meas_valid;
    rx_kept_qubits = seq_meas_qubits;
  endfunction

  function automatic void check_rx_stopped();
    string outputs;
    if (!rst_n || kept_resets[0] != chip_resets) return;
    outputs = $sformatf("ready %b meas %b 0x%02h, were %b %b 0x%02h", seq_trig_ready, seq_meas_valid, seq_meas_qubits,
                        rx_kept[0], rx_kept[1], rx_kept_qubits);
    if (stop_must_reset(0, rx_last_time)) begin
      if (seq_meas_valid !== 1'b0 || seq_meas_qubits !== '0)
        fail($sformatf("rx strobe not at reset %0.0f ns into an rx_clk stop: %s", $realtime - rx_last_time, outputs),
             "stop_outputs");
      else if (seq_trig_ready !== rx_kept[0])
        fail($sformatf("seq_trig_ready changed %0.0f ns into an rx_clk stop: %s", $realtime - rx_last_time, outputs),
             "stop_outputs");
    end else if (test_mode || partners_stopped(0, rx_last_time)) begin
      kept_windows[0]++;
      if (seq_trig_ready !== rx_kept[0] || seq_meas_valid !== rx_kept[1] || seq_meas_qubits !== rx_kept_qubits)
        fail($sformatf("rx outputs changed during a %0.0f ns rx_clk stop %s: %s", $realtime - rx_last_time,
                       test_mode ? "in test mode" : "with both partners stopped", outputs), "stop_outputs");
    end
  endfunction

  function automatic void snapshot_tx();
    kept_resets[1] = chip_resets;
    tx_kept_valid = drv_valid;
    tx_kept_data = drv_data;
  endfunction

  function automatic void check_tx_stopped();
    string how;
    if (!rst_n || kept_resets[1] != chip_resets) return;
    if (stop_must_reset(1, tx_last_time)) how = "with tx reset";
    else if (test_mode || partners_stopped(1, tx_last_time)) begin
      kept_windows[1]++;
      how = test_mode ? "in test mode" : "with both partners stopped";
    end else return;
    if (drv_valid !== tx_kept_valid || drv_data !== tx_kept_data)
      fail($sformatf("drive outputs changed during a %0.0f ns tx_clk stop %s: drv_valid 0x%h, was 0x%h",
                     $realtime - tx_last_time, how, drv_valid, tx_kept_valid), "stop_outputs");
  endfunction

  function automatic void snapshot_reg();
    kept_resets[2] = chip_resets;
    reg_kept = {res_valid, res_data, csr_ack, csr_err, csr_rdata};
  endfunction

  function automatic void check_reg_stopped();
    string how;
    if (!rst_n || kept_resets[2] != chip_resets) return;
    if (stop_must_reset(2, reg_last_time)) how = "with reg reset";
    else if (test_mode || partners_stopped(2, reg_last_time)) begin
      kept_windows[2]++;
      how = test_mode ? "in test mode" : "with both partners stopped";
    end else return;
    if ({res_valid, res_data, csr_ack, csr_err, csr_rdata} !== reg_kept)
      fail($sformatf("result or register outputs changed during a %0.0f ns reg_clk stop %s: res_valid %b csr_ack %b, were %b %b",
                     $realtime - reg_last_time, how, res_valid, csr_ack, reg_kept[66], reg_kept[33]), "stop_outputs");
  endfunction

  function automatic bit stop_must_reset(input int clock, input realtime last_edge);
    real deadline;
    deadline = soak_on ? SOAK_DEADLINE_NS : RESET_DEADLINE_NS;
    return $realtime >= last_edge + deadline && reset_expected(clock, last_edge, last_edge + deadline);
  endfunction

  // held until the clock returns, so an access waiting in a delay still sees it
  task automatic host_reset();
    csr_abandon = 1'b1;
  endtask

  task automatic csr_write_retry(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit err;
    int cycles;
    bit done;
    done = 1'b0;
    while (!done) csr_access(1'b1, address, data, rdata, err, cycles, done);
    if (err) fail($sformatf("write of 0x%08h to 0x%04h failed", data, address));
    else shadow_write(address, data);
  endtask

  // reads until the domain serves again, and checks the first answer
  task automatic read_when_served(input logic [15:0] address, input real limit_ns, input string what);
    logic [31:0] data;
    logic [31:0] expected;
    bit err;
    int cycles;
    bit done;
    realtime start;
    start = $realtime;
    void'(expected_read(address, expected));
    forever begin
      csr_access(1'b0, address, '0, data, err, cycles, done);
      if (done && !err) begin
        if (data !== expected)
          fail($sformatf("%s: first read of 0x%04h gave 0x%08h, expected 0x%08h", what, address, data, expected));
        return;
      end
      if ($realtime - start > limit_ns) begin
        fail($sformatf("%s: 0x%04h still answers csr_err after %0.0f ns", what, address, limit_ns));
        return;
      end
    end
  endtask

  task automatic read_reset_count(output logic [31:0] data);
    csr_read(ADDR_RESET_COUNT, data);
  endtask

  task automatic expect_count_step(input logic [31:0] count_before, input logic [31:0] count_after, input int field,
                                   input string what);
    int step;
    step = int'(8'(count_after[8*field +: 8] - count_before[8*field +: 8]));
    if (step != 1)
      fail($sformatf("%s: RESET_COUNT field %0d moved by %0d, expected 1 (0x%08h to 0x%08h)", what, field, step,
                     count_before, count_after));
  endtask

  // under 100 ns without an edge no reset, from 145 ns exactly one, between them at most one
  function automatic void expect_band(input logic [31:0] count_before, input logic [31:0] count_after, input int field,
                                      input real gap, input string what);
    int step;
    step = int'(8'(count_after[8*field +: 8] - count_before[8*field +: 8]));
    if ((gap < CARRY_ON_NS && step != 0) || (gap >= CERTAIN_STOP_NS && step != 1) || step > 1)
      fail($sformatf("%s: RESET_COUNT field %0d moved by %0d after %0.1f ns without an edge (0x%08h to 0x%08h)", what,
                     field, step, gap, count_before, count_after), "reset_count");
  endfunction

  // background triggers

  bit traffic_on = 1'b0;
  int traffic_depth = 2;
  int traffic_ground = 2;
  bit traffic_reset = 1'b1;

  task automatic traffic();
    while (traffic_on) begin
      @(posedge rx_clk);
      #2;
      if (traffic_on && trigger_queue.size() < traffic_depth)
        trigger(2'(random_range(0, 3)), traffic_reset, random_labels(traffic_ground));
    end
  endtask

  task automatic start_traffic(input int depth, input int ground_weight, input bit reset_flag);
    traffic_depth = depth;
    traffic_ground = ground_weight;
    traffic_reset = reset_flag;
    traffic_on = 1'b1;
    fork
      traffic();
    join_none
  endtask

  task automatic stop_traffic();
    traffic_on = 1'b0;
    @(posedge rx_clk);
    #3;
    trigger_queue.delete();
  endtask

  task automatic wait_edge_at(input longint target);
    while (rx_edge < target) @(posedge rx_clk);
    #0.5;
  endtask

  // waits for line l to play qubit q (any qubit for -1) past the given pair, and gives up after 20 us
  task automatic wait_pulse(input int l, input int q, input int position, input string what);
    realtime start;
    start = $realtime;
    while (!(run_active[l] && (q < 0 || run_qubit[l] == q) && run_position[l] > position)) begin
      @(posedge tx_clk);
      if ($realtime - start > 20000.0) begin
        fail($sformatf("%s: line %0d plays no pulse of qubit %0d within 20 us", what, l, q));
        return;
      end
    end
  endtask

  // one ground readout after everything is quiet leaves every qubit idle
  task automatic settle_all(input string what);
    wait_quiet(20000.0, what);
    trigger(2'd0, 1'b0, '0);
    wait_quiet(20000.0, what);
  endtask

  // snapshot of what each qubit has seen, for the expectations of directed cases
  int pulses_before [TONES];
  int meas_before [TONES];

  function automatic void mark_counts();
    foreach (pulses_before[q]) begin
      pulses_before[q] = pulses_played[q];
      meas_before[q] = meas_seen[q];
    end
  endfunction

  function automatic void expect_pulses(input int q, input int pulses, input int meas, input string what);
    if (pulses_played[q] - pulses_before[q] != pulses)
      fail($sformatf("%s: qubit %0d played %0d pulses, expected %0d", what, q, pulses_played[q] - pulses_before[q],
                     pulses));
    if (meas >= 0 && meas_seen[q] - meas_before[q] != meas)
      fail($sformatf("%s: qubit %0d named %0d times for re-measurement, expected %0d", what, q,
                     meas_seen[q] - meas_before[q], meas));
  endfunction

  task automatic settle(input int q, input string what);
    trigger(2'd0, 1'b0, '0);
    wait_quiet(20000.0, what);
  endtask

  // readouts: back-to-back 256 and 32 samples with alternating tags and sets

  task automatic test_readouts();
    logic [31:0] data;
    int first;
    watchdog_ns = 2000000.0;
    start_block();
    keep_samples = 1'b1;
    load_random_config(32, 8);
    throughput_check = 1'b1;

    // bit 10 clear in tone 4, with low bits that leave many phases just below a step of the table index
    csr_write(ADDR_FREQ + 16'd4, 32'h1e2a_aa00);

    for (int n = 0; n < 4; n++) trigger(2'(n), 1'b0, '1);
    wait_quiet(20000.0, "256-sample readouts");
    check_points();

    csr_write(ADDR_READOUT_LEN, 32'd32);
    for (int n = 0; n < 10; n++) trigger(2'(n % 4), 1'b0, '1);
    wait_quiet(20000.0, "32-sample readouts");
    check_points();

    // length and frequency written while a readout integrates
    csr_write(ADDR_READOUT_LEN, 32'd256);
    first = accepted_count;
    trigger(2'd3, 1'b0, '1);
    wait_accepted(first + 1, 5000.0);
    csr_write(ADDR_READOUT_LEN, 32'd32);
    csr_write(ADDR_FREQ + 16'd5, random_word());
    trigger(2'd2, 1'b0, '1);
    trigger(2'd1, 1'b0, '1);
    wait_quiet(20000.0, "length changes");
    check_points();
    csr_write(ADDR_READOUT_LEN, 32'd200);
    trigger(2'd0, 1'b0, '1);
    wait_quiet(20000.0, "200 samples");

    // part of each kernel reloaded
    for (int t = 0; t < TONES; t++)
      for (int w = 0; w < 8; w++)
        csr_write(ADDR_KERNEL + 16'(256 * t + 8 * random_range(0, 31)), random_word());
    csr_write(ADDR_READOUT_LEN, 32'd256);
    for (int n = 0; n < 3; n++) trigger(2'(n + 1), 1'b0, '1);
    wait_quiet(20000.0, "256-sample readouts, new kernels");
    check_points();
    csr_write(ADDR_READOUT_LEN, 32'd32);
    for (int n = 0; n < 6; n++) trigger(2'(n % 4), 1'b0, '1);
    wait_quiet(20000.0, "32-sample readouts, new kernels");
    check_points();
    csr_read(ADDR_READOUT_LEN, data);
    if (data != 32'd32) fail($sformatf("READOUT_LEN reads %0d, expected 32", data));

    for (int label = 0; label < 3; label++)
      if (label_counts[label] == 0) fail($sformatf("bench: no label %0d in the readouts, vary the data", label));
    readouts_near_lines();
    finish_run(20000.0);
  endtask

  // b = 0x0c00 takes Booth digit 0 in row 4 and -1 in row 5, so a wrong +1 in either row moves d by 256
  // or 1024. only sample 0, (2047, 0) at phase 0, is driven, and word 0 of each kernel puts its point 32
  // or 64 from one of the two lines, with pq 0 or 1
  task automatic readouts_near_lines();
    logic [31:0] weight [TONES] = '{32'h0000_1ffd, 32'h0000_200e, 32'h0000_4003, 32'h0000_4013,
                                    32'h0009_1e7d, 32'h0009_1e8d, 32'h0009_3d02, 32'h0009_3d12};
    int near_label [TONES] = '{GROUND, EXCITED, EXCITED, LEAKED, GROUND, EXCITED, EXCITED, LEAKED};
    logic [2*TONES-1:0] labels;
    int q;
    phase("points next to the decision lines");
    for (int k = 0; k < TONES; k++) begin
      csr_write(ADDR_BOUNDARY + 16'(64 + 3 * k), {16'h0c00, 16'sd64});
      csr_write(ADDR_BOUNDARY + 16'(64 + 3 * k + 1), {16'sd32, -16'sd1});
      csr_write(ADDR_BOUNDARY + 16'(64 + 3 * k + 2), {-16'sd1, 16'h0c00});
      exact_i[k] = '0;
      exact_q[k] = '0;
    end
    exact_i[0] = 12'sd2047;
    adc_mode = 3;
    for (int order = 0; order < 2; order++) begin
      for (int k = 0; k < TONES; k++) begin
        q = order == 0 ? k : TONES - 1 - k;
        csr_write(ADDR_KERNEL + 16'(256 * q), weight[k]);
        labels[2*q +: 2] = 2'(near_label[k]);
      end
      trigger(2'd2, 1'b0, labels);
      wait_quiet(20000.0, "points next to the decision lines");
    end
    check_points();
  endtask

  // active reset: pulses, retries, re-measurement marks

  task automatic test_active_reset();
    int first;
    watchdog_ns = 600000.0;
    start_block();
    load_controlled(32);
    load_pulses(3, 2);
    csr_write(ADDR_RESET_ENABLE, 32'hff);
    csr_write(ADDR_RETRY_LIMIT, 32'd3);
    throughput_check = 1'b1;

    // pi pulse, then ground
    mark_counts();
    trigger(2'd0, 1'b1, labels_with(0, EXCITED));
    wait_quiet(20000.0, "pi pulse");
    check_reset_status();
    settle(0, "pi pulse, ground");
    expect_pulses(0, 1, 1, "pi pulse");
    check_reset_status();

    // 1-2 and pi pulse back to back
    mark_counts();
    trigger(2'd1, 1'b1, labels_with(3, LEAKED));
    wait_quiet(20000.0, "1-2 pulse");
    settle(3, "1-2 pulse, ground");
    expect_pulses(3, 1, 1, "1-2 pulse");

    // both qubits of one line in one readout
    mark_counts();
    trigger(2'd2, 1'b1, labels_with(4, EXCITED, 5, LEAKED));
    wait_quiet(20000.0, "both qubits of line 2");
    settle(4, "line 2, ground");
    expect_pulses(4, 1, 1, "line 2 even qubit");
    expect_pulses(5, 1, 1, "line 2 odd qubit");

    // retry limit
    csr_write(ADDR_RETRY_LIMIT, 32'd2);
    mark_counts();
    trigger(2'd0, 1'b1, labels_with(6, EXCITED));
    wait_quiet(20000.0, "retry, first round");
    trigger(2'd0, 1'b0, labels_with(6, LEAKED));
    wait_quiet(20000.0, "retry, second round");
    trigger(2'd0, 1'b0, labels_with(6, EXCITED));
    wait_quiet(20000.0, "retry, at the limit");
    expect_pulses(6, 2, 2, "retry limit");
    if (!seq.failed[6]) fail("bench: qubit 6 should have failed at the retry limit");
    check_reset_status();
    csr_write(ADDR_RESET_STATUS, 32'(1) << 22);
    check_reset_status();

    // a readout that integrates while the pulse plays is not the re-measurement
    csr_write(ADDR_RETRY_LIMIT, 32'd3);
    set_pulse(1, 64, 96, 96 + 64, 2);
    mark_counts();
    trigger(2'd0, 1'b1, labels_with(1, EXCITED));
    wait_pulse(0, 1, 0, "long pulse of qubit 1");
    while (run_active[0] && run_position[0] < run_pairs[0].size() - 40) begin
      if (trigger_queue.size() == 0) trigger(2'd1, 1'b1, labels_with(1, EXCITED));
      @(posedge tx_clk);
    end
    wait_quiet(20000.0, "readouts during a pulse");
    settle(1, "long pulse, ground");
    expect_pulses(1, 1, 1, "readouts during a pulse");
    load_pulses(3, 2);

    // two marked readouts back to back: the first requests a pulse and clears the second's mark
    csr_write(ADDR_RETRY_LIMIT, 32'd5);
    set_pulse(2, 0, 1, 32, 2);
    mark_counts();
    trigger(2'd0, 1'b1, labels_with(2, EXCITED));
    wait_quiet(20000.0, "first pulse of qubit 2");
    trigger(2'd0, 1'b0, labels_with(2, EXCITED));
    trigger(2'd0, 1'b0, labels_with(2, EXCITED));
    wait_quiet(20000.0, "two marked readouts");
    settle(2, "qubit 2, ground");
    expect_pulses(2, 2, 2, "mark cleared by a request");
    load_pulses(3, 2);

    kinds_across_rx_pause();

    // every qubit, random labels, back to back until all are idle
    mark_counts();
    for (int n = 0; n < 16; n++) trigger(2'(n % 4), 1'b1, random_labels(2));
    wait_quiet(40000.0, "random labels");
    for (int n = 0; n < 4; n++) trigger(2'd0, 1'b0, random_labels(3));
    wait_quiet(40000.0, "random labels, retries");
    trigger(2'd0, 1'b0, '0);
    wait_quiet(20000.0, "random labels, ground");
    check_reset_status();
    for (int q = 0; q < TONES; q++)
      if (seq.state[q] != QUBIT_IDLE) fail($sformatf("bench: qubit %0d not idle after the ground readout", q));
    finish_run(20000.0);
  endtask

  // A pulse request and its kind cross to tx together, and a pause of rx_clk under 100 ns is no stop, so a
  // pause that starts after the edge at which the request rises must not change what tx plays. The requests
  // of a readout rise TONES + 11 edges after the holding edge, where the feedback budget of the specification
  // puts them, and the pause starts after one of the five edges around it. Each qubit asks for pi and 1-2
  // pulses in turn, so that every request differs in kind from the one before
  task automatic kinds_across_rx_pause();
    readout_entry r;
    int first;
    phase("pulse kinds across an rx_clk pause at the request");
    for (int q = 0; q < TONES; q++)
      for (int offset = TONES + 8; offset <= TONES + 12; offset++) begin
        mark_counts();
        first = accepted_count;
        trigger(2'd0, 1'b1, labels_with(q, offset % 2 == 0 ? EXCITED : LEAKED));
        wait_accepted(first + 1, 5000.0);
        r = unrecorded[$];
        wait_edge_at(r.last_edge + HOLD_EDGES + offset);
        rx_hold = 1'b1;
        #45;
        rx_hold = 1'b0;
        wait_quiet(20000.0, "pulse kind across an rx_clk pause");
        settle(q, "pulse kind across an rx_clk pause, ground");
        expect_pulses(q, 1, 1, $sformatf("pulse kind across an rx_clk pause after edge %0d", offset));
      end
  endtask

  // memories and registers

  task automatic check_reset_values();
    logic [31:0] data;
    csr_check(ADDR_ID);
    csr_check(ADDR_CLOCK_CONTROL);
    csr_check(ADDR_SCRATCH);
    csr_check(ADDR_READOUT_LEN);
    csr_check(ADDR_RESET_ENABLE);
    csr_check(ADDR_RETRY_LIMIT);
    for (int t = 0; t < TONES; t++) csr_check(ADDR_FREQ + 16'(t));
    for (int q = 0; q < 2 * TONES; q++) csr_check(ADDR_PULSE + 16'(q));
    csr_read(ADDR_RESET_STATUS, data);
    if (data !== '0) fail($sformatf("RESET_STATUS is 0x%08h after reset", data));
    csr_read(ADDR_RESET_COUNT, data);
    if (data !== '0) fail($sformatf("RESET_COUNT is 0x%08h after reset", data));
    csr_read(ADDR_STATUS, data);
    if (data[5:0] !== 6'b001111 || data[12:8] !== 5'd0 || data[31:13] !== '0 || data[7:6] !== '0)
      fail($sformatf("STATUS is 0x%08h with every clock running, expected 0x0000000f", data));
  endtask

  task automatic test_memories();
    logic [31:0] data;
    logic [31:0] rdata;
    logic [31:0] old_word;
    logic [31:0] new_word;
    bit err;
    int cycles;
    bit done;
    int first;
    int word;
    int lengths [7] = '{0, 31, 32, 100, 256, 257, 511};
    logic [15:0] unmapped [14] = '{16'h0005, 16'h0fff, 16'h1004, 16'h100f, 16'h1018, 16'h101f, 16'h1030,
                                   16'h1033, 16'h2010, 16'h3000, 16'h4800, 16'h5100, 16'h6800, 16'hffff};
    watchdog_ns = 2000000.0;
    start_block();

    // reset values and read-write registers
    for (int t = 0; t < TONES; t++) csr_check(ADDR_POINT + 16'(2 * t));
    check_reset_values();
    for (int n = 0; n < 3; n++) begin
      csr_write(ADDR_SCRATCH, random_word());
      csr_check(ADDR_SCRATCH);
    end
    foreach (lengths[index]) begin
      csr_write(ADDR_READOUT_LEN, 32'(lengths[index]) | (random_word() & 32'hffff_fe00));
      csr_check(ADDR_READOUT_LEN);
    end
    for (int value = 0; value < 16; value += 5) begin
      csr_write(ADDR_RETRY_LIMIT, 32'(value) | (random_word() & 32'hffff_fff0));
      csr_check(ADDR_RETRY_LIMIT);
    end
    csr_write(ADDR_RESET_ENABLE, random_word());
    csr_check(ADDR_RESET_ENABLE);
    for (int t = 0; t < TONES; t++) begin
      csr_write(ADDR_FREQ + 16'(t), random_word());
      csr_check(ADDR_FREQ + 16'(t));
    end
    for (int q = 0; q < 2 * TONES; q++) begin
      csr_write(ADDR_PULSE + 16'(q), random_word());
      csr_check(ADDR_PULSE + 16'(q));
    end
    csr_write(ADDR_CLOCK_CONTROL, 32'hffff_fffc);
    csr_check(ADDR_CLOCK_CONTROL);
    csr_write(ADDR_RESET_STATUS, 32'hffff_ffff);
    csr_read(ADDR_RESET_STATUS, data);
    if (data !== '0) fail($sformatf("RESET_STATUS is 0x%08h with no reset run", data));

    // failed accesses
    csr_expect_error(1'b1, ADDR_ID, random_word(), "read-only");
    csr_expect_error(1'b1, ADDR_STATUS, random_word(), "read-only");
    csr_expect_error(1'b1, ADDR_RESET_COUNT, random_word(), "read-only");
    csr_expect_error(1'b1, ADDR_POINT, random_word(), "read-only");
    csr_expect_error(1'b1, ADDR_POINT + 16'(2 * TONES - 1), random_word(), "read-only");
    foreach (unmapped[index]) begin
      if (address_mapped(unmapped[index])) fail("bench: address list");
      csr_expect_error(1'b0, unmapped[index], '0, "not mapped");
      csr_expect_error(1'b1, unmapped[index], random_word(), "not mapped");
    end
    csr_check(ADDR_ID);
    for (int t = 0; t < TONES; t++) csr_check(ADDR_FREQ + 16'(t));
    for (int q = 0; q < 2 * TONES; q++) csr_check(ADDR_PULSE + 16'(q));
    for (int t = 0; t < TONES; t++) csr_check(ADDR_POINT + 16'(2 * t + 1));
    csr_check(ADDR_SCRATCH);
    idle_pins_ignored();

    // every memory: the first and last words and one between, each word holding its own address
    for (int t = 0; t < TONES; t++)
      for (int w = 0; w < 256; w += (w < 2 || w > 253) ? 1 : 126)
        csr_write(ADDR_KERNEL + 16'(256 * t + w), {16'(256 * t + w), random_word() & 32'hffff});
    for (int w = 0; w < 256; w += (w < 4 || w > 251) ? 1 : 31)
      csr_write(ADDR_BOUNDARY + 16'(w), {16'(w), random_word() & 32'hffff});
    for (int l = 0; l < LINES; l++)
      for (int w = 0; w < 512; w += (w < 2 || w > 509) ? 1 : 254)
        csr_write(ADDR_PULSE_MEMORY + 16'(512 * l + w), {16'(512 * l + w), random_word() & 32'hffff});
    for (int t = 0; t < TONES; t++)
      for (int w = 0; w < 256; w += (w < 2 || w > 253) ? 1 : 126)
        csr_check(ADDR_KERNEL + 16'(256 * t + w));
    for (int w = 0; w < 256; w += (w < 4 || w > 251) ? 1 : 31)
      csr_check(ADDR_BOUNDARY + 16'(w));
    for (int l = 0; l < LINES; l++)
      for (int w = 0; w < 512; w += (w < 2 || w > 509) ? 1 : 254)
        csr_check(ADDR_PULSE_MEMORY + 16'(512 * l + w));

    // pulse memory loaded and read back while a 256-pair pulse plays on its line
    shadow_chip_reset();
    chip_reset(100.0);
    wait_ready(5000.0);
    load_controlled(32);
    for (int j = 0; j < 256; j += (j < 4 || (j >= 196 && j < 202)) ? 1 : 16) load_pair(0, j);
    csr_write(ADDR_PULSE + 16'd0, 32'hff00);
    csr_write(ADDR_RESET_ENABLE, 32'h1);
    mark_counts();
    trigger(2'd0, 1'b1, labels_with(0, EXCITED));
    wait_pulse(0, 0, 20, "256-pair pulse");
    word = 2 * 200;
    old_word = pulse_shadow[0][word];
    new_word = ~old_word;
    first = int'($realtime);
    csr_access(1'b1, ADDR_PULSE_MEMORY + 16'(word), new_word, rdata, err, cycles, done);
    if (!done || err) fail("posted pulse-memory write failed while its line played");
    else shadow_write(ADDR_PULSE_MEMORY + 16'(word), new_word);
    note($sformatf("posted pulse-memory write acknowledged after %0d reg_clk cycles", cycles));
    if (!run_active[0]) fail("bench: the pulse ended before the posted write was acknowledged");
    csr_access(1'b0, ADDR_PULSE_MEMORY + 16'(word), '0, rdata, err, cycles, done);
    if (!done || err) fail("pulse-memory read failed while its line played");
    else begin
      if (rdata !== new_word)
        fail($sformatf("pulse-memory read after a posted write gave 0x%08h, expected 0x%08h", rdata, new_word));
      if (csr_ack_time < line_idle_since[0] || run_active[0])
        fail("pulse-memory read answered while its line played");
    end
    $display("FIGURE pulse_read_wait_cycles %0d", cycles);
    wait_quiet(20000.0, "256-pair pulse");
    expect_pulses(0, 1, 1, "256-pair pulse");
    for (int w = 0; w < 512; w += 32)
      if (pulse_known[0][w]) csr_check(ADDR_PULSE_MEMORY + 16'(w));
    csr_check(ADDR_PULSE_MEMORY + 16'(word));
    settle(0, "256-pair pulse, ground");

    // two writes while the line plays: the second waits for the write slot
    trigger(2'd0, 1'b1, labels_with(0, EXCITED));
    wait_pulse(0, 0, 20, "256-pair pulse");
    csr_write(ADDR_PULSE_MEMORY + 16'd10, 32'h1234_5679);
    csr_write(ADDR_PULSE_MEMORY + 16'd11, 32'h89ab_cdef);
    wait_quiet(20000.0, "second posted write");
    csr_check(ADDR_PULSE_MEMORY + 16'd10);
    csr_check(ADDR_PULSE_MEMORY + 16'd11);
    settle(0, "second posted write, ground");

    readback_at_pulse_start();
    readback_behind_requests();

    // kernel words written while a readout reads them
    load_random_config(16, 4, 64);
    csr_write(ADDR_READOUT_LEN, 32'd64);
    keep_samples = 1'b1;
    for (int n = 0; n < 2; n++) begin
      first = accepted_count;
      trigger(2'(n), 1'b0, '1);
      wait_accepted(first + 1, 5000.0);
      for (int k = 0; k < 3; k++)
        csr_write(ADDR_KERNEL + 16'(256 * (2 * k + n % 2) + 8 + 16 * k + 4 * n), random_word());
      wait_quiet(20000.0, "kernel written during a readout");
      check_points();
    end
    finish_run(20000.0);
  endtask

  // a write held on the pins with csr_req low, one register or word of each domain
  task automatic idle_pins_ignored();
    logic [15:0] targets [5] = '{ADDR_SCRATCH, ADDR_RESET_ENABLE, ADDR_KERNEL + 16'h305, ADDR_PULSE + 16'd3,
                                 ADDR_PULSE_MEMORY + 16'h2c1};
    phase("register pins between accesses");
    foreach (targets[index]) begin
      csr_write(targets[index], random_word() | 32'h1);
      csr_hold_off = 1'b1;
      wait (!csr_busy);
      @(posedge reg_clk);
      #1;
      csr_we = 1'b1;
      csr_addr = targets[index];
      csr_wdata = random_word() & 32'hfffe;
      wait_reg(40);
      csr_hold_off = 1'b0;
      csr_check(targets[index]);
    end
  endtask

  // A read of line 0's memory is sent from SEND_FIRST_NS after the holding edge of an excited readout of
  // qubit 0 on, in steps of a ninth of the reg_clk period, so that tx takes it before, while and after the
  // pulse request reaches the idle line. The host raises csr_req just after a reg_clk edge, so each step is
  // made by accepting the trigger at the rx_clk edge that puts the holding edge at the right phase. The pulse
  // must start within the feedback bound, as without the read, and the read must still return its word
  // within the bound of the register port
  localparam real SEND_FIRST_NS = 50.0;
  localparam int SEND_POINTS = 23;
  localparam real SEND_STEP_NS = REG_PERIOD / 9.0;
  // from the call of trigger to the accepting edge while seq_trig_ready is high
  localparam int ACCEPT_EDGES = 2;

  // signed distance of a send time from the nearest csr_req rise, 1 ns after a reg_clk edge
  function automatic real send_miss(input realtime send);
    real since;
    since = send - 1.0 - reg_last_time;
    return since - REG_PERIOD * $floor(since / REG_PERIOD + 0.5);
  endfunction

  task automatic readback_at_pulse_start();
    logic [15:0] address;
    logic [31:0] rdata;
    bit err;
    int cycles;
    bit done;
    int first;
    longint base;
    realtime base_time;
    int ahead;
    real target;
    real miss;
    realtime predicted;
    longint hold;
    realtime hold_time;
    realtime send_time;
    real offset;
    real took;
    phase("readback meeting a pulse request on an idle line");
    address = ADDR_PULSE_MEMORY + 16'd2;
    csr_write(address, 32'h5a5a_0f0f);
    set_pulse(0, 8, 16, 40, 1);
    csr_write(ADDR_RESET_ENABLE, 32'h1);
    for (int point = 0; point < SEND_POINTS; point++) begin
      target = SEND_FIRST_NS + SEND_STEP_NS * point;

      // of nine rx_clk edges, the one whose holding edge lies closest to a send time at the target
      base = rx_edge;
      base_time = rx_last_time;
      ahead = 20;
      miss = REG_PERIOD;
      for (int n = 20; n < 29; n++) begin
        predicted = base_time + rx_period * real'(n + ACCEPT_EDGES + readout_len - 1 + HOLD_EDGES);
        if (send_miss(predicted + target) * send_miss(predicted + target) < miss * miss) begin
          miss = send_miss(predicted + target);
          ahead = n;
        end
      end

      mark_counts();
      feedback_count = 0;
      feedback_figure_window = 1'b1;
      first = accepted_count;
      wait_edge_at(base + ahead);
      trigger(2'd0, 1'b1, labels_with(0, EXCITED));
      wait_accepted(first + 1, 5000.0);
      hold = unrecorded[$].last_edge + HOLD_EDGES;
      wait_edge_at(hold);
      hold_time = rx_time_of(hold);
      send_time = hold_time + target - send_miss(hold_time + target);
      #(send_time - 6.0 - $realtime);
      csr_access(1'b0, address, '0, rdata, err, cycles, done);
      offset = csr_request_time - hold_time;
      took = csr_ack_time - csr_request_time;
      if (offset < target - SEND_STEP_NS / 2.0 - 0.1 || offset > target + SEND_STEP_NS / 2.0 + 0.1)
        fail($sformatf("bench: read sent %0.1f ns after the holding edge, aimed at %0.1f ns", offset, target));
      if (!done || err) fail($sformatf("read of line 0's memory sent %0.1f ns after the holding edge failed", offset));
      else if (rdata !== pulse_shadow[0][2])
        fail($sformatf("read of line 0's memory sent %0.1f ns after the holding edge gave 0x%08h, expected 0x%08h",
                       offset, rdata, pulse_shadow[0][2]));
      else if (took > READBACK_LIMIT_NS)
        fail($sformatf("read of line 0's memory sent %0.1f ns after the holding edge answered after %0.0f ns",
                       offset, took));

      wait_quiet(20000.0, "readback at a pulse start");
      expect_pulses(0, 1, 1, "readback at a pulse start");
      if (feedback_count != 1)
        fail($sformatf("bench: the pulse of the read sent %0.1f ns after the holding edge was not timed", offset));
      note($sformatf("read sent %0.1f ns after the holding edge and answered after %0.0f ns, first sample after %0.1f ns",
                     offset, took, run_start_time[0] - hold_time));
      feedback_figure_window = 1'b0;
      settle(0, "readback at a pulse start, ground");
    end
  endtask

  // the chip sequencer answers every re-measurement request at once
  bit meas_answer = 1'b0;

  task automatic answer_meas(input logic [1:0] set, input logic [2*TONES-1:0] labels);
    while (meas_answer) begin
      @(posedge rx_clk);
      #0.5;
      if (meas_answer && seq_meas_valid === 1'b1) trigger(set, 1'b0, labels);
    end
  endtask

  // Every qubit asks a 1-2 and pi pulse of 512 pairs, and each re-measurement reads excited and asks a pi pulse
  // of 256 pairs, which reaches the line while the other qubit plays. For about 80 us no line is left without
  // a request, and a readback of line 1's memory must still be answered within 515 tx_clk cycles, with the
  // pulse entries served as usual after it and every held request played
  task automatic readback_behind_requests();
    localparam int LINE = 1;
    phase("readback while requests keep its line busy");
    for (int q = 0; q < TONES; q++) begin
      csr_write(ADDR_PULSE + 16'(2 * q), {16'd0, 8'd255, 8'(128 * (q % 2))});
      csr_write(ADDR_PULSE + 16'(2 * q + 1), {16'd0, 8'd255, 8'(128 * (q % 2) + 64)});
    end
    for (int l = 0; l < LINES; l++)
      for (int pair = 0; pair < 256; pair += 64) begin
        load_pair(l, pair);
        load_pair(l, (pair + 255) % 256);
      end

    // set 2 labels every qubit leaked and set 0 every qubit excited, whatever the point
    for (int q = 0; q < TONES; q++) begin
      for (int w = 0; w < 3; w++) csr_write(ADDR_BOUNDARY + 16'(64 + 3 * q + w), 32'h0);
      csr_write(ADDR_BOUNDARY + 16'(3 * q), 32'h0);
      csr_write(ADDR_BOUNDARY + 16'(3 * q + 1), 32'h0000_0001);
      csr_write(ADDR_BOUNDARY + 16'(3 * q + 2), 32'hffff_0000);
    end
    csr_write(ADDR_RESET_ENABLE, 32'(1 << TONES) - 32'd1);
    csr_write(ADDR_RETRY_LIMIT, 32'd15);

    mark_counts();
    meas_answer = 1'b1;
    fork
      answer_meas(2'd0, labels_all(EXCITED));
    join_none
    trigger(2'd2, 1'b1, labels_all(LEAKED), 1'b1);
    wait_pulse(LINE, 2 * LINE, 300, "1-2 and pi pulse ahead of the readback");
    longest_readback = 0.0;
    csr_check(ADDR_PULSE_MEMORY + 16'(512 * LINE + 2 * 64));
    note($sformatf("readback behind the busy line answered after %0.0f ns", longest_readback));
    repeat (4) csr_check(ADDR_PULSE + 16'(4 * LINE));
    wait_quiet(150000.0, "readback while requests keep its line busy");
    meas_answer = 1'b0;
    for (int q = 0; q < TONES; q++) expect_pulses(q, 15, 15, "fifteen rounds behind a readback");
    check_reset_status();
    csr_write(ADDR_RESET_STATUS, ((32'd1 << TONES) - 32'd1) << 16);
    check_reset_status();

    for (int q = 0; q < TONES; q++) begin
      csr_write(ADDR_BOUNDARY + 16'(3 * q), {16'sd0, 16'sd64});
      csr_write(ADDR_BOUNDARY + 16'(3 * q + 1), {16'sd32, -16'sd1});
      csr_write(ADDR_BOUNDARY + 16'(3 * q + 2), {-16'sd1, 16'sd0});
    end
    csr_write(ADDR_RETRY_LIMIT, 32'd3);
    csr_write(ADDR_RESET_ENABLE, 32'h1);
  endtask

  // result backpressure

  task automatic test_backpressure();
    logic [31:0] data;
    logic [31:0] offered;
    int first;
    watchdog_ns = 600000.0;
    start_block();
    load_controlled(32);

    // 20 triggers with results held: the 17th waits
    res_ready_low = 1'b1;
    first = accepted_count;
    for (int n = 0; n < 20; n++) trigger(2'(n % 4), 1'b0, '1);
    wait_accepted(first + 16, 20000.0);
    #3000;
    if (accepted_count != first + 16)
      fail($sformatf("%0d triggers accepted with results held, the FIFO holds 16", accepted_count - first));
    if (seq_trig_ready !== 1'b0) fail("seq_trig_ready high with the result FIFO full");
    csr_read(ADDR_STATUS, data);
    if (data[12:8] != 5'd16) fail($sformatf("STATUS shows %0d records in the FIFO, expected 16", data[12:8]));
    res_ready_low = 1'b0;
    wait_quiet(20000.0, "FIFO full");

    // a record waiting at the port when reg_clk stops is offered again
    for (int k = 0; k < 3; k++) begin
      res_ready_low = 1'b1;
      first = records_taken;
      for (int n = 0; n < 3; n++) trigger(2'(n), 1'b0, '1);
      while (res_valid !== 1'b1) @(posedge reg_clk);
      wait_reg(4 + 3 * k);
      offered = res_data;
      stop_reg_for(300.0 + 150.0 * k);
      repeat (60) begin
        @(posedge reg_clk);
        if (res_valid === 1'b1) break;
      end
      if (res_valid !== 1'b1) fail("no record offered after a reg_clk stop");
      else if (res_data !== offered)
        fail($sformatf("record 0x%08h at the port before a reg_clk stop, 0x%08h after", offered, res_data));
      res_ready_low = 1'b0;
      wait_quiet(20000.0, "reg_clk stop with a record waiting");
      if (records_taken - first != 3) fail($sformatf("%0d records after a reg_clk stop, expected 3", records_taken - first));
    end

    // res_ready rises during a reg stop that a partner reports during the stop, with a record on offer. The
    // kept port transfers it at the first edge back, once, and offers the next record after the reset
    phase("record taken at the first edge after a reported reg stop");
    for (int k = 0; k < 2; k++) begin
      res_ready_low = 1'b1;
      first = records_taken;
      for (int n = 0; n < 2; n++) trigger(2'(n + k), 1'b0, '1);
      do begin
        @(posedge reg_clk);
        #0.5;
      end while (res_valid !== 1'b1);
      offered = res_data;
      repeat (k) begin
        @(posedge reg_clk);
        #0.5;
      end
      reg_stop_begin();
      res_ready_low = 1'b0;
      #(350.0 + 200.0 * k + REG_PERIOD - 1.5);
      check_reg_stopped();
      #1;
      reg_stop_end();
      @(posedge reg_clk);
      #0.5;
      if (records_taken - first != 1 || last_record !== offered)
        fail($sformatf("record 0x%08h offered across a reported reg stop not taken at the first edge back", offered));
      if (res_valid !== 1'b0) fail("res_valid did not fall at the first edge after a reported reg stop");
      wait_quiet(20000.0, "record taken at the first edge after a reg stop");
      if (records_taken - first != 2 || record_takes[offered] != 1)
        fail($sformatf("%0d records after a record taken at the first edge after a reg stop, and 0x%08h taken %0d times, expected 2 and once",
                       records_taken - first, offered, record_takes[offered]));
    end

    // ready in random cycles, with active reset running
    load_pulses(3, 2);
    csr_write(ADDR_RESET_ENABLE, 32'hff);
    res_ready_random = 1'b1;
    for (int n = 0; n < 30; n++) trigger(2'(n % 4), 1'b1, random_labels(2));
    wait_quiet(40000.0, "random res_ready");

    // full FIFO again, then reg_clk stops while it is full
    res_ready_random = 1'b0;
    res_ready_low = 1'b1;
    first = accepted_count;
    for (int n = 0; n < 18; n++) trigger(2'(n % 4), 1'b0, '1);
    wait_accepted(first + 16, 20000.0);
    stop_reg_for(600.0);
    #2000;
    if (accepted_count != first + 16)
      fail($sformatf("%0d triggers accepted across a reg_clk stop with the FIFO full", accepted_count - first));
    res_ready_low = 1'b0;
    finish_run(20000.0);
  endtask

  // each domain reset alone in mid-traffic

  task automatic test_domain_resets();
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [31:0] status;
    logic [31:0] rdata;
    bit err;
    int cycles;
    bit done;
    watchdog_ns = 800000.0;
    start_block();
    load_controlled(32);
    load_pulses(3, 2);
    csr_write(ADDR_RESET_ENABLE, 32'hff);
    for (int t = 0; t < TONES; t++) csr_write(ADDR_FREQ + 16'(t), 32'h0);
    csr_write(ADDR_SCRATCH, random_word());
    res_ready_random = 1'b1;
    start_traffic(2, 2, 1'b1);
    #3000;

    // rx
    for (int k = 0; k < 3; k++) begin
      phase($sformatf("rx reset %0d", k));
      read_reset_count(count_before);
      fork
        stop_rx_for(500.0 + 200.0 * k);
        begin
          #350;
          csr_read(ADDR_STATUS, status);
          if (status[0] !== 1'b0 || status[2] !== 1'b0)
            fail($sformatf("STATUS 0x%08h during an rx_clk stop, bits 0 and 2 should be low", status));
          stopped_access(ADDR_READOUT_LEN, "rx_clk stopped");
        end
      join
      read_when_served(ADDR_READOUT_LEN, 5000.0, "after rx reset");
      #1500;
      read_reset_count(count_after);
      expect_count_step(count_before, count_after, 0, "rx reset");
    end

    // tx, with a pulse playing
    for (int k = 0; k < 3; k++) begin
      phase($sformatf("tx reset %0d", k));
      read_reset_count(count_before);
      wait_pulse(k % LINES, -1, 0, "tx reset in traffic");
      fork
        stop_tx_for(400.0 + 150.0 * k);
        begin
          #350;
          csr_read(ADDR_STATUS, status);
          if (status[1] !== 1'b0 || status[3] !== 1'b0)
            fail($sformatf("STATUS 0x%08h during a tx_clk stop, bits 1 and 3 should be low", status));
          stopped_access(ADDR_PULSE + 16'd3, "tx_clk stopped");
        end
      join
      read_when_served(ADDR_PULSE + 16'd3, 5000.0, "after tx reset");
      #1500;
      read_reset_count(count_after);
      expect_count_step(count_before, count_after, 1, "tx reset");
    end

    // reg, with an access raised while its clock is stopped
    for (int k = 0; k < 3; k++) begin
      phase($sformatf("reg reset %0d", k));
      read_reset_count(count_before);
      fork
        stop_reg_for(400.0 + 150.0 * k);
        begin
          #200;
          csr_check(ADDR_SCRATCH);
        end
      join
      #1500;
      read_reset_count(count_after);
      expect_count_step(count_before, count_after, 2, "reg reset");
    end
    stop_traffic();
    wait_quiet(20000.0, "domain resets in traffic");

    // stale acknowledge: reg_clk stops while a read crosses into rx, and the next read must get its own data
    phase("stale acknowledge");
    for (int t = 0; t < TONES; t++) csr_write(ADDR_FREQ + 16'(t), random_word());
    for (int k = 0; k < 12; k++) begin
      phase($sformatf("stale acknowledge, stop %0d cycles into the read", k));
      fork
        csr_access(1'b0, ADDR_FREQ + 16'd1, '0, rdata, err, cycles, done);
        begin
          while (csr_req !== 1'b1) @(posedge reg_clk);
          @(posedge reg_clk);
          repeat (k) @(posedge reg_clk);
          #0.5;
          reg_stop_begin();
          #400;
          check_reg_stopped();
          reg_stop_end();
        end
      join
      if (done && (err || rdata !== freq_shadow[1])) fail("read of FREQ 1 before a reg_clk stop gave wrong data");
      read_after_reg_reset(ADDR_FREQ + 16'(2 + k % 6), k);
    end

    // pulse request after an rx reset while the old pulse still plays
    phase("request after an rx reset");
    settle_all("before the request after an rx reset");
    for (int t = 0; t < TONES; t++) csr_write(ADDR_FREQ + 16'(t), 32'h0);
    set_pulse(0, 0, 250, 250, 2);
    res_ready_random = 1'b0;
    mark_counts();
    trigger(2'd0, 1'b1, labels_with(0, EXCITED));
    wait_pulse(0, 0, 0, "old pulse of qubit 0");
    stop_rx_for(350.0);
    #800;
    wait_ready(5000.0);
    trigger(2'd0, 1'b1, labels_with(0, EXCITED, 1, EXCITED));
    wait_quiet(20000.0, "requests after an rx reset");
    expect_pulses(0, 1, 0, "old pulse across an rx reset");
    expect_pulses(1, 1, 1, "other qubit of the line after an rx reset");
    settle(1, "qubit 1, ground");
    mark_counts();
    trigger(2'd0, 1'b1, labels_with(0, EXCITED));
    wait_quiet(20000.0, "new request after the old pulse");
    settle(0, "qubit 0, ground");
    expect_pulses(0, 1, 1, "new request after the old pulse");

    // a pulse that a tx reset cuts off completes as cut off, and its qubit is named once
    phase("pulse of each qubit cut by a tx_clk stop");
    for (int q = 0; q < TONES; q++) begin
      set_pulse(q, 64 * (q % 2), 40, 64 * (q % 2) + 40, 2);
      mark_counts();
      trigger(2'd0, 1'b1, labels_with(q, EXCITED));
      wait_pulse(q / 2, q, 20, "pulse before a tx_clk stop");
      stop_tx_for(400.0);
      wait_quiet(20000.0, $sformatf("pulse of qubit %0d cut by a tx_clk stop", q));
      settle(q, "pulse cut by a tx_clk stop, ground");
      expect_pulses(q, 1, 1, "pulse cut by a tx_clk stop");
    end
    finish_run(20000.0);
  endtask

  // raised once the reg domain has entered its reset, so it is served in the first cycle after the reset
  task automatic read_after_reg_reset(input logic [15:0] address, input int k);
    logic [31:0] rdata;
    bit err;
    int cycles;
    bit done;
    csr_access(1'b0, address, '0, rdata, err, cycles, done);
    if (!done) return;
    if (err) fail($sformatf("read of 0x%04h after a reg reset (stop %0d) failed", address, k));
    else if (rdata !== freq_shadow[address - ADDR_FREQ])
      fail($sformatf("read of 0x%04h after a reg reset (stop %0d cycles into the previous read) gave 0x%08h, expected 0x%08h; the previous read was of 0x1011, which holds 0x%08h",
                     address, k, rdata, freq_shadow[address - ADDR_FREQ], freq_shadow[1]));
  endtask

  // chip reset at its shortest, alone and with stops, and stops in each cycle of a crossing

  task automatic configure_after_reset();
    csr_write(ADDR_READOUT_LEN, 32'd32);
    csr_write(ADDR_RESET_ENABLE, 32'hff);
    for (int q = 0; q < TONES; q++) begin
      csr_write(ADDR_PULSE + 16'(2 * q), {16'd0, 8'd2, 8'(64 * (q % 2))});
      csr_write(ADDR_PULSE + 16'(2 * q + 1), {16'd0, 8'd1, 8'(64 * (q % 2) + 32)});
    end
  endtask

  task automatic test_min_resets();
    logic [31:0] data;
    logic [31:0] rdata;
    bit err;
    int cycles;
    bit done;
    readout_entry r;
    int first;
    watchdog_ns = 800000.0;
    start_block();
    load_controlled(32);
    load_pulses(3, 2);
    csr_write(ADDR_RESET_ENABLE, 32'hff);

    for (int k = 0; k < 6; k++) begin
      phase($sformatf("chip reset %0d", k));
      res_ready_random = 1'b1;
      start_traffic(2, 2, 1'b1);
      #(random_range(300, 2500));
      fork
        begin
          case (k)
            1: stop_rx_for(400.0);
            2: stop_tx_for(400.0);
            3: stop_reg_for(400.0);
            4: fork
                 stop_rx_for(500.0);
                 stop_tx_for(450.0);
                 stop_reg_for(420.0);
               join
            default: ;
          endcase
        end
        begin
          #(k == 0 || k == 5 ? 0 : 150);
          traffic_on = 1'b0;
          host_reset();
          chip_reset(100.0);
          if (!reg_hold) csr_abandon = 1'b0;
        end
      join
      res_ready_random = 1'b0;
      wait_ready(5000.0);
      check_reset_values();
      configure_after_reset();
      for (int n = 0; n < 4; n++) trigger(2'(n), 1'b1, random_labels(2));
      wait_quiet(20000.0, $sformatf("after chip reset %0d", k));
      trigger(2'd0, 1'b0, '0);
      wait_quiet(20000.0, $sformatf("after chip reset %0d, ground", k));
    end

    // a register access in each cycle of its crossing into rx and into tx
    phase("stops in register crossings");
    for (int t = 0; t < TONES; t++) csr_write(ADDR_FREQ + 16'(t), random_word());
    for (int k = 0; k < 8; k++) begin
      fork
        csr_access(1'b0, ADDR_FREQ + 16'(k % TONES), '0, rdata, err, cycles, done);
        begin
          while (csr_req !== 1'b1) @(posedge reg_clk);
          @(posedge reg_clk);
          repeat (k) @(posedge rx_clk);
          stop_rx_for(350.0);
        end
      join
      if (done && !err && rdata !== freq_shadow[k % TONES])
        fail($sformatf("read of FREQ %0d across an rx stop gave 0x%08h", k % TONES, rdata));
      read_when_served(ADDR_FREQ + 16'((k + 1) % TONES), 5000.0, "after a stop in a crossing into rx");
    end
    for (int k = 0; k < 8; k++) begin
      fork
        csr_access(1'b0, ADDR_PULSE + 16'(k), '0, rdata, err, cycles, done);
        begin
          while (csr_req !== 1'b1) @(posedge reg_clk);
          @(posedge reg_clk);
          repeat (k) @(posedge tx_clk);
          stop_tx_for(350.0);
        end
      join
      if (done && !err && rdata !== 32'(pi_entry[k / 2]) && !(k % 2 == 1 && rdata === 32'(ef_entry[k / 2])))
        fail($sformatf("read of a pulse entry across a tx stop gave 0x%08h", rdata));
      read_when_served(ADDR_PULSE + 16'(k + 1), 5000.0, "after a stop in a crossing into tx");
    end

    // a reg stop in each cycle of a record's crossing
    phase("reg stops in record crossings");
    for (int t = 0; t < TONES; t++) csr_write(ADDR_FREQ + 16'(t), 32'h0);
    for (int k = 0; k < 8; k++) begin
      first = accepted_count;
      trigger(2'(k % 4), 1'b0, '1);
      wait_accepted(first + 1, 5000.0);
      r = unrecorded[$];
      wait_edge_at(r.last_edge + HOLD_EDGES);
      repeat (k) @(posedge reg_clk);
      stop_reg_for(350.0);
      wait_quiet(20000.0, $sformatf("reg stop %0d cycles into a record crossing", k));
    end

    // a tx stop in each cycle of a pulse request's crossing
    phase("tx stops in request crossings");
    for (int k = 0; k < 12; k++) begin
      first = accepted_count;
      trigger(2'd0, 1'b1, labels_with(2, EXCITED));
      wait_accepted(first + 1, 5000.0);
      r = unrecorded[$];
      wait_edge_at(r.last_edge + HOLD_EDGES + 14);
      repeat (k) @(posedge tx_clk);
      stop_tx_for(350.0);
      wait_quiet(20000.0, $sformatf("tx stop %0d cycles into a request crossing", k));
      settle(2, "request crossing, ground");
    end

    // an rx stop in each cycle of a pulse completion's crossing
    phase("rx stops in completion crossings");
    for (int k = 0; k < 8; k++) begin
      trigger(2'd0, 1'b1, labels_with(3, EXCITED));
      wait_pulse(1, 3, 0, "completion crossing");
      while (run_active[1]) @(posedge tx_clk);
      repeat (k) @(posedge rx_clk);
      stop_rx_for(350.0);
      wait_ready(5000.0);
      wait_quiet(20000.0, $sformatf("rx stop %0d cycles into a completion crossing", k));
      settle(3, "completion crossing, ground");
    end

    test_mode_sequence();
    finish_run(20000.0);
  endtask

  // test mode with scan_en low: every root gate stays open and every reset follows rst_n, so a stop of any
  // clock or a requested stop resets nothing, and the monitors still report stopped clocks in STATUS

  task automatic chip_reset_in_mode(input bit mode);
    shadow_chip_reset();
    fork
      chip_reset(200.0);
      begin
        #50;
        test_mode = mode;
      end
    join
    wait_ready(5000.0);
  endtask

  task automatic test_mode_sequence();
    int first;
    logic [31:0] status;
    realtime cut_before;
    logic [31:0] rdata;
    bit err;
    int cycles;
    bit done;
    phase("chip reset into test mode");
    chip_reset_in_mode(1'b1);
    #1000;
    check_reset_values();
    configure_after_reset();
    csr_write(ADDR_SCRATCH, 32'h7e57_0001);
    throughput_check = 1'b1;
    mark_counts();
    for (int n = 0; n < 4; n++) trigger(2'(n), 1'b0, '1);
    trigger(2'd0, 1'b1, labels_with(1, EXCITED, 6, LEAKED));
    wait_quiet(20000.0, "readouts in test mode");
    settle(1, "test mode, ground");
    expect_pulses(1, 1, 1, "pi pulse in test mode");
    expect_pulses(6, 1, 1, "1-2 and pi pulse in test mode");
    check_points();
    check_reset_status();
    csr_check(ADDR_SCRATCH);
    csr_check(ADDR_PULSE + 16'd2);
    csr_check(ADDR_PULSE_MEMORY + 16'd2);

    // a requested stop leaves the gate open and tx out of reset, so a request that waited plays after the run
    phase("tx stop requested in test mode");
    request_tx_stop();
    mark_counts();
    first = accepted_count;
    trigger(2'd0, 1'b1, labels_with(4, EXCITED));
    wait_accepted(first + 1, 5000.0);
    while (unrecorded.size() > 0) @(posedge reg_clk);
    #500;
    request_tx_run();
    wait_quiet(20000.0, "tx stop requested in test mode");
    expect_pulses(4, 1, 1, "request across a tx stop in test mode");
    settle(4, "tx stop in test mode, ground");

    // a pulse in flight when tx_clk stops is not cut, the drive outputs hold through the stop, and STATUS shows
    // tx_clk stopped. a pulse that ends before tx is released again after its own stop completes at the release
    phase("tx_clk stop in test mode");
    set_pulse(2, 0, 40, 32, 2);
    mark_counts();
    trigger(2'd0, 1'b1, labels_with(2, EXCITED));
    wait_pulse(1, 2, 30, "pulse before a tx_clk stop in test mode");
    cut_before = cut_time[2];
    fork
      stop_tx_for(400.0);
      begin
        #330;
        csr_read(ADDR_STATUS, status);
        if (status[1] !== 1'b0) fail($sformatf("STATUS 0x%08h during a tx_clk stop in test mode, bit 1 should be low", status));
      end
    join
    wait_quiet(20000.0, "tx_clk stop in test mode");
    expect_pulses(2, 1, 1, "pulse across a tx_clk stop in test mode");
    if (cut_time[2] != cut_before) fail("pulse of qubit 2 cut by a tx_clk stop in test mode");
    settle(2, "tx_clk stop in test mode, ground");

    // rx and reg stops: the outputs hold, the monitors report rx stopped in STATUS, and the block serves on
    phase("rx_clk and reg_clk stops in test mode");
    fork
      stop_rx_for(500.0);
      begin
        #350;
        csr_read(ADDR_STATUS, status);
        if (status[0] !== 1'b0) fail($sformatf("STATUS 0x%08h during an rx_clk stop in test mode, bit 0 should be low", status));
      end
    join
    #1000;
    csr_read(ADDR_STATUS, status);
    if (status[0] !== 1'b1) fail($sformatf("STATUS 0x%08h 1 us after an rx_clk stop in test mode, bit 0 should be high", status));
    res_ready_low = 1'b1;
    trigger(2'd1, 1'b0, '0);
    while (res_valid !== 1'b1) @(posedge reg_clk);
    stop_reg_for(400.0);
    #1000;
    res_ready_low = 1'b0;

    // the host holds a read of kernel word 0 of tone 0, the longest path, across a reg_clk stop, so that its
    // reply comes while released is low. The port holds the answer and raises csr_ack after the release
    fork
      csr_access(1'b0, ADDR_KERNEL, '0, rdata, err, cycles, done);
      begin
        wait (csr_req === 1'b1);
        repeat (3) @(posedge reg_clk);
        pause_reg_for(200.0);
      end
    join
    if (!done || err || rdata !== kernel_shadow[0][0])
      fail($sformatf("read of kernel word 0 of tone 0 across a reg_clk stop in test mode: done %b err %b data 0x%08h",
                     done, err, rdata));
    note($sformatf("read across a reg_clk stop in test mode answered after %0d reg_clk cycles", cycles));
    csr_check(ADDR_SCRATCH);
    csr_check(ADDR_READOUT_LEN);
    mark_counts();
    trigger(2'd0, 1'b1, labels_with(3, EXCITED));
    wait_quiet(20000.0, "rx_clk and reg_clk stops in test mode");
    settle(3, "rx_clk and reg_clk stops in test mode, ground");
    expect_pulses(3, 1, 1, "pulse after rx_clk and reg_clk stops in test mode");

    configuration_across_rx_stops();

    // triggers offered across rx stops in test mode, each stop right after the edge of a readout's sample
    // LEN-1-m. Without the hold of released, seq_trig_ready would rise for the next trigger at the (m+1)th
    // edge back, and a trigger taken there would get no record
    phase("triggers offered across rx stops in test mode");
    for (int m = 3; m <= 9; m += 3) begin
      first = accepted_count;
      for (int n = 0; n < 3; n++) trigger(2'(n), 1'b0, '1);
      do begin
        @(posedge rx_clk);
        #0.5;
      end while (accepted_count == first || rx_edge < unrecorded[$].last_edge - m);
      rx_hold = 1'b1;
      snapshot_rx();
      #(250.0 + 50.0 * m + rx_period - 1.0);
      check_rx_stopped();
      #1;
      rx_hold = 1'b0;
      wait_quiet(20000.0, "triggers offered across an rx stop in test mode");
      if (accepted_count != first + 3)
        fail($sformatf("%0d of 3 triggers offered across an rx stop in test mode accepted", accepted_count - first));
    end

    records_held_by_release();

    // an rx stop request drains rx and shows in STATUS, and rx serves again after the run request
    phase("rx stop requested in test mode");
    request_rx_stop();
    #500;
    request_rx_run();
    #1000;
    csr_check(ADDR_READOUT_LEN);
    mark_counts();
    trigger(2'd1, 1'b1, labels_with(0, EXCITED));
    wait_quiet(20000.0, "rx stop requested in test mode");
    settle(0, "rx stop requested in test mode, ground");
    expect_pulses(0, 1, 1, "pulse after an rx stop request in test mode");

    phase("chip reset back to functional mode");
    throughput_check = 1'b0;
    chip_reset_in_mode(1'b0);
    check_reset_values();
    configure_after_reset();
    trigger(2'd0, 1'b1, labels_with(5, EXCITED));
    wait_quiet(20000.0, "functional mode after test mode");
    settle(5, "functional mode after test mode, ground");
  endtask

  // In test mode a readout whose last label comes while released is low after an rx_clk stop has its record
  // written after the hold, and that record must still carry the readout's own labels. Set 1 is changed so
  // that the ground point of qubit 0 reads excited, while every other point reads as in set 0. Each pair is a
  // readout in set 1 and a readout in set 0 with qubit 0 at ground, so a label of qubit 0 classified with the
  // previous readout's coefficients differs from the true one. The stops put the second readout's last label
  // 4, 8 and 12 edges after the third edge back
  task automatic records_held_by_release();
    readout_entry r;
    int first;
    longint stop_edge;
    phase("records held by the release after rx stops in test mode");
    csr_write(ADDR_BOUNDARY + 16'd33, {16'sd32, 16'sd1});
    for (int k = 0; k < 3; k++) begin
      first = accepted_count;
      trigger(2'd1, 1'b0, labels_with(0, EXCITED));
      trigger(2'd0, 1'b0, labels_with(3, LEAKED));
      wait_accepted(first + 2, 5000.0);
      r = unrecorded[$];
      stop_rx_after(r.last_edge + HOLD_EDGES + 7 - 4 * k, 400.0, stop_edge);
      wait_quiet(20000.0, "record held by the release after an rx stop in test mode");
      if (r.record_kind != 0)
        fail($sformatf("trigger %0d, last label %0d edges after an rx stop in test mode, has %s", r.index,
                       r.last_edge + HOLD_EDGES + 14 - stop_edge, record_name(r)));
    end
    csr_write(ADDR_BOUNDARY + 16'd33, {16'sd32, -16'sd1});
  endtask

  // In test mode an rx_clk stop holds released low while rx runs on, and reg answers an access in flight with
  // csr_err, which may or may not have taken effect. A FREQ write that reaches its tone in that time waits for
  // the release and is then made, so that rx serves the next access. Each write starts its stop a few rx_clk
  // edges later than the one before, so that it meets the low released on the way through the tones. A read
  // taken before a stop writes nothing
  task automatic configuration_across_rx_stops();
    logic [31:0] value;
    logic [31:0] rdata;
    bit err;
    int cycles;
    bit done;
    logic [31:0] expected;
    phase("configuration across rx_clk stops in test mode");
    for (int t = 0; t < TONES; t++) begin
      for (int k = 2; k <= 12; k++) begin
        value = random_word();
        fork
          csr_access(1'b1, ADDR_FREQ + 16'(t), value, rdata, err, cycles, done);
          begin
            while (csr_req !== 1'b1) @(posedge reg_clk);
            @(posedge reg_clk);
            repeat (k) @(posedge rx_clk);
            stop_rx_for(300.0);
          end
        join
        if (!done) fail($sformatf("write of FREQ %0d across an rx_clk stop in test mode not answered", t));
        read_when_served(ADDR_READOUT_LEN, 5000.0,
                         $sformatf("rx after a write of FREQ %0d across an rx_clk stop %0d edges into it in test mode",
                                   t, k));
        if (err) csr_write(ADDR_FREQ + 16'(t), value);
        else shadow_write(ADDR_FREQ + 16'(t), value);
      end
      csr_check(ADDR_FREQ + 16'(t));
    end
    for (int t = 0; t < TONES; t++) csr_write(ADDR_FREQ + 16'(t), 32'h0);

    // the last access to rx before each stop reads a configuration register, with the inverse of its value on
    // the write data pins
    for (int a = 0; a < 3; a++) begin
      void'(expected_read(ADDR_READOUT_LEN + 16'(a), expected));
      csr_access(1'b0, ADDR_READOUT_LEN + 16'(a), ~expected, rdata, err, cycles, done);
      stop_rx_for(300.0);
      #500;
      csr_check(ADDR_READOUT_LEN);
      csr_check(ADDR_RESET_ENABLE);
      csr_check(ADDR_RETRY_LIMIT);
    end
  endtask

  // rx stops between a readout's last sample and its record

  task automatic test_rx_stop_window();
    readout_entry r;
    int first;
    int aborts_before;
    int records_before;
    longint stop_edge;
    watchdog_ns = 900000.0;
    start_block();
    load_controlled(32);
    load_pulses(3, 2);
    csr_write(ADDR_RESET_ENABLE, 32'hff);

    for (int k = 0; k < 24; k++) begin
      first = accepted_count;
      for (int n = 0; n < 3; n++) trigger(2'(n), k % 2, random_labels(2));
      wait_accepted(first + 1, 5000.0);
      r = unrecorded[$];
      wait_edge_at(r.last_edge + k);
      rx_hold = 1'b1;
      hold_triggers = 1'b1;
      stop_edge = rx_edge;
      snapshot_rx();
      #(350.0 + rx_period - 1.0);
      check_rx_stopped();
      #1;
      rx_hold = 1'b0;

      // the rx reset clears the points, whether the readout reached the holding registers before the stop or not
      read_when_served(ADDR_READOUT_LEN, 5000.0, "after an rx stop");
      check_point(k % TONES, $sformatf("rx stop %0d cycles after the last sample of trigger %0d: ",
                                       stop_edge - r.last_edge, r.index));
      hold_triggers = 1'b0;
      wait_quiet(20000.0, $sformatf("rx stop %0d cycles after the last sample", k));
      trigger(2'd0, 1'b0, '0);
      wait_quiet(20000.0, "rx stop window, ground");
    end

    // stop right after the accepting edge
    for (int k = 0; k < 4; k++) begin
      first = accepted_count;
      trigger(2'(k), 1'b1, random_labels(2));
      trigger(2'(k), 1'b1, random_labels(2));
      while (accepted_count < first + 1 + k % 2) begin
        @(posedge rx_clk);
        #0.5;
      end
      rx_hold = 1'b1;
      snapshot_rx();
      #(350.0 + rx_period - 1.0);
      check_rx_stopped();
      #1;
      rx_hold = 1'b0;
      wait_quiet(20000.0, "rx stop after an accepting edge");
      trigger(2'd0, 1'b0, '0);
      wait_quiet(20000.0, "accepting edge, ground");
    end

    // seq_trig_valid rises after the edge that raised seq_trig_ready and stays high across an rx stop that a
    // partner reports during the stop. The kept port takes the trigger at the first edge back, and it gets
    // exactly one abort record and no pulse
    phase("trigger offered across a reported rx stop");
    for (int k = 0; k < 2; k++) begin
      first = accepted_count;
      aborts_before = aborts_taken;
      records_before = records_taken;
      hold_triggers = 1'b1;
      trigger(2'(k + 1), 1'b1, labels_with(2 * k, EXCITED));
      do begin
        @(posedge rx_clk);
        #0.5;
      end while (seq_trig_ready !== 1'b1);
      rx_hold = 1'b1;
      hold_triggers = 1'b0;
      snapshot_rx();
      #(350.0 + 150.0 * k + rx_period - 1.0);
      check_rx_stopped();
      #1;
      rx_hold = 1'b0;
      @(posedge rx_clk);
      #0.5;
      if (accepted_count != first + 1 || last_taken_in_reset == null || last_taken_in_reset.index != first)
        fail("trigger offered across a reported rx stop not taken at the first edge back");
      if (seq_trig_ready !== 1'b0) fail("seq_trig_ready did not fall at the first edge after a reported rx stop");
      wait_quiet(20000.0, "trigger offered across a reported rx stop");
      if (aborts_taken - aborts_before != 1 || records_taken - records_before != 1)
        fail($sformatf("%0d records, %0d of them aborts, for the trigger taken at the first edge after a reported rx stop, expected one abort",
                       records_taken - records_before, aborts_taken - aborts_before));
    end

    labels_across_rx_stops();
    finish_run(20000.0);
  endtask

  // returns the stop's last edge
  task automatic stop_rx_after(input longint target, input real pause, output longint last_edge);
    wait_edge_at(target);
    rx_hold = 1'b1;
    last_edge = rx_edge;
    snapshot_rx();
    #(pause + rx_period - 1.0);
    check_rx_stopped();
    #1;
    rx_hold = 1'b0;
  endtask

  function automatic string record_name(input readout_entry r);
    if (r.record_kind == 0) return "a result record";
    if (r.record_kind == 1) return "an abort record";
    return "no record";
  endfunction

  function automatic void expect_record(input readout_entry r, input int offset, input string what);
    int kind;
    kind = offset >= RECORD_EDGES ? 0 : 1;
    if (r.record_kind != kind) fail($sformatf("%s, expected %s", what, kind == 0 ? "a result record" : "an abort record"));
  endfunction

  // A readout that labels every qubit excited, and a 1 us stop of rx_clk whose last edge steps through 31
  // successive edges after its holding edge H, each offset read from the stop itself. rec_valid rises at
  // H + RECORD_EDGES and the requests are raised to the channel at H + REQUEST_EDGES, so a stop whose last edge
  // comes before the first gives an abort record and no effect, one before the second a result record whose
  // failed bits are set and whose requests the reset drops, and a later one a result record whose pulses play.
  // The sweeps are the re-measurement at a retry limit of 1, which gives up, at a limit of 2, which asks a
  // second pulse, and the start of the reset
  task automatic labels_across_rx_stops();
    readout_entry r;
    int first;
    int offset;
    longint stop_edge;
    logic [31:0] status;
    logic [31:0] expected;
    logic [31:0] all_failed;
    int results;
    string what;
    all_failed = ((32'd1 << TONES) - 32'd1) << 16;
    csr_write(ADDR_RESET_ENABLE, (32'd1 << TONES) - 32'd1);

    for (int limit = 1; limit <= 2; limit++) begin
      csr_write(ADDR_RETRY_LIMIT, 32'(limit));
      phase($sformatf("re-measurement at a retry limit of %0d across rx stops after the holding edge", limit));
      results = 0;
      for (int k = 0; k <= 30; k++) begin
        mark_counts();
        trigger(2'd0, 1'b1, labels_all(EXCITED));
        wait_quiet(20000.0, "pulses ahead of the re-measurement");
        first = accepted_count;
        trigger(2'd0, 1'b0, labels_all(EXCITED));
        wait_accepted(first + 1, 5000.0);
        r = unrecorded[$];
        stop_rx_after(r.last_edge + HOLD_EDGES + k, 1000.0, stop_edge);
        wait_quiet(20000.0, "re-measurement across an rx stop");
        offset = int'(stop_edge - r.last_edge - HOLD_EDGES);
        what = $sformatf("re-measurement trigger %0d at a retry limit of %0d with rx_clk stopped %0d edges after its holding edge, %s",
                         r.index, limit, offset, record_name(r));
        if (r.record_kind == 0) results++;
        expect_record(r, offset, what);
        for (int q = 0; q < TONES; q++)
          if (limit == 1 || offset < REQUEST_EDGES) expect_pulses(q, 1, 1, what);
          else expect_pulses(q, 2, -1, what);
        csr_read(ADDR_RESET_STATUS, status);
        expected = limit == 1 && offset >= RECORD_EDGES ? all_failed : 32'h0;
        if (status !== expected) fail($sformatf("%s: RESET_STATUS 0x%08h, expected 0x%08h", what, status, expected));
        check_reset_status();
        csr_write(ADDR_RESET_STATUS, all_failed);
      end
      note($sformatf("%0d of 31 re-measurements at a retry limit of %0d across an rx stop got a result record", results,
                     limit));
      if (results == 0 || results == 31) fail("bench: the rx stops do not span the re-measurement's record");
    end

    phase("reset start across rx stops after the holding edge");
    results = 0;
    for (int k = 0; k <= 30; k++) begin
      mark_counts();
      first = accepted_count;
      trigger(2'd0, 1'b1, labels_all(EXCITED));
      wait_accepted(first + 1, 5000.0);
      r = unrecorded[$];
      stop_rx_after(r.last_edge + HOLD_EDGES + k, 1000.0, stop_edge);
      wait_quiet(20000.0, "reset start across an rx stop");
      offset = int'(stop_edge - r.last_edge - HOLD_EDGES);
      what = $sformatf("trigger %0d with rx_clk stopped %0d edges after its holding edge, %s", r.index, offset,
                       record_name(r));
      if (r.record_kind == 0) results++;
      expect_record(r, offset, what);
      for (int q = 0; q < TONES; q++)
        if (offset < REQUEST_EDGES) expect_pulses(q, 0, 0, what);
        else expect_pulses(q, 1, -1, what);
      csr_read(ADDR_RESET_STATUS, status);
      if (status !== 32'h0) fail($sformatf("%s: RESET_STATUS 0x%08h, expected 0", what, status));
    end
    note($sformatf("%0d of 31 reset starts across an rx stop got a result record", results));
    if (results == 0 || results == 31) fail("bench: the rx stops do not span the reset start's record");
    csr_write(ADDR_RETRY_LIMIT, 32'd3);
  endtask

  // stops between the own-stop threshold and the monitor threshold, with a pulse request pending

  task automatic test_late_verdict();
    readout_entry r;
    int first;
    real pause;
    real gap;
    logic [31:0] count_before;
    logic [31:0] count_after;
    watchdog_ns = 1000000.0;
    start_block();
    load_controlled(32);
    load_pulses(12, 2);
    csr_write(ADDR_RESET_ENABLE, 32'hff);

    // pauses under 100 ns in a pulse, a readout and a record crossing: nothing is reset or lost
    for (int clock = 0; clock < 3; clock++)
      for (int step = 0; step < 3; step++) begin
        gap = 50.0 + 24.5 * step;
        read_reset_count(count_before);
        first = accepted_count;
        trigger(2'(step), 1'b1, labels_with(2 * step, EXCITED));
        trigger(2'(step), 1'b0, random_labels(3));
        case (clock)
          0: begin
            wait_pulse(step, 2 * step, 1, "pause under 100 ns");
            stop_tx_for(gap - TX_PERIOD);
          end
          1: begin
            wait_accepted(first + 1, 5000.0);
            wait_rx(10);
            stop_rx_for(gap - rx_period);
          end
          default: begin
            wait_accepted(first + 2, 5000.0);
            stop_reg_for(gap - REG_PERIOD);
          end
        endcase
        wait_quiet(20000.0, $sformatf("pause of clock %0d for %0.1f ns", clock, gap));
        read_reset_count(count_after);
        expect_band(count_before, count_after, clock == 0 ? 1 : clock == 1 ? 0 : 2, gap, "pause under 100 ns");
      end
    settle_all("pauses under 100 ns");

    // the host drops its access when reg_clk stops, and a pause does not reset reg, so the port must
    // withdraw the access instead of answering it after the first edge back. The last two steps read a
    // local register and stop reg_clk at the first or second edge that samples the request, so that the
    // port register still holds it at the first edge back.
    phase("access withdrawn across a reg_clk pause");
    for (int step = 0; step < 8; step++) begin
      logic [31:0] rdata;
      bit err;
      int cycles;
      bit done;
      gap = step < 6 ? 60.0 + 6.0 * step : 70.0 + 10.0 * (step - 6);
      read_reset_count(count_before);
      fork
        csr_access(1'b0, step >= 6 ? ADDR_SCRATCH : step % 2 ? ADDR_PULSE : ADDR_READOUT_LEN, '0, rdata, err,
                   cycles, done);
        begin
          wait (csr_req === 1'b1);
          repeat (step >= 6 ? step - 6 : 1 + step / 2) @(posedge reg_clk);
          stop_reg_for(gap - REG_PERIOD);
        end
      join
      csr_check(ADDR_SCRATCH);
      read_reset_count(count_after);
      expect_band(count_before, count_after, 2, gap, "access withdrawn across a reg_clk pause");
    end

    // a readback waits behind a 256-pair pulse, so the next access to tx waits for the channel: the first
    // is withdrawn while it waits for its reply, the second while it waits for the channel, and the third
    // ends with csr_err when tx_clk stops
    phase("accesses withdrawn and refused behind a busy channel");
    set_pulse(0, 0, 256, 32, 2);
    trigger(2'd0, 1'b1, labels_with(0, EXCITED));
    wait_pulse(0, 0, 4, "long pulse ahead of the readbacks");
    for (int step = 0; step < 3; step++) begin
      logic [31:0] rdata;
      bit err;
      int cycles;
      bit done;
      fork
        csr_access(1'b0, step == 0 ? ADDR_PULSE_MEMORY + 16'd3 : ADDR_PULSE + 16'd1, '0, rdata, err, cycles, done);
        begin
          wait (csr_req === 1'b1);
          repeat (4) @(posedge reg_clk);
          if (step < 2) stop_reg_for(60.0 - REG_PERIOD);
          else stop_tx_for(400.0);
        end
      join
      if (step == 2 && !(done && err)) fail("access waiting for a busy channel did not end with csr_err when tx_clk stopped");
    end
    read_when_served(ADDR_PULSE, 5000.0, "tx after its stop behind a busy channel");
    set_pulse(0, 0, 12, 32, 2);
    settle_all("accesses behind a busy channel");

    for (int clock = 0; clock < 3; clock++)
      for (int step = 0; step < 7; step++) begin
        pause = 100.0 + 25.0 * step;
        gap = pause + (clock == 0 ? TX_PERIOD : clock == 1 ? rx_period : REG_PERIOD);
        read_reset_count(count_before);
        first = accepted_count;
        trigger(2'(step % 4), 1'b1, labels_with(2 * (step % 4), EXCITED));
        for (int n = 0; n < 4; n++) trigger(2'(n), 1'b0, random_labels(3));
        wait_accepted(first + 1, 5000.0);
        r = unrecorded[unrecorded.size() - 1];
        for (int index = 0; index < unrecorded.size(); index++)
          if (unrecorded[index].index == first) r = unrecorded[index];
        case (clock)
          0: begin
            wait_edge_at(r.last_edge + HOLD_EDGES + 3 * (step % 6));
            stop_tx_for(pause);
          end
          1: begin
            wait_pulse(step % 4, 2 * (step % 4), 0, "late verdict");
            stop_rx_for(pause);
          end
          default: begin
            wait_edge_at(r.last_edge + HOLD_EDGES);
            fork
              stop_reg_for(pause);
              begin
                #(pause / 2.0);
                csr_check(ADDR_SCRATCH);
              end
            join
            csr_check(ADDR_SCRATCH);
          end
        endcase
        for (int n = 0; n < 3; n++) trigger(2'(n), 1'b0, random_labels(3));
        wait_quiet(20000.0, $sformatf("stop of clock %0d for %0.0f ns", clock, pause));
        read_reset_count(count_after);
        expect_band(count_before, count_after, clock == 0 ? 1 : clock == 1 ? 0 : 2, gap, "late verdict");
        trigger(2'd0, 1'b0, '0);
        trigger(2'd0, 1'b0, '0);
        wait_quiet(20000.0, "late verdict, ground");
      end

    // tx_clk stops for 120 to 135 ns while a pulse request reaches it, and rx_clk stops 60 ns later, so that
    // only reg can find tx. A pulse that tx takes after its return must play whole or not at all
    phase("tx_clk stops seen by reg alone");
    for (int step = 0; step < 16; step++) begin
      pause = 110.0 + real'(step);
      first = accepted_count;
      trigger(2'd0, 1'b1, labels_with(0, EXCITED));
      trigger(2'd1, 1'b0, random_labels(3));
      wait_accepted(first + 1, 5000.0);
      r = unrecorded[unrecorded.size() - 1];
      for (int index = 0; index < unrecorded.size(); index++)
        if (unrecorded[index].index == first) r = unrecorded[index];
      wait_edge_at(r.last_edge + HOLD_EDGES + 9 + step % 2);
      fork
        stop_tx_for(pause);
        begin
          #60.0;
          stop_rx_for(700.0);
        end
      join
      wait_quiet(20000.0, $sformatf("tx_clk stop of %0.0f ns seen by reg alone", pause + TX_PERIOD));
      trigger(2'd0, 1'b0, '0);
      wait_quiet(20000.0, "tx_clk stop seen by reg alone, ground");
    end

    // reg_clk stops across the partners' absent thresholds, each returning just before an rx_clk edge, so
    // that rx's finding can rise and fall between two reg_clk edges
    phase("reg_clk stops around the absent threshold");
    for (int step = 0; step < 24; step++) begin
      read_reset_count(count_before);
      stop_reg_before_rx_edge(140.0 + real'(step % 3), 0.3 + 0.3 * real'(step % 7), gap);
      csr_check(ADDR_SCRATCH);
      read_reset_count(count_after);
      expect_band(count_before, count_after, 2, gap, "reg_clk stop around the absent threshold");
    end
    finish_run(20000.0);
  endtask

  // monitors frozen by their own stopped clock must not hold returning domains

  task automatic test_frozen_monitors();
    int first;
    watchdog_ns = 600000.0;
    start_block();
    load_controlled(32);
    load_pulses(3, 2);
    csr_write(ADDR_RESET_ENABLE, 32'hff);
    csr_write(ADDR_SCRATCH, 32'h5a5a_0001);

    // rx and tx stop, then reg, then rx and tx return alone
    mark_counts();
    rx_hold = 1'b1;
    tx_hold = 1'b1;
    snapshot_rx();
    snapshot_tx();
    #400;
    reg_stop_begin();
    #400;
    check_rx_stopped();
    check_tx_stopped();
    check_reg_stopped();
    rx_hold = 1'b0;
    tx_hold = 1'b0;
    wait_rx(200);
    first = accepted_count;
    trigger(2'd0, 1'b1, labels_with(0, EXCITED));
    trigger(2'd1, 1'b0, '1);
    wait_rx(1000);
    if (accepted_count != first + 2) fail("rx does not accept triggers while reg_clk stays stopped");
    wait_tx(600);
    expect_pulses(0, 1, 1, "pulse with reg_clk stopped");
    reg_stop_end();
    wait_quiet(20000.0, "reg returns after rx and tx");
    settle(0, "frozen monitors, ground");
    csr_check(ADDR_SCRATCH);

    // rx, reg and tx stop in turn, then rx returns alone and runs on
    rx_hold = 1'b1;
    snapshot_rx();
    #400;
    reg_stop_begin();
    #400;
    tx_hold = 1'b1;
    snapshot_tx();
    #400;
    check_rx_stopped();
    check_reg_stopped();
    check_tx_stopped();
    rx_hold = 1'b0;
    wait_rx(200);
    first = accepted_count;
    trigger(2'd2, 1'b0, '1);
    trigger(2'd3, 1'b1, labels_with(4, EXCITED));
    trigger(2'd0, 1'b0, '1);
    wait_rx(1000);
    if (accepted_count != first + 3) fail("rx does not run alone with reg_clk and tx_clk stopped");
    #500;
    reg_stop_end();
    csr_check(ADDR_SCRATCH);
    csr_check(ADDR_READOUT_LEN);
    stopped_access(ADDR_PULSE + 16'd1, "tx_clk stopped, reg returned");
    #1000;
    tx_hold = 1'b0;
    read_when_served(ADDR_PULSE + 16'd1, 5000.0, "tx after the other two");
    wait_quiet(20000.0, "all clocks back");
    trigger(2'd0, 1'b0, '0);
    wait_quiet(20000.0, "all clocks back, ground");

    // rx ignores reg only until reg has run again after its pause, so reg must still reset rx when rx
    // stops inside a tx stop
    phase("rx stop inside a tx stop, after a reg_clk pause");
    stop_reg_for(70.0);
    #2000;
    tx_hold = 1'b1;
    snapshot_tx();
    #400;
    stop_rx_for(400.0);
    #1000;
    check_tx_stopped();
    tx_hold = 1'b0;
    read_when_served(ADDR_PULSE + 16'd1, 5000.0, "tx after an rx stop inside its own");
    trigger(2'd1, 1'b1, labels_with(2, EXCITED));
    wait_quiet(20000.0, "rx stop inside a tx stop");
    settle(2, "rx stop inside a tx stop, ground");

    // rx stops inside a tx stop with its findings of tx frozen high. tx ignores them once rx's count has stood
    // still, so it is released when reg has seen it run and serves while rx stays stopped
    phase("tx returns while rx stays stopped inside its stop");
    tx_hold = 1'b1;
    snapshot_tx();
    #400;
    rx_hold = 1'b1;
    snapshot_rx();
    #400;
    check_tx_stopped();
    check_rx_stopped();
    tx_hold = 1'b0;
    read_when_served(ADDR_PULSE + 16'd1, 5000.0, "tx back while rx stays stopped");
    #500;
    rx_hold = 1'b0;
    wait_quiet(20000.0, "rx back after tx");
    settle(0, "rx back after tx, ground");

    // reg ignores tx until tx's count has moved again for 16 reg cycles, so with rx stopped no partner watches
    // a reg stop from the 14th reg edge after tx returns from a 90 ns pause. The record on offer must stay at
    // the first edge back, where a stop reported during the stop would withdraw it
    phase("reg stop shortly after a tx_clk pause");
    res_ready_low = 1'b1;
    trigger(2'd1, 1'b0, '0);
    wait_rx(600);
    if (res_valid !== 1'b1) fail("no record offered before the reg stop after a tx pause");
    rx_hold = 1'b1;
    snapshot_rx();
    #400;
    stop_tx_for(80.0);
    repeat (14) @(posedge reg_clk);
    #0.5;
    reg_stop_begin();
    #300;
    reg_stop_end();
    @(posedge reg_clk);
    #0.5;
    if (res_valid !== 1'b1 || res_data !== reg_kept[65:34])
      fail($sformatf("record withdrawn at the first edge after a reg_clk stop that only a tx ignored after its pause could see: res_valid %b",
                     res_valid));
    #400;
    rx_hold = 1'b0;
    res_ready_low = 1'b0;
    wait_quiet(20000.0, "reg stop after a tx pause");
    finish_run(20000.0);
  endtask

  // sustained workload, then random stops

  int rx_stop_target = 22;
  int tx_stop_target = 22;
  int reg_stop_target = 22;
  bit stopper_done [3];

  task automatic rx_stopper(input real span);
    realtime finish;
    finish = $realtime + span;
    while (rx_stops < rx_stop_target || $realtime < finish) begin
      #(random_range(1500, 5000));
      if (random_range(0, 3) == 0) begin
        request_rx_stop();
        #(random_range(200, 1500));
        stopped_access(ADDR_FREQ + 16'd2, "rx_clk stopped on request");
        request_rx_run();
      end else begin
        fork
          stop_rx_for(real'(random_range(300, 2000)));
          begin
            #200;
            if (!reg_hold) stopped_access_while(ADDR_READOUT_LEN, 0);
          end
        join
      end
      if (rx_stops >= rx_stop_target && $realtime >= finish) break;
    end
    stopper_done[0] = 1'b1;
  endtask

  task automatic tx_stopper(input real span);
    realtime finish;
    finish = $realtime + span;
    while (tx_stops < tx_stop_target || $realtime < finish) begin
      #(random_range(1500, 5000));
      if (random_range(0, 3) == 0) begin
        request_tx_stop();
        #(random_range(200, 1500));
        stopped_access(ADDR_PULSE + 16'd5, "tx_clk stopped on request");
        request_tx_run();
      end else begin
        fork
          stop_tx_for(real'(random_range(300, 2000)));
          begin
            #200;
            if (!reg_hold) stopped_access_while(ADDR_PULSE + 16'd4, 1);
          end
        join
      end
      if (tx_stops >= tx_stop_target && $realtime >= finish) break;
    end
    stopper_done[1] = 1'b1;
  endtask

  task automatic reg_stopper(input real span);
    realtime finish;
    finish = $realtime + span;
    while (reg_stops < reg_stop_target || $realtime < finish) begin
      #(random_range(1500, 5000));
      stop_reg_for(real'(random_range(300, 2000)));
    end
    stopper_done[2] = 1'b1;
  endtask

  // an error is required only while the clock is still held at the acknowledge
  task automatic stopped_access_while(input logic [15:0] address, input int domain);
    logic [31:0] rdata;
    bit err;
    int cycles;
    bit done;
    csr_access(1'b0, address, '0, rdata, err, cycles, done);
    if (!done) return;
    if ((domain == 0 ? rx_hold : tx_hold) && !err)
      fail($sformatf("read of 0x%04h with its clock stopped returned no csr_err", address), "stopped_access");
    if (err && cycles > 64)
      fail($sformatf("read of 0x%04h with its clock stopped took %0d reg_clk cycles", address, cycles), "stopped_access");
    if (err && cycles > longest_stopped_access) longest_stopped_access = cycles;
  endtask

  task automatic test_workload();
    int first;
    realtime window_start;
    watchdog_ns = 3000000.0;
    start_block();
    load_random_config(0, 4);
    for (int q = 0; q < TONES; q++)
      set_pulse(q, 64 * (q % 2) + 4 * (q / 2), 4, 64 * (q % 2) + 32 + 4 * (q / 2), 3);
    csr_write(ADDR_RESET_ENABLE, 32'hff);
    csr_write(ADDR_RETRY_LIMIT, 32'd3);
    throughput_check = 1'b1;

    // back-to-back 256-sample readouts with active reset
    start_traffic(2, 1, 1'b1);
    wait_accepted(accepted_count + 2, 10000.0);
    window_start = $realtime;
    $display("FIGURE power_from_ns %0d", int'(window_start));
    feedback_figure_window = 1'b1;
    first = accepted_count;
    spacing_count = 0;
    longest_spacing = 0;
    wait_accepted(first + 16, 100000.0);
    feedback_figure_window = 1'b0;
    $display("FIGURE power_to_ns %0d", int'($realtime));
    if (spacing_count == 0) fail("no back-to-back readouts measured");
    $display("FIGURE readout_cycles %0d", longest_spacing);
    if (feedback_count == 0) fail("no uncontended pulse measured for the feedback latency");
    $display("FIGURE feedback_ns %0.1f", longest_feedback);
    note($sformatf("%0d readouts, %0d uncontended pulses measured", spacing_count, feedback_count));

    // random stops of every clock, unannounced and on request
    phase("random stops");
    res_ready_random = 1'b1;
    rx_stops = 0;
    tx_stops = 0;
    reg_stops = 0;
    fork
      rx_stopper(90000.0);
      tx_stopper(90000.0);
      reg_stopper(90000.0);
    join
    stop_traffic();
    res_ready_random = 1'b0;
    wait_quiet(40000.0, "after the stops");
    trigger(2'd0, 1'b0, '1);
    wait_quiet(20000.0, "after the stops, last readout");
    $display("FIGURE stopped_access_cycles %0d", longest_stopped_access);
    $display("FIGURE clock_stops_min %0d", rx_stops < tx_stops ? (rx_stops < reg_stops ? rx_stops : reg_stops)
                                                                : (tx_stops < reg_stops ? tx_stops : reg_stops));
    note($sformatf("stops: rx %0d, tx %0d, reg %0d", rx_stops, tx_stops, reg_stops));
    finish_run(40000.0);
  endtask

  // stops on request with work to drain

  task automatic test_stop_requests();
    int first;
    watchdog_ns = 600000.0;
    start_block();
    load_controlled(32);
    load_pulses(30, 20);
    csr_write(ADDR_RESET_ENABLE, 32'hff);
    throughput_check = 1'b1;

    // a request that reaches tx while it drains for a requested stop waits, even with its own line idle, and
    // the reset of the stop cuts it off, so each asking qubit plays nothing and is named only after the run
    // request. every qubit asks once, beside a long pulse of qubit 0 or, for the qubits of line 0, of qubit 2
    for (int round = 0; round < 2; round++) begin
      int drainer;
      logic [2*TONES-1:0] asked;
      drainer = 2 * round;
      asked = '0;
      for (int q = 0; q < TONES; q++)
        if (q / 2 != drainer / 2 && (round == 0 || q / 2 == 0)) asked[2*q +: 2] = 2'(EXCITED);
      phase($sformatf("pulse requests while tx drains behind qubit %0d", drainer));
      csr_write(ADDR_PULSE + 16'(2 * drainer), {16'd0, 8'd199, 8'd0});
      mark_counts();
      trigger(2'd0, 1'b1, labels_with(drainer, EXCITED));
      wait_pulse(drainer / 2, drainer, 2, "pulse ahead of the tx stop request");
      fork
        request_tx_stop();
        begin
          wait (tx_stop_taken < 1.0e12);
          #(STOP_REACH_NS);
          trigger(2'd0, 1'b1, asked);
          for (int q = 0; q < TONES; q++)
            if (asked[2*q +: 2] != 2'd0) begin
              for (int n = 0; n < 500 && qubit_request[q] == null; n++) #10;
              if (qubit_request[q] == null) fail($sformatf("bench: qubit %0d asked no pulse while tx drains", q));
            end
          if (!run_active[drainer / 2] || run_qubit[drainer / 2] != drainer || run_position[drainer / 2] > 150)
            fail($sformatf("bench: the pulse of qubit %0d is ending before the other qubits ask theirs", drainer));
        end
      join
      for (int q = 0; q < TONES; q++)
        if (asked[2*q +: 2] != 2'd0) expect_pulses(q, 0, 0, "pulse request while tx drains");
      #(random_range(200, 600));
      for (int q = 0; q < TONES; q++)
        if (asked[2*q +: 2] != 2'd0) expect_pulses(q, 0, 0, "pulse request while tx is stopped on request");
      request_tx_run();
      wait_quiet(20000.0, "pulse request while tx drains");
      expect_pulses(drainer, 1, 1, "pulse request while tx drains, run requested");
      for (int q = 0; q < TONES; q++)
        if (asked[2*q +: 2] != 2'd0) expect_pulses(q, 0, 1, "pulse request while tx drains, run requested");
      trigger(2'd0, 1'b0, '0);
      wait_quiet(20000.0, "pulse request while tx drains, ground");
      csr_write(ADDR_PULSE + 16'(2 * drainer), {16'd0, 8'd29, 8'd0});
    end

    csr_write(ADDR_RETRY_LIMIT, 32'd5);

    // a retry asked while tx is stopped on request, the stop having been asked during the first pulse
    for (int k = 0; k < 2; k++) begin
      phase($sformatf("retry across a tx stop request %0d", k));
      mark_counts();
      trigger(2'd0, 1'b1, labels_with(2, LEAKED, 5, EXCITED));
      wait_pulse(1, 2, 5 * k + 2, "retry across a tx stop request");
      request_tx_stop();
      while (meas_seen[2] == meas_before[2]) @(posedge rx_clk);
      trigger(2'd0, 1'b0, labels_with(2, k == 0 ? EXCITED : LEAKED, 5, k == 0 ? LEAKED : EXCITED));
      while (unrecorded.size() > 0 || trigger_queue.size() > 0) @(posedge reg_clk);
      #(random_range(300, 900));
      request_tx_run();
      if (k == 1) begin
        request_rx_stop();
        request_rx_run();
      end
      #3000;
      trigger(2'd0, 1'b0, '0);
      wait_quiet(20000.0, "retry across a tx stop request, ground");
      trigger(2'd0, 1'b0, '0);
      wait_quiet(20000.0, "retry across a tx stop request, ground again");
    end
    csr_write(ADDR_RETRY_LIMIT, 32'd3);

    // rx keeps its clock while stopped on request, so its monitors still find a reg_clk stop with tx_clk
    // stopped. The result port keeps its record through the stop and withdraws it at the first edge back
    phase("reg_clk stop seen from rx stopped on request");
    res_ready_low = 1'b1;
    trigger(2'd0, 1'b0, '0);
    wait_rx(600);
    if (res_valid !== 1'b1) fail("no record offered before the rx stop request");
    request_rx_stop();
    fork
      stop_tx_for(900.0);
      begin
        #200.0;
        @(posedge reg_clk);
        #0.5;
        reg_stop_begin();
        #(300.0 + REG_PERIOD - 1.5);
        if ({res_valid, res_data, csr_ack, csr_err, csr_rdata} !== reg_kept)
          fail($sformatf("result or register outputs changed in a 300 ns reg_clk stop seen only by rx stopped on request: res_valid %b csr_ack %b, were %b %b",
                         res_valid, csr_ack, reg_kept[66], reg_kept[33]));
        #1;
        reg_stop_end();
        @(posedge reg_clk);
        #0.5;
        if (res_valid !== 1'b0 || csr_ack !== 1'b0)
          fail("result or register port not withdrawn at the first edge after a reg_clk stop seen only by rx stopped on request");
        @(posedge reg_clk);
        #0.5;
        if (res_data !== '0 || csr_rdata !== '0 || csr_err !== 1'b0)
          fail($sformatf("res_data 0x%08h, csr_rdata 0x%08h or csr_err %b not 0 at the second edge after a reg_clk stop seen only by rx stopped on request",
                         res_data, csr_rdata, csr_err));
      end
    join
    res_ready_low = 1'b0;
    request_rx_run();
    wait_quiet(20000.0, "reg_clk stop seen from rx stopped on request");

    for (int k = 0; k < 3; k++) begin
      start_traffic(2, 2, 1'b1);
      #(random_range(500, 2000));
      request_rx_stop();
      stopped_access(ADDR_FREQ, "rx_clk stopped on request");
      #(random_range(100, 800));
      request_rx_run();
      #(random_range(500, 2000));
      request_tx_stop();
      stopped_access(ADDR_PULSE, "tx_clk stopped on request");
      #(random_range(100, 800));
      request_tx_run();
      request_rx_stop();
      request_tx_stop();
      request_rx_run();
      request_tx_run();
      stop_traffic();
      wait_quiet(20000.0, "stop requests");
      trigger(2'd0, 1'b0, '0);
      wait_quiet(20000.0, "stop requests, ground");
    end
    finish_run(20000.0);
  endtask
