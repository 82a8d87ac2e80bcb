  // stop soak: stops from 100 ns up, overlapping stops of two and three clocks, and stops on request
  // overlapping unannounced stops, under traffic with active reset

  string soak_scenario = "start";
  int soak_iteration = 0;
  bit iteration_missed = 1'b0;
  int miss_count [string];
  int miss_iterations [string];
  int miss_seen_in [string];
  int miss_roots [string];
  string miss_first [string];

  function automatic string clock_name(input int clock);
    return clock == 0 ? "rx" : clock == 1 ? "tx" : "reg";
  endfunction

  function automatic void soak_miss(input string check, input string message);
    if (!soak_on) return;
    if (!miss_count.exists(check)) begin
      miss_count[check] = 0;
      miss_iterations[check] = 0;
      miss_seen_in[check] = -1;
      miss_roots[check] = 0;
      miss_first[check] = $sformatf("iteration %0d (%s) at %t: %s", soak_iteration, soak_scenario, $realtime, message);
    end
    miss_count[check]++;
    if (!iteration_missed) miss_roots[check]++;
    if (miss_seen_in[check] != soak_iteration) begin
      miss_iterations[check]++;
      miss_seen_in[check] = soak_iteration;
    end
    iteration_missed = 1'b1;
    $display("SOAK MISS %s in iteration %0d, %s, at %t: %s", check, soak_iteration, soak_scenario, $realtime, message);
  endfunction

  // clock pins

  function automatic real overlap(input realtime a, input realtime b, input realtime c, input realtime d);
    realtime low;
    realtime high;
    low = a > c ? a : c;
    high = b < d ? b : d;
    return high > low ? high - low : 0.0;
  endfunction

  // time for which a clock pin ran between two instants; a stop counts from the last edge before it
  function automatic real pin_run(input int clock, input realtime from, input realtime to);
    real run;
    run = to - from;
    foreach (pin_stop_begin[clock][index])
      run -= overlap(pin_stop_begin[clock][index], pin_stop_end[clock][index], from, to);
    if (clock_held(clock)) run -= overlap(clock_last_edge(clock), to, from, to);
    return run;
  endfunction

  // a partner whose clock ran through the stop, or for 165 ns of it in pieces, gives the domain its
  // own-stop finding
  function automatic bit must_reset(input int clock, input realtime last_edge, input realtime back);
    real run;
    if (back - last_edge < SOAK_CERTAIN_NS) return 1'b0;
    if (chip_reset_time > last_edge - PARTNER_SETTLE_NS) return 1'b0;
    for (int partner = 0; partner < 3; partner++) begin
      if (partner == clock) continue;
      run = pin_run(partner, last_edge, back);
      if (run >= back - last_edge - 0.01 || run >= SOAK_OWN_STOP_RUN_NS) return 1'b1;
    end
    return 1'b0;
  endfunction

  // a partner watches a stop when its pin ran from 1 us before the stop to the return, with no chip reset
  // and no run request in that time. A domain stopped on request keeps its clock and counts as watching
  function automatic bit watched_by(input int partner, input realtime last_edge, input realtime back);
    realtime from;
    from = last_edge - PARTNER_SETTLE_NS;
    if (chip_reset_time > from) return 1'b0;
    if (clock_held(partner) && clock_last_edge(partner) < back) return 1'b0;
    if (pin_run(partner, from, back) < back - from - 0.01) return 1'b0;
    foreach (stop_begin[partner][index])
      if (stop_begin[partner][index] < back && stop_end[partner][index] > from) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit found_in_stop(input int clock, input realtime last_edge, input realtime back);
    for (int partner = 0; partner < 2; partner++)
      if (partner != clock && back - last_edge >= SOAK_IN_PLACE_NS && watched_by(partner, last_edge, back))
        return 1'b1;
    return clock != 2 && back - last_edge >= SOAK_IN_PLACE_REG_NS && watched_by(2, last_edge, back);
  endfunction

  function automatic real clock_period(input int clock);
    return clock == 0 ? rx_period : clock == 1 ? TX_PERIOD : REG_PERIOD;
  endfunction

  string meas_twice = "";
  int meas_twice_pending = 0;
  int meas_twice_unresolved = 0;

  int gap_bins [3][3];
  int required_resets [3];
  int counted_stops [3];
  int in_place_stops [3];

  function automatic void strict_arm(input int clock, input realtime last_edge, input real gap,
                                     input longint return_edge);
    pin_stop_begin[clock].push_back(last_edge);
    pin_stop_end[clock].push_back($realtime);
    if (pin_stop_begin[clock].size() > 8) begin
      void'(pin_stop_begin[clock].pop_front());
      void'(pin_stop_end[clock].pop_front());
    end
    last_gap[clock] = gap;
    if (clock == 1)
      for (int l = 0; l < LINES; l++)
        if (run_active[l]) run_stopped[l] = 1'b1;
    if (clock == 2) reg_return_edge = return_edge;
    strict_required[clock] = soak_on && must_reset(clock, last_edge, $realtime);
    strict_in_place[clock] = strict_required[clock] && found_in_stop(clock, last_edge, $realtime);
    strict_last[clock] = return_edge + RESET_EDGES - 1;
    strict_step_noted[clock] = 1'b0;
    strict_held_noted[clock] = 1'b0;
    strict_gap[clock] = gap;
    if (clock == 0) strict_meas_named = '0;
    if (!soak_on) return;

    // the bench's own reset model follows the same reading: a reset in place at the return, or one that
    // lands after the third edge back
    reset_required[clock] = strict_required[clock];
    reset_deadline[clock] = strict_in_place[clock] ? $realtime - 0.5
                                                   : $realtime + (SOAK_STEP_SAMPLES - 1) * clock_period(clock) + 0.5;
    arm_port_check(clock, strict_in_place[clock], return_edge);
    if (clock == 0) rx_reset_due = chip_reset_time < last_edge;
    gap_bins[clock][gap < SOAK_CERTAIN_NS ? 0 : gap < SOAK_IN_PLACE_REG_NS ? 1 : 2]++;
    counted_stops[clock]++;
    if (strict_required[clock]) required_resets[clock]++;
    if (strict_in_place[clock]) in_place_stops[clock]++;
  endfunction

  // a reset in place at the return leaves the strobes at reset from the first edge back to the 19th, and the
  // port registers keep their values to the first edge back, fall there and clear their data at the second.
  // A later reset lets the first and second edges back be steps, seen at the samples of edges 2 and 3. The
  // strobes and the handshakes are at reset from the fourth, and the port data from the fifth
  function automatic void strict_outputs_check(input int clock, input longint edge_index, input bit strobes_low,
                                               input bit handshakes_low, input bit data_low, input bit accepted,
                                               input bit launched, input bit offered);
    int back;
    string name;
    string what;
    longint due;
    name = clock_name(clock);
    if (edge_index > strict_last[clock] || !rst_n || !soak_on) return;
    back = int'(edge_index - strict_last[clock]) + RESET_EDGES;

    // seq_meas_valid can be high at the first and second edges back of a stop that resets rx, for one cycle
    // for each completion that reached the sequencer before the reset, as in any other cycle. A qubit named at
    // both edges is named twice for one completion. Whether a shorter stop reset rx is known only from
    // RESET_COUNT, so it is judged at the end
    if (clock == 0 && back >= 2 && back <= SOAK_STEP_SAMPLES && launched && !strict_in_place[0]) begin
      if ((seq_meas_qubits & strict_meas_named) != '0) begin
        meas_twice = $sformatf("seq_meas_qubits names 0x%02h at edges 1 and 2 after a %0.1f ns rx_clk stop, at %t",
                               seq_meas_qubits & strict_meas_named, strict_gap[0], $realtime);
        if (strict_required[0]) fail(meas_twice, "window_outcome");
        else meas_twice_pending++;
      end
      strict_meas_named |= seq_meas_qubits;
    end

    if (!strict_required[clock] || strict_step_noted[clock] || strict_held_noted[clock]) return;
    what = "";
    due = 0;
    if (!strobes_low && (strict_in_place[clock] || back > SOAK_STEP_SAMPLES)) begin
      what = "outputs not at reset";
      due = strict_in_place[clock] ? strict_last[clock] - RESET_EDGES + 1 : strict_last[clock] - RESET_EDGES + 4;
    end else if (!handshakes_low && edge_index >= handshake_low_from[clock]) begin
      what = "handshake outputs still high";
      due = handshake_low_from[clock];
    end else if (!data_low && edge_index >= data_low_from[clock]) begin
      what = "data outputs not 0";
      due = data_low_from[clock];
    end
    if (what == "") return;
    what = $sformatf("%s %s at edge %0d after a %0.1f ns %s_clk stop %s: %s%s", name, what, back, strict_gap[clock],
                     name, strict_in_place[clock] ? "found in the stop" : "found after the return", port_text(clock),
                     !accepted ? "" : clock == 0 ? ", a trigger is accepted" : ", a record is taken");
    if (strict_in_place[clock] && edge_index == due) begin
      strict_held_noted[clock] = 1'b1;
      fail(what, "outputs_after_return");
    end else begin
      strict_step_noted[clock] = 1'b1;
      fail(what, "step_before_reset");
    end
  endfunction

  // an access starts at the second edge that samples csr_req high, and csr_ack rises one edge after it
  // is done and only at an edge that samples csr_req high, so csr_req was high at the three edges up to
  // the one that raised csr_ack. This also holds at the first edges after a reg_clk stop
  bit [2:0] ack_request_history = '0;
  bit ack_early_noted = 1'b0;
  int ack_early_count = 0;

  function automatic void dropped_ack_check();
    string since;
    ack_request_history = {ack_request_history[1:0], csr_req_sampled === 1'b1};
    if (!rst_n || csr_ack !== 1'b1 || csr_ack_sampled !== 1'b0 || ack_request_history == 3'b111) return;
    since = reg_edge - reg_return_edge < 40
            ? $sformatf(", edge %0d after a %0.1f ns reg_clk stop", reg_edge - reg_return_edge, last_gap[2]) : "";
    if (ack_request_history[1:0] != 2'b11)
      fail($sformatf("csr_ack rose for a request that was low at the edge that raised it or the one before (%b, latest last)%s",
                     ack_request_history, since), "ack_without_request");
    else begin
      // a port that answers one edge early does so at every access, so only the first is a miss
      ack_early_count++;
      if (!ack_early_noted)
        fail($sformatf("csr_ack rose at the second edge that sampled csr_req high, before the access could start%s",
                       since), "ack_early");
      ack_early_noted = 1'b1;
    end
  endfunction

  // stops

  // half the gaps lie in or at the edges of the band from 100 to 230 ns, the rest up to 2 us
  function automatic real draw_gap();
    real band_edges [6] = '{110.0, 133.0, 145.0, 160.0, 165.0, 225.0};
    int pick;
    pick = random_range(0, 9);
    if (pick < 3) return band_edges[random_range(0, 5)] + real'(random_range(-15, 15)) / 10.0;
    if (pick < 5) return 100.0 + real'(random_range(0, 1300)) / 10.0;
    if (pick < 8) return real'(random_range(230, 600));
    return real'(random_range(600, 2000));
  endfunction

  int inside_stops = 0;

  // below 120 ns the register port may carry on, so the host keeps its request through the pause
  task automatic pause_reg_for(input real pause);
    @(posedge reg_clk);
    #0.5;
    reg_hold = 1'b1;
    snapshot_reg();
    #(pause + REG_PERIOD - 1.5);
    check_reg_stopped();
    #1;
    reg_hold = 1'b0;
  endtask

  task automatic soak_stop(input int clock, input real gap);
    case (clock)
      0: stop_rx_for(gap - rx_period);
      1: stop_tx_for(gap - TX_PERIOD);
      default:
        if (gap < CERTAIN_STOP_NS) pause_reg_for(gap - REG_PERIOD);
        else stop_reg_for(gap - REG_PERIOD);
    endcase
  endtask

  function automatic bit stopped_now(input int clock);
    return clock_held(clock) || (clock == 0 && rx_stopped_on_request) || (clock == 1 && tx_stopped_on_request);
  endfunction

  // a read of the stopped domain once its partners must have found it, while reg_clk runs
  task automatic soak_probe(input int clock, input real gap);
    if (clock == 2 || gap < 600.0) return;
    #260;
    if (reg_hold || !clock_held(clock)) return;
    stopped_access_while(clock == 0 ? ADDR_READOUT_LEN : ADDR_PULSE + 16'd4, clock);
  endtask

  task automatic soak_leg(input int clock, input real gap, input real offset, input bit on);
    if (!on) return;
    #(offset);
    if (stopped_now((clock + 1) % 3) && stopped_now((clock + 2) % 3)) inside_stops++;
    fork
      soak_stop(clock, gap);
      soak_probe(clock, gap);
    join
  endtask

  // up to three stops; each later one starts, two times in three, while the earlier ones are still stopped
  task automatic soak_legs(input int clocks [3], input int count, input real first_offset);
    real gaps [3];
    real offsets [3];
    real earliest_end;
    for (int index = 0; index < 3; index++) begin
      gaps[index] = draw_gap();
      offsets[index] = first_offset;
    end
    for (int index = 1; index < count; index++) begin
      earliest_end = offsets[0] + gaps[0];
      for (int other = 1; other < index; other++)
        if (offsets[other] + gaps[other] < earliest_end) earliest_end = offsets[other] + gaps[other];
      if (random_range(0, 2) != 0 && earliest_end - 20.0 > offsets[index - 1])
        offsets[index] = offsets[index - 1] + real'(random_range(0, int'(earliest_end - 20.0 - offsets[index - 1])));
      else offsets[index] = offsets[index - 1] + real'(random_range(0, 1500));
    end
    for (int index = 0; index < count; index++)
      soak_scenario = $sformatf("%s%s %s %0.1f ns at +%0.0f ns", soak_scenario, index == 0 ? "" : ",",
                                clock_name(clocks[index]), gaps[index], offsets[index]);
    phase(soak_scenario);
    fork
      soak_leg(clocks[0], gaps[0], offsets[0], count > 0);
      soak_leg(clocks[1], gaps[1], offsets[1], count > 1);
      soak_leg(clocks[2], gaps[2], offsets[2], count > 2);
    join
  endtask

  task automatic request_stop(input int clock);
    if (clock == 0) request_rx_stop();
    else request_tx_stop();
  endtask

  task automatic request_run(input int clock);
    if (clock == 0) request_rx_run();
    else request_tx_run();
  endtask

  // scenarios

  localparam int SOAK_KINDS = 7;
  string kind_names [SOAK_KINDS] = '{"rx alone", "tx alone", "reg alone", "two clocks", "three clocks",
                                     "request, then stops", "stop, then request"};
  int kind_runs [SOAK_KINDS];
  int kind_missed [SOAK_KINDS];

  function automatic int draw_kind();
    int pick;
    pick = random_range(0, 16);
    if (pick < 6) return pick / 2;
    if (pick < 9) return 3;
    if (pick < 12) return 4;
    if (pick < 15) return 5;
    return 6;
  endfunction

  // register reads of each domain in the background, so that stops meet accesses in flight
  bit csr_traffic_on = 1'b0;
  bit csr_traffic_running = 1'b0;

  task automatic csr_traffic();
    logic [15:0] addresses [4] = '{ADDR_SCRATCH, ADDR_READOUT_LEN, ADDR_RETRY_LIMIT, ADDR_PULSE + 16'd6};
    logic [15:0] address;
    logic [31:0] rdata;
    logic [31:0] expected;
    bit err;
    int cycles;
    bit done;
    csr_traffic_running = 1'b1;
    while (csr_traffic_on) begin
      address = addresses[random_range(0, 3)];
      csr_access(1'b0, address, '0, rdata, err, cycles, done);
      if (done && !err && expected_read(address, expected) && rdata !== expected)
        fail($sformatf("read of 0x%04h gave 0x%08h, expected 0x%08h", address, rdata, expected), "register_read");
      if (done && err && address == ADDR_SCRATCH) fail("read of SCRATCH returned csr_err", "register_read");
      #(random_range(0, 200));
    end
    csr_traffic_running = 1'b0;
  endtask

  task automatic soak_configure();
    int start;
    load_controlled(32);
    for (int q = 0; q < TONES; q++) begin
      start = 64 * (q % 2);
      set_pulse(q, start, random_range(4, 40), start + 44, random_range(2, 16));
    end
    csr_write(ADDR_RESET_ENABLE, 32'hff);
    csr_write(ADDR_RETRY_LIMIT, 32'd3);
    csr_write(ADDR_SCRATCH, random_word());
  endtask

  task automatic soak_run(input int kind);
    logic [31:0] count_before;
    logic [31:0] count_after;
    int clocks [3];
    int count;
    int swap;
    int requested;
    int other;
    int moved;

    iteration_missed = 1'b0;
    soak_scenario = $sformatf("%s: ", kind_names[kind]);
    read_reset_count(count_before);
    foreach (required_resets[clock]) begin
      required_resets[clock] = 0;
      counted_stops[clock] = 0;
    end
    meas_twice_pending = 0;
    res_ready_random = 1'b1;
    start_traffic(2, 2, 1'b1);
    csr_traffic_on = 1'b1;
    fork
      csr_traffic();
    join_none
    #(random_range(300, 1500));

    case (kind)
      0, 1, 2: begin
        clocks = '{kind, 0, 0};
        soak_legs(clocks, 1, 0.0);
      end
      3, 4: begin
        clocks = '{0, 1, 2};
        for (int index = 2; index > 0; index--) begin
          swap = random_range(0, index);
          {clocks[index], clocks[swap]} = {clocks[swap], clocks[index]};
        end
        soak_legs(clocks, kind == 3 ? 2 : 3, 0.0);
      end
      5: begin
        // the other domain, reg and the requested clock's own pin stop while the stop request holds
        requested = random_range(0, 1);
        other = 1 - requested;
        soak_scenario = $sformatf("%s%s stopped on request, ", soak_scenario, clock_name(requested));
        request_stop(requested);
        if (random_range(0, 1) == 0) clocks = '{other, 2, requested};
        else clocks = '{2, other, requested};
        count = random_range(1, 3);
        if (count == 1 && random_range(0, 1) == 0) clocks[0] = clocks[1];
        soak_legs(clocks, count, real'(random_range(100, 500)));
        #(random_range(200, 1000));
        request_run(requested);
      end
      default: begin
        // a long unannounced stop, with a stop request of the other domain and a reg_clk stop inside it
        other = random_range(0, 1);
        requested = 1 - other;
        soak_scenario = $sformatf("%s%s %0d ns, %s requested at +300 ns", soak_scenario, clock_name(other),
                                  1500 + 100 * (soak_iteration % 6), clock_name(requested));
        phase(soak_scenario);
        fork
          soak_leg(other, real'(1500 + 100 * (soak_iteration % 6)), 0.0, 1'b1);
          begin
            #300;
            request_stop(requested);
            clocks = '{2, 0, 0};
            soak_scenario = {soak_scenario, ", then "};
            soak_legs(clocks, random_range(0, 1), real'(random_range(0, 300)));
            request_run(requested);
          end
        join
      end
    endcase

    // every domain serves again and every trigger and pulse completes
    csr_traffic_on = 1'b0;
    wait (!csr_traffic_running);
    #1000;
    read_when_served(ADDR_READOUT_LEN, 10000.0, soak_scenario);
    read_when_served(ADDR_PULSE + 16'd3, 10000.0, soak_scenario);
    csr_check(ADDR_SCRATCH);
    stop_traffic();
    wait_quiet(40000.0, soak_scenario);
    trigger(2'd0, 1'b0, '0);
    wait_quiet(20000.0, soak_scenario);
    // each stop that must reset its domain counts in RESET_COUNT, and without stop requests no other does
    read_reset_count(count_after);
    for (int clock = 0; clock < 3; clock++) begin
      moved = int'(8'(count_after[8*clock +: 8] - count_before[8*clock +: 8]));
      if (clock == 0 && meas_twice_pending > 0) begin
        if (kind <= 4 && moved == counted_stops[0]) fail({meas_twice, ", and every rx stop reset rx"}, "window_outcome");
        else meas_twice_unresolved++;
      end
      if (moved < required_resets[clock] || (kind <= 4 && moved > counted_stops[clock]))
        fail($sformatf("RESET_COUNT field %0d moved by %0d over %0d stops of 100 ns or more, %0d of which must reset %s (0x%08h to 0x%08h)",
                       clock, moved, counted_stops[clock], required_resets[clock], clock_name(clock), count_before,
                       count_after), "reset_count");
    end

    kind_runs[kind]++;
    if (iteration_missed) begin
      kind_missed[kind]++;
      note("chip reset after a miss, so that the next iteration starts clean");
      res_ready_random = 1'b0;
      start_block();
      soak_configure();
    end
  endtask

  task automatic test_stop_soak();
    int iterations;
    int missed;
    string check;
    iterations = 40;
    void'($value$plusargs("iterations=%d", iterations));
    watchdog_ns = 200000.0 + 120000.0 * real'(iterations);
    foreach (gap_bins[clock, bin]) gap_bins[clock][bin] = 0;
    foreach (in_place_stops[clock]) in_place_stops[clock] = 0;
    foreach (kind_runs[kind]) begin
      kind_runs[kind] = 0;
      kind_missed[kind] = 0;
    end
    start_block();
    soak_configure();
    soak_on = 1'b1;
    for (soak_iteration = 1; soak_iteration <= iterations; soak_iteration++)
      soak_run(draw_kind());
    soak_scenario = "end of run";
    finish_run(20000.0);

    missed = 0;
    foreach (kind_runs[kind]) begin
      missed += kind_missed[kind];
      $display("SOAK scenario %s: %0d runs, %0d with misses", kind_names[kind], kind_runs[kind], kind_missed[kind]);
    end
    for (int clock = 0; clock < 3; clock++)
      $display("SOAK stops of %s_clk: %0d under 145 ns, %0d from 145 to 225 ns, %0d longer, %0d found in the stop",
               clock_name(clock), gap_bins[clock][0], gap_bins[clock][1], gap_bins[clock][2], in_place_stops[clock]);
    $display("SOAK stops that began with both partners stopped: %0d", inside_stops);
    $display("SOAK a qubit named twice after an rx stop that may not have reset rx: %0d", meas_twice_unresolved);
    $display("SOAK csr_ack raised at the second edge that sampled csr_req high: %0d times", ack_early_count);
    $display("SOAK longest access to a stopped domain: %0d reg_clk cycles", longest_stopped_access);
    if (miss_count.first(check))
      do
        $display("SOAK check %s: %0d misses in %0d iterations, first miss of %0d of them; first in %s", check,
                 miss_count[check], miss_iterations[check], miss_roots[check], miss_first[check]);
      while (miss_count.next(check));
    $display("SOAK %0d iterations, %0d with misses, %0d misses", iterations, missed, errors);
  endtask
