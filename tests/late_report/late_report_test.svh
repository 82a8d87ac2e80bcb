  // writes of the run and what each register or word must hold

  logic [31:0] tracked [logic [15:0]];
  logic [31:0] tracked_other [logic [15:0]][$];
  bit tracked_open [logic [15:0]];
  logic [15:0] repeat_address [$];
  logic [31:0] repeat_data [$];
  // a domain whose channel is stuck is not asked again, since each access then waits for the timeout
  bit channel_stuck [3];

  function automatic logic [31:0] stored_form(input logic [15:0] address, input logic [31:0] data);
    if (address == ADDR_READOUT_LEN) return 32'(readout_length(data));
    if (address == ADDR_RESET_ENABLE) return 32'(data[TONES-1:0]);
    if (address == ADDR_RETRY_LIMIT) return data[3:0] == 4'd0 ? 32'd1 : 32'(data[3:0]);
    if (address == ADDR_CLOCK_CONTROL) return 32'(data[1:0]);
    if (address >= ADDR_PULSE && address < ADDR_PULSE + 2 * TONES) return 32'(data[15:0]);
    return data;
  endfunction

  function automatic string address_name(input logic [15:0] address);
    if (address == ADDR_CLOCK_CONTROL) return "CLOCK_CONTROL";
    if (address == ADDR_SCRATCH) return "SCRATCH";
    if (address == ADDR_READOUT_LEN) return "READOUT_LEN";
    if (address == ADDR_RESET_ENABLE) return "RESET_ENABLE";
    if (address == ADDR_RETRY_LIMIT) return "RETRY_LIMIT";
    if (address >= ADDR_FREQ && address < ADDR_FREQ + TONES) return $sformatf("FREQ of tone %0d", address - ADDR_FREQ);
    if (address >= ADDR_PULSE && address < ADDR_PULSE + 2 * TONES)
      return $sformatf("%s_PULSE of qubit %0d", address[0] ? "EF" : "PI", (address - ADDR_PULSE) / 2);
    if (address >= ADDR_KERNEL && address < ADDR_BOUNDARY)
      return $sformatf("kernel %0d word %0d", (address - ADDR_KERNEL) / 256, (address - ADDR_KERNEL) % 256);
    if (address >= ADDR_BOUNDARY && address < ADDR_BOUNDARY + 16'h100)
      return $sformatf("boundary word %0d", address - ADDR_BOUNDARY);
    if (address >= ADDR_PULSE_MEMORY)
      return $sformatf("pulse memory %0d word %0d", (address - ADDR_PULSE_MEMORY) / 512, (address - ADDR_PULSE_MEMORY) % 512);
    return $sformatf("0x%04h", address);
  endfunction

  // a write that ends without csr_err must hold; one that fails may have taken effect and is repeated later
  task automatic late_write(input logic [15:0] address, input logic [31:0] data, input bit queue_repeat = 1'b1);
    logic [31:0] rdata;
    logic [31:0] earlier;
    bit err;
    int cycles;
    bit done;
    if (channel_stuck[address_domain(address)]) return;
    if (address == ADDR_RESET_STATUS) begin
      clear_failed_bits(data, queue_repeat);
      return;
    end
    if (!tracked.exists(address)) begin
      if (!expected_read(address, earlier)) earlier = 'x;
      tracked[address] = earlier;
      tracked_open[address] = 1'b0;
    end
    csr_access(1'b1, address, data, rdata, err, cycles, done);
    if (done && !err) begin
      tracked[address] = stored_form(address, data);
      tracked_open[address] = 1'b0;
      tracked_other[address].delete();
      shadow_write(address, data);
    end else begin
      tracked_other[address].push_back(stored_form(address, data));
      tracked_open[address] = 1'b1;
      if (queue_repeat) begin
        repeat_address.push_back(address);
        repeat_data.push_back(data);
      end
      note($sformatf("write of 0x%08h to %s %s", data, address_name(address), done ? "ended with csr_err" : "was withdrawn"));
    end
  endtask

  // a write of 1s to failed bits of RESET_STATUS, with the bits read just before it
  logic [TONES-1:0] failed_before [$];

  task automatic clear_failed_bits(input logic [31:0] data, input bit queue_repeat);
    logic [31:0] rdata;
    bit err;
    int cycles;
    bit done;
    csr_access(1'b0, ADDR_RESET_STATUS, '0, rdata, err, cycles, done);
    if (!done || err) rdata = 'x;
    csr_access(1'b1, ADDR_RESET_STATUS, data, rdata, err, cycles, done);
    if (done && !err) shadow_write(ADDR_RESET_STATUS, data);
    else begin
      note($sformatf("write of 0x%08h to RESET_STATUS %s", data, done ? "ended with csr_err" : "was withdrawn"));
      if (queue_repeat) begin
        repeat_address.push_back(ADDR_RESET_STATUS);
        repeat_data.push_back(data);
        failed_before.push_back(rdata[16 +: TONES]);
      end
    end
  endtask

  // the failed bits that a failed clear names are all cleared or all as before
  task automatic judge_clear(input logic [31:0] data, input logic [TONES-1:0] failed_then);
    logic [31:0] rdata;
    logic [TONES-1:0] named;
    bit err;
    int cycles;
    bit done;
    csr_access(1'b0, ADDR_RESET_STATUS, '0, rdata, err, cycles, done);
    if (!done || err || $isunknown(failed_then)) return;
    named = rdata[16 +: TONES] & data[16 +: TONES];
    if (named !== '0 && named !== (failed_then & data[16 +: TONES]))
      fail($sformatf("a clear of failed bits 0x%02h that ended with csr_err left them 0x%02h, from 0x%02h",
                     data[16 +: TONES], rdata[16 +: TONES], failed_then), "config_torn");
  endtask

  // a register or word holds its last written value, or the value of a write that failed since
  function automatic void judge_read(input logic [15:0] address, input logic [31:0] value, input string when);
    logic [31:0] expected;
    string others;
    if (tracked.exists(address)) begin
      if (value === tracked[address]) return;
      others = "";
      foreach (tracked_other[address][index]) begin
        if (value === tracked_other[address][index]) return;
        others = {others, $sformatf(" or 0x%08h", tracked_other[address][index])};
      end
      fail($sformatf("%s: %s reads 0x%08h, written 0x%08h%s", when, address_name(address), value, tracked[address],
                     others), tracked_open[address] ? "config_torn" : "config_whole");
    end else if (expected_read(address, expected) && value !== expected)
      fail($sformatf("%s: %s reads 0x%08h, expected 0x%08h", when, address_name(address), value, expected), "config_whole");
  endfunction

  task automatic late_read(input logic [15:0] address, input string when, output bit served);
    logic [31:0] rdata;
    bit err;
    int cycles;
    bit done;
    served = 1'b0;
    if (channel_stuck[address_domain(address)]) return;
    csr_access(1'b0, address, '0, rdata, err, cycles, done);
    served = done && !err;
    if (served) judge_read(address, rdata, when);
  endtask

  // background accesses

  bit late_traffic_on = 1'b0;
  bit late_traffic_running = 1'b0;
  bit config_traffic = 1'b0;

  // addresses that readouts and pulses in flight never use
  function automatic logic [15:0] quiet_address();
    case (random_range(0, 4))
      0: return ADDR_SCRATCH;
      1: return ADDR_PULSE + 16'(2 * random_range(6, 7) + random_range(0, 1));
      2: return ADDR_PULSE_MEMORY + 16'(512 * random_range(0, 3) + random_range(300, 511));
      3: return ADDR_KERNEL + 16'(256 * random_range(0, TONES - 1) + random_range(64, 255));
      default: return ADDR_SCRATCH;
    endcase
  endfunction

  // while no trigger is taken every configuration register and the free memory words are written,
  // two in three of them in the domain that stops
  int config_domain = 1;

  function automatic logic [15:0] config_address();
    int pick;
    pick = random_range(0, 9);
    if (random_range(0, 2) != 0)
      pick = config_domain == 1 ? random_range(0, 5) : config_domain == 2 ? random_range(6, 7) : random_range(8, 9);
    case (pick)
      0: return ADDR_READOUT_LEN;
      1: return ADDR_RESET_ENABLE;
      2: return random_range(0, 1) ? ADDR_RETRY_LIMIT : ADDR_RESET_STATUS;
      3: return ADDR_FREQ + 16'(random_range(0, TONES - 1));
      4: return ADDR_KERNEL + 16'(256 * random_range(0, TONES - 1) + random_range(64, 255));
      5: return ADDR_BOUNDARY + 16'(random_range(128, 255));
      6: return ADDR_PULSE + 16'(2 * random_range(6, 7) + random_range(0, 1));
      7: return ADDR_PULSE_MEMORY + 16'(512 * random_range(0, 3) + random_range(300, 511));
      8: return ADDR_CLOCK_CONTROL;
      default: return ADDR_SCRATCH;
    endcase
  endfunction

  function automatic logic [31:0] config_data(input logic [15:0] address);
    if (address == ADDR_READOUT_LEN) return 32'(random_range(32, 64));
    if (address == ADDR_RESET_ENABLE) return 32'(random_range(0, 63));
    if (address == ADDR_RETRY_LIMIT) return 32'(random_range(1, 15));
    if (address == ADDR_RESET_STATUS) return {8'd0, 8'(random_range(0, 255)), 16'd0};
    if (address == ADDR_CLOCK_CONTROL) return 32'd0;
    if (address >= ADDR_PULSE && address < ADDR_PULSE + 2 * TONES)
      return {16'd0, 8'(random_range(0, 40)), 8'(random_range(0, 255))};
    return random_word();
  endfunction

  task automatic late_traffic();
    logic [15:0] address;
    bit served;
    late_traffic_running = 1'b1;
    while (late_traffic_on) begin
      address = config_traffic ? config_address() : quiet_address();
      if (random_range(0, 2) == 0) late_read(address, "background read", served);
      else late_write(address, config_traffic ? config_data(address) : random_word());
      #(random_range(0, 120));
    end
    late_traffic_running = 1'b0;
  endtask

  // stop starts

  logic [TONES-1:0] channel_req;
  logic [LINES-1:0] slot_full;

  for (genvar q = 0; q < TONES; q++) begin : g_channel_req
    assign channel_req[q] = dut.g_pulse_channel[q].u_pulse_channel.req;
  end

  for (genvar l = 0; l < LINES; l++) begin : g_slot_full
    assign slot_full[l] = dut.u_tx_core.gen_line[l].u_player.slot_valid;
  end

  task automatic wait_edges(input int clock, input int count);
    repeat (count) wait_pin_edge(clock);
  endtask

  // waits for an event of the chosen kind and then for some edges of the clock, and ends right after one
  task automatic wait_anchor(input int clock, input int kind, input real limit_ns);
    fork begin
      fork
        begin
          case (10 * clock + kind)
            // rx: a readout's last sample, a register access, a pulse request
            1: begin
              wait (integrating.size() > 0);
              anchor_name = "last sample";
              wait_edge_at(integrating[0].last_edge);
              wait_edges(0, random_range(0, 48));
            end
            2: begin
              @(posedge dut.u_rx_register_crossing.req);
              anchor_name = "rx access";
              wait_edges(0, random_range(0, 28));
            end
            3: begin
              @(posedge (|dut.u_rx_core.pulse_req));
              anchor_name = "pulse request";
              wait_edges(0, random_range(0, 4));
            end
            // tx: a register access, a pulse request, the end of a pulse, a posted write
            11: begin
              @(posedge dut.u_tx_register_crossing.req);
              anchor_name = "tx access";
              wait_edges(1, random_range(0, 16));
            end
            12: begin
              @(posedge (|channel_req));
              anchor_name = "pulse request";
              wait_edges(1, random_range(0, 12));
            end
            13: begin
              @(negedge (|drv_valid));
              anchor_name = "pulse end";
              wait_edges(1, random_range(0, 6));
            end
            14: begin
              @(posedge (|slot_full));
              anchor_name = "posted write";
              wait_edges(1, random_range(0, 4));
            end
            // reg: a register request, a record offered, a reply of either domain
            21: begin
              @(posedge csr_req);
              anchor_name = "register request";
              wait_edges(2, random_range(0, 8));
            end
            22: begin
              @(posedge res_valid);
              anchor_name = "record offered";
              wait_edges(2, random_range(0, 3));
            end
            23: begin
              @(posedge (dut.u_rx_register_crossing.ack | dut.u_tx_register_crossing.ack));
              anchor_name = "reply";
              wait_edges(2, random_range(0, 6));
            end
            default: begin
              anchor_name = "any time";
              #(random_range(0, 2000));
              wait_pin_edge(clock);
            end
          endcase
        end
        begin
          #(limit_ns);
          anchor_name = {anchor_name, ", time limit"};
          wait_pin_edge(clock);
        end
      join_any
      disable fork;
    end join
  endtask

  // the fast partner pauses under 100 ns just before the stop, so that the domain ignores it
  // and the slow partner, reg, makes the report
  task automatic pause_fast_partner(input int clock);
    int partner;
    real pause;
    partner = 1 - clock;
    pause = 90.0 + real'(random_range(0, 80)) / 10.0;
    wait_pin_edge(partner);
    #0.5;
    if (partner == 0) rx_hold = 1'b1;
    else tx_hold = 1'b1;
    #(pause - 0.5);
    if (partner == 0) rx_hold = 1'b0;
    else tx_hold = 1'b0;
    note($sformatf("%s_clk paused for %0.1f ns", clock_name(partner), pause));
    soak_scenario = $sformatf("%s, %s paused %0.1f ns", soak_scenario, clock_name(partner), pause);
    wait_edges(clock, random_range(1, 8));
  endtask

  // after the window

  task automatic wait_served(input logic [15:0] address, input real limit_ns);
    realtime start;
    bit served;
    start = $realtime;
    served = 1'b0;
    while (!served) begin
      late_read(address, "first read after the stop", served);
      if (!served && $realtime - start > limit_ns) begin
        fail($sformatf("%s still ends in csr_err %0.0f ns after the stop", address_name(address), limit_ns), "channel_stuck");
        channel_stuck[address_domain(address)] = 1'b1;
        return;
      end
    end
  endtask

  // every access to a released domain is served
  task automatic check_channel(input logic [15:0] address, input int count);
    bit served;
    for (int n = 0; n < count; n++) begin
      late_read(address, "read after the release", served);
      if (!served) begin
        if (!channel_stuck[address_domain(address)])
          fail($sformatf("read %0d of %s after the release ended in csr_err", n, address_name(address)), "channel_stuck");
        channel_stuck[address_domain(address)] = 1'b1;
        return;
      end
    end
  endtask

  // each failed write is read back whole and then repeated until it holds
  task automatic repeat_failed_writes();
    logic [15:0] address;
    logic [31:0] data;
    bit served;
    int tries;
    while (repeat_address.size() > 0) begin
      address = repeat_address.pop_front();
      data = repeat_data.pop_front();
      if (address == ADDR_RESET_STATUS) begin
        judge_clear(data, failed_before.pop_front());
        if (!channel_stuck[1]) csr_write_retry(ADDR_RESET_STATUS, data);
        continue;
      end
      if (!tracked_open[address] || channel_stuck[address_domain(address)]) continue;
      late_read(address, "read before the repeat of a failed write", served);
      tries = 0;
      while (tracked_open[address] && tries < 20) begin
        late_write(address, data, 1'b0);
        tries++;
      end
      if (tracked_open[address]) begin
        repeat_address.delete();
        repeat_data.delete();
        failed_before.delete();
        fail($sformatf("write of 0x%08h to %s failed 20 times after the stop", data, address_name(address)), "channel_stuck");
      end
    end
  endtask

  task automatic read_back(input logic [15:0] address);
    bit served;
    if (channel_stuck[address_domain(address)]) return;
    late_read(address, "final read", served);
    if (!served) begin
      fail($sformatf("final read of %s ended in csr_err", address_name(address)), "channel_stuck");
      channel_stuck[address_domain(address)] = 1'b1;
    end
  endtask

  // every configuration word and every memory word that the run wrote
  task automatic read_everything();
    logic [15:0] address;
    logic [31:0] value;
    read_back(ADDR_CLOCK_CONTROL);
    read_back(ADDR_SCRATCH);
    read_back(ADDR_READOUT_LEN);
    read_back(ADDR_RESET_ENABLE);
    read_back(ADDR_RETRY_LIMIT);
    for (int t = 0; t < TONES; t++) read_back(ADDR_FREQ + 16'(t));
    for (int q = 0; q < 2 * TONES; q++) read_back(ADDR_PULSE + 16'(q));
    for (int t = 0; t < TONES; t++)
      for (int w = 0; w < 64; w++) read_back(ADDR_KERNEL + 16'(256 * t + w));
    for (int w = 0; w < 64; w++) read_back(ADDR_BOUNDARY + 16'(w));
    for (int l = 0; l < LINES; l++)
      for (int w = 0; w < 512; w++)
        if (pulse_known[l][w]) read_back(ADDR_PULSE_MEMORY + 16'(512 * l + w));
    if (tracked.first(address))
      do
        if (address >= ADDR_KERNEL && !(address >= ADDR_PULSE_MEMORY && pulse_known[(address - ADDR_PULSE_MEMORY) / 512]
                                                                                    [(address - ADDR_PULSE_MEMORY) % 512])
            && !(address < ADDR_BOUNDARY && (address - ADDR_KERNEL) % 256 < 64)
            && !(address >= ADDR_BOUNDARY && address < ADDR_BOUNDARY + 16'd64))
          read_back(address);
      while (tracked.next(address));
  endtask

  // the run

  task automatic late_configure();
    int start;
    load_controlled(64);
    csr_write(ADDR_READOUT_LEN, 32'd32);
    for (int q = 0; q < TONES; q++) begin
      start = 64 * (q % 2);
      set_pulse(q, start, random_range(4, 40), start + 44, random_range(2, 16));
    end
    // qubits 6 and 7 play no pulse, so their entries are free for writes during traffic
    csr_write(ADDR_RESET_ENABLE, 32'h3f);
    // a retry limit of 1 lets excited re-measurements set failed bits
    csr_write(ADDR_RETRY_LIMIT, 32'd1);
    csr_write(ADDR_SCRATCH, random_word());
  endtask

  int run_seed = 0;
  bit verdict_given = 1'b0;

  function automatic void late_verdict(input string reason);
    string check;
    string misses;
    if (verdict_given) return;
    verdict_given = 1'b1;
    misses = "";
    if (miss_count.first(check))
      do misses = {misses, " ", check, $sformatf(" %0d", miss_count[check])};
      while (miss_count.next(check));
    if (errors == 0 && reason == "")
      $display("LATE PASS seed %0d: %s; %s", run_seed, soak_scenario, window_summary);
    else
      $display("LATE FAIL seed %0d: %s; %s;%s %0d misses:%s", run_seed, soak_scenario, window_summary,
               reason == "" ? "" : {" ", reason, ";"}, errors, misses);
  endfunction

  initial begin
    #1000;
    while ($realtime < watchdog_ns - 1000.0) #1000;
    late_verdict($sformatf("still running after %0.0f ns", $realtime));
  end

  task automatic test_late_report(input int seed);
    int clock;
    int kind;
    int bin;
    int anchor;
    int attempts;
    int reported;
    int step_anchor;
    int step_target;
    int step_offset;
    bit slow;
    bit keep_request;
    logic [31:0] count_before;
    logic [31:0] count_after;
    string clock_text;
    string kind_text;
    int moved;

    watchdog_ns = 2000000.0;
    run_seed = seed;
    clock = seed % 3;
    if ($value$plusargs("clock=%s", clock_text)) clock = clock_text == "rx" ? 0 : clock_text == "tx" ? 1 : 2;
    kind = random_range(0, 2) == 0;
    if ($value$plusargs("kind=%s", kind_text)) kind = kind_text == "config";
    slow = clock != 2 && kind == 0 && random_range(0, 3) == 0;
    if ($value$plusargs("slow=%d", slow)) slow = slow && clock != 2;
    // a report after the third edge back must meet the own-stop reset, so few runs aim there
    bin = random_range(0, 9) == 0 && clock != 2 && (clock == 0 || slow) ? 3 : random_range(0, clock == 2 ? 1 : 2);
    void'($value$plusargs("bin=%d", bin));
    // most runs aim at a learned step, the others at an event of the traffic
    anchor = random_range(0, 3) != 0 ? -1 : kind == 1 ? (clock == 0 ? 2 : 1) : random_range(0, clock == 1 ? 4 : 3);
    void'($value$plusargs("anchor=%d", anchor));
    keep_request = random_range(0, 3) != 0;
    mixed_percent = 25 * random_range(1, 4);
    void'($value$plusargs("mixed_percent=%d", mixed_percent));
    void'($value$plusargs("inject=%d", inject));
    if (slow) anchor = 0;

    start_block();
    late_configure();
    soak_on = 1'b1;
    take_inventory();
    soak_iteration = 1;
    soak_scenario = $sformatf("%s, %s", kind == 1 ? "configuration writes" : "readouts", inject ? "torn" : "not torn");
    phase(soak_scenario);
    read_reset_count(count_before);

    res_ready_random = 1'b1;
    if (kind == 1) begin
      // two excited readouts in a row set the failed bits that the clears of RESET_STATUS meet
      for (int n = 0; n < 3; n++) trigger(2'(n % 2), 1'b1, 20'h00fff);
      wait_quiet(40000.0, "readouts before the configuration writes");
    end
    if (kind == 0) start_traffic(2, 2, 1'b1);
    config_traffic = kind == 1;
    config_domain = clock == 0 ? 1 : clock == 1 ? 2 : 0;
    late_traffic_on = 1'b1;
    fork
      late_traffic();
    join_none
    start_learning(clock);
    #(random_range(6000, 10000));

    // a stop whose report meets a reset already in place leaves the twins in step, so another is tried
    attempts = 0;
    reported = 0;
    while (!window_used && attempts < 3) begin
      attempts++;
      anchor_name = "";
      if (slow) pause_fast_partner(clock);
      else if (anchor < 0 && choose_step(bin + 1, step_anchor, step_target, step_offset)) begin
        anchor_name = $sformatf("%s due %0d edges after %s", kept_name[step_target], step_offset,
                                anchor_label(step_anchor));
        aimed_target = step_target;
        // a step of the register port needs the host's request held through the stop
        keep_request = 1'b1;
        wait_step(step_anchor, step_offset, bin + 1, 20000.0);
      end else begin
        aimed_target = -1;
        wait_anchor(clock, anchor < 0 ? random_range(0, 3) : anchor, 20000.0);
      end
      if (anchor_name != "") soak_scenario = $sformatf("%s, %s", soak_scenario, anchor_name);
      late_stop(clock, bin, keep_request);
      reported += stop_reported;
      learning = 1'b0;
      #(random_range(500, 1500));
    end
    if (!window_used) note("no report met an open domain");

    // the run goes on, then every domain must serve again and every write must hold
    #(random_range(1000, 4000));
    late_traffic_on = 1'b0;
    wait (!late_traffic_running);
    wait_served(ADDR_READOUT_LEN, 10000.0);
    wait_served(ADDR_PULSE + 16'd12, 10000.0);
    check_channel(ADDR_READOUT_LEN, 6);
    check_channel(ADDR_PULSE + 16'd12, 6);
    check_channel(ADDR_SCRATCH, 2);
    repeat_failed_writes();
    if (kind == 0) stop_traffic();
    wait_quiet(40000.0, soak_scenario);

    // every enabled qubit asks for a pulse, so each channel has to answer once more
    late_write(ADDR_READOUT_LEN, 32'd32, 1'b0);
    late_write(ADDR_RESET_ENABLE, 32'h3f, 1'b0);
    for (int t = 0; t < TONES; t++) late_write(ADDR_FREQ + 16'(t), 32'd0, 1'b0);
    trigger(2'd0, 1'b1, labels_with(0, EXCITED, 1, LEAKED));
    trigger(2'd1, 1'b1, labels_with(2, LEAKED, 3, EXCITED));
    trigger(2'd0, 1'b1, labels_with(4, EXCITED, 5, EXCITED));
    wait_quiet(40000.0, "pulse of every enabled qubit");
    trigger(2'd0, 1'b0, '0);
    wait_quiet(20000.0, "ground readout");

    read_everything();
    read_reset_count(count_after);
    for (int domain = 0; domain < 3; domain++) begin
      moved = int'(8'(count_after[8*domain +: 8] - count_before[8*domain +: 8]));
      if (domain == clock ? moved < reported || moved > attempts : moved != 0)
        fail($sformatf("RESET_COUNT field %0d moved by %0d over %0d stops of %s_clk, %0d of them reported", domain, moved,
                       attempts, clock_name(clock), reported), "reset_count");
    end
    check_reset_status();
    finish_run(20000.0);

    late_verdict("");
  endtask
