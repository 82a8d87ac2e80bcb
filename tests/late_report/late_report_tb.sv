`timescale 1ns/1ps

module late_report_tb;

  `include "parakou_rru_tb_body.svh"

  // twins
  // Both twins take the report of the stopped domain only after its next gated edge.
  // mixed_twin also takes a random mix of old and reset values into the domain-reset
  // registers that feed the kept state, at the moment the report lands in dut.
  bit twins_on = 1'b1;
  wire twin_rx_clk = rx_clk & twins_on;
  wire twin_tx_clk = tx_clk & twins_on;
  wire twin_reg_clk = reg_clk & twins_on;

  parakou_rru late_twin (
    .rx_clk(twin_rx_clk),
    .tx_clk(twin_tx_clk),
    .reg_clk(twin_reg_clk),
    .rst_n(rst_n),
    .adc_i(adc_i),
    .adc_q(adc_q),
    .seq_trig_valid(seq_trig_valid),
    .seq_trig_ready(),
    .seq_trig_tag(seq_trig_tag),
    .seq_trig_set(seq_trig_set),
    .seq_trig_reset(seq_trig_reset),
    .seq_meas_valid(),
    .seq_meas_qubits(),
    .drv_valid(),
    .drv_data(),
    .csr_req(csr_req),
    .csr_we(csr_we),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(),
    .csr_rdata(),
    .csr_err(),
    .res_valid(),
    .res_ready(res_ready),
    .res_data(),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out()
  );

  parakou_rru mixed_twin (
    .rx_clk(twin_rx_clk),
    .tx_clk(twin_tx_clk),
    .reg_clk(twin_reg_clk),
    .rst_n(rst_n),
    .adc_i(adc_i),
    .adc_q(adc_q),
    .seq_trig_valid(seq_trig_valid),
    .seq_trig_ready(),
    .seq_trig_tag(seq_trig_tag),
    .seq_trig_set(seq_trig_set),
    .seq_trig_reset(seq_trig_reset),
    .seq_meas_valid(),
    .seq_meas_qubits(),
    .drv_valid(),
    .drv_data(),
    .csr_req(csr_req),
    .csr_we(csr_we),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(),
    .csr_rdata(),
    .csr_err(),
    .res_valid(),
    .res_ready(res_ready),
    .res_data(),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out()
  );

  // findings on each domain, 0 rx, 1 tx, 2 reg
  wire [2:0] dut_clear_n = {dut.u_clock_reset_control.u_reg.gate_clear_n, dut.u_clock_reset_control.u_tx.gate_clear_n,
                            dut.u_clock_reset_control.u_rx.gate_clear_n};
  wire [2:0] dut_open = {dut.reg_released, dut.tx_released, dut.rx_released};
  logic [2:0] twin_clear_n = 3'b111;

  initial begin
    force late_twin.u_clock_reset_control.u_rx.gate_clear_n = twin_clear_n[0];
    force late_twin.u_clock_reset_control.u_tx.gate_clear_n = twin_clear_n[1];
    force late_twin.u_clock_reset_control.u_reg.gate_clear_n = twin_clear_n[2];
    force mixed_twin.u_clock_reset_control.u_rx.gate_clear_n = twin_clear_n[0];
    force mixed_twin.u_clock_reset_control.u_tx.gate_clear_n = twin_clear_n[1];
    force mixed_twin.u_clock_reset_control.u_reg.gate_clear_n = twin_clear_n[2];
  end

  // kept registers and their sources

  localparam int KEPT_BITS = 256;

  string kept_name [$];
  int kept_domain [$];
  int kept_width [$];
  bit kept_settled [$];
  string source_name [$];
  int source_domain [$];
  int source_width [$];
  string trigger_taken_name = "";
  string record_taken_name = "";
  int trigger_taken = -1;
  int record_taken = -1;

  logic [KEPT_BITS-1:0] kept_dut [];
  logic [KEPT_BITS-1:0] kept_late [];
  logic [KEPT_BITS-1:0] kept_mixed [];
  logic [KEPT_BITS-1:0] kept_new [];
  logic [KEPT_BITS-1:0] deposit_word;
  logic [KEPT_BITS-1:0] reset_word;

  function automatic void take_inventory();
    `define KEPT(domain, path, width) \
      kept_name.push_back(`"path`"); \
      kept_domain.push_back(domain); \
      kept_width.push_back(width); \
      kept_settled.push_back(1'b0); \
      if ($bits(dut.path) != width || width > KEPT_BITS) \
        fail($sformatf("kept register %s has %0d bits, the list gives %0d", `"path`", $bits(dut.path), width), "kept_list");
    `define SETTLED(domain, path, width) \
      `KEPT(domain, path, width) \
      kept_settled[kept_settled.size() - 1] = 1'b1;
    `define SOURCE(domain, path, width) \
      source_name.push_back(`"path`"); \
      source_domain.push_back(domain); \
      source_width.push_back(width); \
      if ($bits(dut.path) != width || width > KEPT_BITS) \
        fail($sformatf("source register %s has %0d bits, the list gives %0d", `"path`", $bits(dut.path), width), "kept_list");
    `define TRIGGER_TAKEN(path) trigger_taken_name = `"path`";
    `define RECORD_TAKEN(path) record_taken_name = `"path`";
    `include "kept_registers.svh"
    `undef KEPT
    `undef SETTLED
    `undef SOURCE
    `undef TRIGGER_TAKEN
    `undef RECORD_TAKEN
    foreach (kept_name[index]) begin
      if (kept_name[index] == trigger_taken_name) trigger_taken = index;
      if (kept_name[index] == record_taken_name) record_taken = index;
    end
    if (trigger_taken < 0 || record_taken < 0) fail("the registers seen at the ports are not in the kept list", "kept_list");
    kept_dut = new[kept_name.size()];
    kept_late = new[kept_name.size()];
    kept_mixed = new[kept_name.size()];
    kept_new = new[kept_name.size()];
    note($sformatf("%0d kept registers and %0d sources listed", kept_name.size(), source_name.size()));
  endfunction

  function automatic void capture_kept(input int domain);
    int index;
    index = 0;
    `define KEPT(domain_of, path, width) \
      if (domain_of == domain) begin \
        kept_dut[index] = KEPT_BITS'(dut.path); \
        kept_late[index] = KEPT_BITS'(late_twin.path); \
        kept_mixed[index] = KEPT_BITS'(mixed_twin.path); \
      end \
      index++;
    `define SETTLED(domain_of, path, width) `KEPT(domain_of, path, width)
    `define SOURCE(domain_of, path, width)
    `define TRIGGER_TAKEN(path)
    `define RECORD_TAKEN(path)
    `include "kept_registers.svh"
    `undef KEPT
    `undef SETTLED
    `undef SOURCE
    `undef TRIGGER_TAKEN
    `undef RECORD_TAKEN
  endfunction

  task automatic deposit_kept(input int domain);
    int index;
    index = 0;
    `define KEPT(domain_of, path, width) \
      if (domain_of == domain) begin \
        deposit_word = kept_new[index]; \
        force dut.path = type(dut.path)'(deposit_word[width-1:0]); \
        release dut.path; \
      end \
      index++;
    `define SETTLED(domain_of, path, width) `KEPT(domain_of, path, width)
    `define SOURCE(domain_of, path, width)
    `define TRIGGER_TAKEN(path)
    `define RECORD_TAKEN(path)
    `include "kept_registers.svh"
    `undef KEPT
    `undef SETTLED
    `undef SOURCE
    `undef TRIGGER_TAKEN
    `undef RECORD_TAKEN
  endtask

  // each bit of a source takes dut's reset value with the given chance, and the twins must
  // agree on the sources before that
  task automatic mix_sources(input int domain, input int percent, output int differing, output int mixed_bits);
    differing = 0;
    mixed_bits = 0;
    `define KEPT(domain_of, path, width)
    `define SETTLED(domain_of, path, width) `KEPT(domain_of, path, width)
    `define SOURCE(domain_of, path, width) \
      if (domain_of == domain) begin \
        if (KEPT_BITS'(late_twin.path) !== KEPT_BITS'(mixed_twin.path)) differing++; \
        deposit_word = KEPT_BITS'(mixed_twin.path); \
        reset_word = KEPT_BITS'(dut.path); \
        for (int b = 0; b < width; b++) \
          if (random_range(0, 99) < percent && deposit_word[b] !== reset_word[b]) begin \
            deposit_word[b] = reset_word[b]; \
            mixed_bits++; \
          end \
        force mixed_twin.path = type(mixed_twin.path)'(deposit_word[width-1:0]); \
        release mixed_twin.path; \
      end
    `define TRIGGER_TAKEN(path)
    `define RECORD_TAKEN(path)
    `include "kept_registers.svh"
    `undef KEPT
    `undef SETTLED
    `undef SOURCE
    `undef TRIGGER_TAKEN
    `undef RECORD_TAKEN
  endtask

  function automatic string bits_of(input logic [KEPT_BITS-1:0] value, input int width);
    return width > 64 ? $sformatf("%0d'h%0h", width, value) : $sformatf("%0d'h%0h", width, value[63:0]);
  endfunction

  // each kept register takes dut's value, a twin's value or a per-bit mix of the three
  function automatic int compose(input int domain);
    int moved;
    int mode;
    int pick;
    string outcome;
    moved = 0;
    foreach (kept_name[index]) begin
      if (kept_domain[index] != domain) continue;
      mode = random_range(0, 3);
      kept_new[index] = kept_dut[index];
      for (int b = 0; b < kept_width[index]; b++) begin
        pick = mode == 3 ? random_range(0, 2) : mode;
        if (pick == 1) kept_new[index][b] = kept_late[index][b];
        if (pick == 2) kept_new[index][b] = kept_mixed[index][b];
      end
      if (kept_late[index] === kept_dut[index] && kept_mixed[index] === kept_dut[index]) continue;
      outcome = kept_new[index] === kept_dut[index] ? "as dut" : kept_new[index] === kept_late[index] ? "as late_twin"
                : kept_new[index] === kept_mixed[index] ? "as mixed_twin" : "mixed bits";
      if (kept_new[index] !== kept_dut[index]) moved++;
      $display("LATE edge %s: dut %s, late_twin %s, mixed_twin %s, takes %s (%s)", kept_name[index],
               bits_of(kept_dut[index], kept_width[index]), bits_of(kept_late[index], kept_width[index]),
               bits_of(kept_mixed[index], kept_width[index]), bits_of(kept_new[index], kept_width[index]), outcome);
      if (kept_settled[index])
        fail($sformatf("%s, which steps only on a decision taken an edge before or on the pins, differs at the torn edge",
                       kept_name[index]), "settled");
    end
    return moved;
  endfunction

  // window

  bit inject = 1'b1;
  bit window_armed [3];
  bit window_used = 1'b0;
  bit window_busy = 1'b0;
  realtime window_from [3];
  realtime return_time [3];
  realtime open_fell [3];
  int window_edge = 0;
  int window_moved = 0;
  string window_summary = "no window";
  int aimed_target = -1;
  int mixed_percent = 50;

  // monitors: observer's count of the observed clock's idle samples
  function automatic int monitor_idle(input int observer, input int observed);
    case (3 * observer + observed)
      1: return int'(dut.u_clock_reset_control.u_rx.u_monitor_a.idle);
      2: return int'(dut.u_clock_reset_control.u_rx.u_monitor_b.idle);
      3: return int'(dut.u_clock_reset_control.u_tx.u_monitor_a.idle);
      5: return int'(dut.u_clock_reset_control.u_tx.u_monitor_b.idle);
      6: return int'(dut.u_clock_reset_control.u_reg.u_monitor_a.idle);
      default: return int'(dut.u_clock_reset_control.u_reg.u_monitor_b.idle);
    endcase
  endfunction

  function automatic int absent_cycles(input int observer);
    case (observer)
      0: return dut.u_clock_reset_control.u_rx.ABSENT_CYCLES;
      1: return dut.u_clock_reset_control.u_tx.ABSENT_CYCLES;
      default: return dut.u_clock_reset_control.u_reg.ABSENT_CYCLES;
    endcase
  endfunction

  function automatic bit observer_watching(input int observer);
    case (observer)
      0: return dut.u_clock_reset_control.u_rx.watching;
      1: return dut.u_clock_reset_control.u_tx.watching;
      default: return dut.u_clock_reset_control.u_reg.watching;
    endcase
  endfunction

  // partner a of rx and tx is the other one of them, partner a of reg is rx
  function automatic bit ignored_by(input int observed, input int observer);
    bit first;
    first = observed == 2 ? observer == 0 : observer != 2;
    case (observed)
      0: return first ? dut.u_clock_reset_control.u_rx.ignore_a : dut.u_clock_reset_control.u_rx.ignore_b;
      1: return first ? dut.u_clock_reset_control.u_tx.ignore_a : dut.u_clock_reset_control.u_tx.ignore_b;
      default: return first ? dut.u_clock_reset_control.u_reg.ignore_a : dut.u_clock_reset_control.u_reg.ignore_b;
    endcase
  endfunction

  task automatic wait_pin_edge(input int clock);
    case (clock)
      0: @(posedge rx_clk);
      1: @(posedge tx_clk);
      default: @(posedge reg_clk);
    endcase
  endtask

  // time at which the observer's monitor will report the stopped clock, read at its next edge
  task automatic forecast(input int observer, input int observed, output realtime when, output bit counts);
    int idle;
    idle = 0;
    for (int tries = 0; tries < 6 && idle == 0; tries++) begin
      wait_pin_edge(observer);
      #0.1;
      idle = monitor_idle(observer, observed);
    end
    when = clock_last_edge(observer) + real'(absent_cycles(observer) - idle) * clock_period(observer);
    counts = observer_watching(observer) && !ignored_by(observed, observer) && !clock_held(observer);
  endtask

  // the report meets an open domain while its clock runs, or in the last cycle of a stop
  function automatic bit opens_window(input int domain);
    return window_armed[domain] && !window_used && dut_clear_n[domain] === 1'b0 && $realtime >= window_from[domain]
           && (dut_open[domain] === 1'b1 || open_fell[domain] == $realtime);
  endfunction

  int clear_falls [3];

  for (genvar d = 0; d < 3; d++) begin : g_watch
    always @(negedge dut_open[d]) open_fell[d] = $realtime;
    always @(negedge dut_clear_n[d]) clear_falls[d]++;

    initial forever begin
      @(dut_clear_n[d]);
      if (opens_window(d)) run_window(d);
      twin_clear_n[d] = dut_clear_n[d];
    end
  end

  task automatic wait_gated_edge(input int domain, input real limit_ns, output bit seen);
    seen = 1'b0;
    fork begin
      fork
        begin
          case (domain)
            0: @(posedge dut.rx_gclk);
            1: @(posedge dut.tx_gclk);
            default: @(posedge dut.reg_gclk);
          endcase
          seen = 1'b1;
        end
        #(limit_ns);
      join_any
      disable fork;
    end join
  endtask

  logic [31:0] record_before;

  task automatic run_window(input int domain);
    realtime report;
    real period;
    int back;
    int differing;
    int mixed_bits;
    bit seen;
    string name;
    window_used = 1'b1;
    window_busy = 1'b1;
    report = $realtime;
    period = clock_period(domain);
    name = clock_name(domain);
    back = report < return_time[domain] ? 0 : 1 + int'($floor((report - return_time[domain]) / period));
    window_edge = back + 1;

    // dut's reset has settled: the twins still hold the kept state of the edge before
    #0.001;
    capture_kept(domain);
    foreach (kept_name[index])
      if (kept_domain[index] == domain && (kept_late[index] !== kept_dut[index] || kept_mixed[index] !== kept_dut[index]))
        fail($sformatf("twins left lockstep before the report: %s is %s in dut, %s and %s in the twins", kept_name[index],
                       bits_of(kept_dut[index], kept_width[index]), bits_of(kept_late[index], kept_width[index]),
                       bits_of(kept_mixed[index], kept_width[index])), "lockstep");
    record_before = late_twin.res_data;
    mix_sources(domain, mixed_percent, differing, mixed_bits);
    if (differing > 0) fail($sformatf("twins disagree on %0d sources before the report", differing), "lockstep");
    note($sformatf("late report on %s at %0.3f ns, %0.3f ns after the return; %0d source bits of mixed_twin take their reset value",
                   name, report, report - return_time[domain], mixed_bits));
    if (back >= 3)
      fail($sformatf("report %0.3f ns after the return of %s_clk, after its third edge back, found the domain open", report
                     - return_time[domain], name), "open_after_third_edge");

    wait_gated_edge(domain, 4.0 * period, seen);
    if (!seen) begin
      fail($sformatf("no gated %s_clk edge within four periods after the report", name), "window");
      window_busy = 1'b0;
      return;
    end
    torn_edge[domain] = gated_edges[domain];
    #0.01;
    capture_kept(domain);
    window_moved = compose(domain);
    if (inject) deposit_kept(domain);
    // a register that took a twin's value can hold the port one edge longer, as the interface document allows
    if (inject && window_moved > 0) tear_port_edge(domain, domain == 0 ? rx_edge : domain == 1 ? tx_edge : reg_edge);
    window_summary = $sformatf("%s edge %0d back, %0d registers moved%s%s", name, window_edge, window_moved,
                               inject ? "" : " in the twins only",
                               aimed_target < 0 ? "" : kept_late[aimed_target] !== kept_dut[aimed_target]
                                                     || kept_mixed[aimed_target] !== kept_dut[aimed_target]
                                                       ? ", the aimed register differs" : ", the aimed register is the same in all three");
    $display("LATE window %s at %0.3f ns (report at %0.3f ns)", window_summary, $realtime, report);

    // the sequencer and the host see the port as the block steps
    if (inject && domain == 0 && kept_new[trigger_taken] !== kept_dut[trigger_taken]) begin
      note("the sequencer saw seq_trig_ready high at that edge");
      accept_trigger();
    end
    if (inject && domain == 2 && kept_new[record_taken] !== kept_dut[record_taken]) begin
      note($sformatf("the host took record 0x%08h at that edge", record_before));
      take_record(record_before);
    end
    twins_on = 1'b0;
    window_busy = 1'b0;
  endtask

  // port registers at a domain reset
  // The handshake outputs sample open_release_next, so they fall at the first gated edge that samples
  // it low, or at the next one when that edge is torn, and the data outputs are 0 from the edge after.
  // Until then they hold, through a stop as well.

  wire [2:0] dut_next = {dut.reg_release_next, dut.tx_release_next, dut.rx_release_next};
  longint gated_edges [3] = '{0, 0, 0};
  longint next_low_edge [3] = '{-1, -1, -1};
  longint torn_edge [3] = '{-1, -1, -1};
  bit port_missed [3] = '{1'b0, 1'b0, 1'b0};

  function automatic bit handshakes_low(input int domain);
    case (domain)
      0: return seq_trig_ready === 1'b0;
      1: return drv_valid === '0;
      default: return res_valid === 1'b0 && csr_ack === 1'b0;
    endcase
  endfunction

  function automatic bit data_low(input int domain);
    case (domain)
      0: return 1'b1;
      1: return drv_data === '0;
      default: return res_data === '0 && csr_rdata === '0 && csr_err === 1'b0;
    endcase
  endfunction

  function automatic string port_values(input int domain);
    case (domain)
      0: return $sformatf("seq_trig_ready %b", seq_trig_ready);
      1: return $sformatf("drv_valid 0x%h, drv_data of nonzero lines %b", drv_valid,
                          {drv_data[192 +: 64] !== '0, drv_data[128 +: 64] !== '0, drv_data[64 +: 64] !== '0,
                           drv_data[0 +: 64] !== '0});
      default: return $sformatf("res_valid %b res_data 0x%08h csr_ack %b csr_rdata 0x%08h csr_err %b", res_valid,
                                res_data, csr_ack, csr_rdata, csr_err);
    endcase
  endfunction

  // judged just after each gated edge, on the values that the edge set
  task automatic port_edge(input int domain);
    longint edge_index;
    longint first;
    bit handshake_free;
    bit data_free;
    gated_edges[domain]++;
    edge_index = gated_edges[domain];
    if (dut_next[domain] === 1'b1) next_low_edge[domain] = -1;
    else if (next_low_edge[domain] < 0) next_low_edge[domain] = edge_index;
    #0.05;
    first = next_low_edge[domain];
    handshake_free = first < 0 || edge_index < first || (edge_index == first && edge_index == torn_edge[domain]);
    data_free = first < 0 || edge_index <= first + 1;
    if (first < 0) port_missed[domain] = 1'b0;
    if (!soak_on || port_missed[domain]) return;
    if ((!handshake_free && !handshakes_low(domain)) || (!data_free && !data_low(domain))) begin
      port_missed[domain] = 1'b1;
      fail($sformatf("%s ports not at reset at gated edge %0d of the %s reset, counted from the first that samples %s_release_next low%s: %s",
                     clock_name(domain), edge_index - first + 1, clock_name(domain), clock_name(domain),
                     first == torn_edge[domain] ? ", the torn one" : "", port_values(domain)), "port_reset");
    end
  endtask

  always @(posedge dut.rx_gclk) port_edge(0);
  always @(posedge dut.tx_gclk) port_edge(1);
  always @(posedge dut.reg_gclk) port_edge(2);

  // a trigger taken at or after the first gated rx edge of an rx reset is queued by the kept port and
  // must get exactly one abort record, whatever the testbench's reading of the stop expects
  int last_cut_trigger = -1;

  function automatic void cut_trigger(input readout_entry r);
    foreach (seq.open_readouts[index])
      if (seq.open_readouts[index].id == r.seq_id) begin
        seq.open_readouts.delete(index);
        break;
      end
    r.seq_id = -1;
    r.abort_allowed = 1'b1;
    r.result_forbidden = 1'b1;
    for (int index = integrating.size() - 1; index >= 0; index--)
      if (integrating[index] == r) integrating.delete(index);
    last_accept_length = 0;
    last_cut_trigger = r.index;
    note($sformatf("trigger %0d is taken at gated rx edge %0d of an rx reset and must get an abort record", r.index,
                   gated_edges[0] - next_low_edge[0] + 1));
  endfunction

  always @(posedge rx_clk) begin
    #0.002;
    if (soak_on && unrecorded.size() > 0 && unrecorded[$].accept_edge == rx_edge
        && unrecorded[$].index != last_cut_trigger && next_low_edge[0] >= 0)
      cut_trigger(unrecorded[$]);
  end

  // stop starts
  // Before its stop the run learns which kept registers of the stopped domain step a fixed number
  // of that domain's edges after another kept register moved, a readout's last sample reached the
  // pins or the host raised csr_req for some kind of access. The stop then starts so that one such
  // step is due at the torn edge.

  localparam int MAX_OFFSET = 40;

  int target_clock = 0;
  bit learning = 1'b0;
  longint target_edges = 0;
  logic [KEPT_BITS-1:0] kept_seen [];
  logic [KEPT_BITS-1:0] kept_now [];
  longint anchor_edge [];
  int anchor_changes [];
  int pair_count [longint];
  localparam int REQUEST_KINDS = 13 + TONES;
  string request_kind_name [REQUEST_KINDS] = '{"a local write", "a local read", "a READOUT_LEN write",
                                               "a RESET_ENABLE write", "a RETRY_LIMIT write", "a RESET_STATUS write",
                                               "a kernel write", "a boundary write", "an rx read",
                                               "a pulse entry write", "a pulse memory write", "a tx read",
                                               "an unmapped access", "a FREQ 0 write", "a FREQ 1 write",
                                               "a FREQ 2 write", "a FREQ 3 write", "a FREQ 4 write", "a FREQ 5 write",
                                               "a FREQ 6 write", "a FREQ 7 write"};
  int readout_anchor;
  int request_anchor;
  longint key_walk;

  function automatic string anchor_label(input int anchor);
    if (anchor == readout_anchor) return "last sample of a readout";
    if (anchor >= request_anchor) return {"csr_req for ", request_kind_name[anchor - request_anchor]};
    return kept_name[anchor];
  endfunction

  function automatic void read_kept(input int domain);
    int index;
    index = 0;
    `define KEPT(domain_of, path, width) \
      if (domain_of == domain) kept_now[index] = KEPT_BITS'(dut.path); \
      index++;
    `define SETTLED(domain_of, path, width) `KEPT(domain_of, path, width)
    `define SOURCE(domain_of, path, width)
    `define TRIGGER_TAKEN(path)
    `define RECORD_TAKEN(path)
    `include "kept_registers.svh"
    `undef KEPT
    `undef SETTLED
    `undef SOURCE
    `undef TRIGGER_TAKEN
    `undef RECORD_TAKEN
  endfunction

  function automatic void start_learning(input int clock);
    target_clock = clock;
    readout_anchor = kept_name.size();
    request_anchor = kept_name.size() + 1;
    kept_seen = new[kept_name.size()];
    kept_now = new[kept_name.size()];
    anchor_edge = new[kept_name.size() + 1 + REQUEST_KINDS];
    anchor_changes = new[kept_name.size() + 1 + REQUEST_KINDS];
    foreach (anchor_edge[anchor]) begin
      anchor_edge[anchor] = -1;
      anchor_changes[anchor] = 0;
    end
    for (int domain = 0; domain < 3; domain++) read_kept(domain);
    foreach (kept_seen[index]) kept_seen[index] = kept_now[index];
    pair_count.delete();
    learning = 1'b1;
  endfunction

  function automatic void anchor_moved(input int anchor);
    anchor_edge[anchor] = target_edges;
    anchor_changes[anchor]++;
  endfunction

  // steps of one domain at its edge, each paired with every earlier anchor
  function automatic void kept_edge(input int domain);
    int moved [$];
    if (!learning) return;
    if (domain == target_clock) target_edges++;
    read_kept(domain);
    foreach (kept_name[index])
      if (kept_domain[index] == domain && kept_now[index] !== kept_seen[index]) begin
        moved.push_back(index);
        kept_seen[index] = kept_now[index];
      end
    if (domain == target_clock)
      foreach (moved[k])
        foreach (anchor_edge[anchor])
          if (anchor_edge[anchor] >= 0 && anchor != moved[k] && target_edges - anchor_edge[anchor] <= MAX_OFFSET)
            pair_count[(longint'(anchor) << 32) | (longint'(moved[k]) << 8) | (target_edges - anchor_edge[anchor])]++;
    foreach (moved[k]) anchor_moved(moved[k]);
    if (domain == 0)
      foreach (unrecorded[index])
        if (unrecorded[index].last_edge == rx_edge) anchor_moved(readout_anchor);
  endfunction

  always @(posedge rx_clk) #0.01 kept_edge(0);
  always @(posedge tx_clk) #0.01 kept_edge(1);
  always @(posedge reg_clk) #0.01 kept_edge(2);
  function automatic int request_kind(input bit write, input logic [15:0] address);
    if (!address_mapped(address)) return 12;
    if (address < ADDR_READOUT_LEN) return write ? 0 : 1;
    if (address_domain(address) == 1) begin
      if (!write) return 8;
      if (address >= ADDR_BOUNDARY) return 7;
      if (address >= ADDR_KERNEL) return 6;
      if (address >= ADDR_FREQ) return 13 + int'(address - ADDR_FREQ);
      return 2 + int'(address - ADDR_READOUT_LEN);
    end
    if (!write) return 11;
    return address >= ADDR_PULSE_MEMORY ? 10 : 9;
  endfunction

  always @(posedge csr_req) if (learning) anchor_moved(request_anchor + request_kind(csr_we, csr_addr));

  // registers of the same name in every tone, line or channel form one group, and so do the write
  // controls of one memory, so that groups with many members are not aimed at more often
  function automatic string register_group(input string name);
    string group;
    int depth;
    group = "";
    depth = 0;
    foreach (name[index]) begin
      if (name[index] == "[") depth++;
      else if (name[index] == "]") depth--;
      else if (depth == 0) group = {group, string'(name[index])};
    end
    for (int index = 0; index + 8 <= group.len(); index++)
      if (group.substr(index, index + 7) == ".u_macro") return group.substr(0, index + 7);
    return group;
  endfunction

  // a step that followed its anchor at the same distance, at least the torn edge's number of edges
  // on, twice and after at least half of the anchor's moves, or failing that a quarter. The nearest
  // such anchor is taken, since periodic traffic ties far ones to the step by chance. Registers that
  // move at most edges, such as those that take the pins, are neither anchors nor aims, and a settled
  // register is no aim, since the decision before it is the step that can race.
  function automatic bit choose_step(input int least, output int anchor, output int target, output int offset);
    int best_offset [int];
    int best_anchor [int];
    int targets [$];
    int count;
    int candidate;
    int distance;
    int moved;
    string group;
    string groups [$];
    int group_members [string][$];
    for (int tier = 0; tier < 2 && targets.size() == 0; tier++) begin
      best_offset.delete();
      if (pair_count.first(key_walk))
        do begin
          count = pair_count[key_walk];
          candidate = int'(key_walk >> 32);
          moved = int'((key_walk >> 8) & 24'hffffff);
          distance = int'(key_walk & 8'hff);
          if (kept_settled[moved] || count < 2 || distance < least || anchor_changes[candidate] * 3 > target_edges
              || anchor_changes[moved] * 3 > target_edges
              || real'(count) / real'(anchor_changes[candidate]) < (tier == 0 ? 0.5 : 0.25))
            continue;
          if (!best_offset.exists(moved)) targets.push_back(moved);
          if (!best_offset.exists(moved) || distance < best_offset[moved]) begin
            best_anchor[moved] = candidate;
            best_offset[moved] = distance;
          end
        end while (pair_count.next(key_walk));
    end
    if (targets.size() == 0) return 1'b0;
    foreach (targets[index]) begin
      group = register_group(kept_name[targets[index]]);
      if (!group_members.exists(group)) groups.push_back(group);
      group_members[group].push_back(targets[index]);
    end
    group = groups[random_range(0, groups.size() - 1)];
    target = group_members[group][random_range(0, group_members[group].size() - 1)];
    anchor = best_anchor[target];
    offset = best_offset[target];
    return 1'b1;
  endfunction

  // waits for the anchor to move and then for the edges that put the step at the torn edge
  task automatic wait_step(input int anchor, input int offset, input int torn_edge, input real limit_ns);
    int changes;
    longint start;
    bit reached;
    changes = anchor_changes[anchor];
    reached = 1'b0;
    fork begin
      fork
        begin
          wait (anchor_changes[anchor] > changes);
          start = anchor_edge[anchor];
          while (target_edges < start + offset - torn_edge) begin
            wait_pin_edge(target_clock);
            #0.02;
          end
          reached = 1'b1;
        end
        #(limit_ns);
      join_any
      disable fork;
    end join
    if (!reached) begin
      anchor_name = {anchor_name, ", time limit"};
      wait_pin_edge(target_clock);
    end
  endtask

  // late reports

  string anchor_name = "";
  bit stop_reported;

  // a stop that a partner reports in the chosen cycle: 0 the last one of the stop, k the one after edge k back
  task automatic late_stop(input int clock, input int bin, input bit keep_request);
    realtime last_edge;
    realtime when [3];
    bit counts [3];
    realtime report;
    realtime back_at;
    int reporter;
    real period;
    real span;
    int last_bin;
    real fraction;
    bit dropped;
    int falls_before;
    period = clock_period(clock);

    #0.5;
    dropped = clock == 2 && !keep_request;
    if (dropped) reg_stop_begin();
    else if (clock == 0) rx_hold = 1'b1;
    else if (clock == 1) tx_hold = 1'b1;
    else reg_hold = 1'b1;
    last_edge = clock_last_edge(clock);
    falls_before = clear_falls[clock];

    #60;
    foreach (counts[observer]) counts[observer] = 1'b0;
    fork
      if (clock != 0) forecast(0, clock, when[0], counts[0]);
      if (clock != 1) forecast(1, clock, when[1], counts[1]);
      if (clock != 2) forecast(2, clock, when[2], counts[2]);
    join
    reporter = -1;
    foreach (counts[observer])
      if (counts[observer] && (reporter < 0 || when[observer] < when[reporter])) reporter = observer;

    if (reporter < 0) begin
      note($sformatf("no partner watches %s_clk, so it returns after 160 ns", clock_name(clock)));
      back_at = last_edge + 160.0;
      bin = -1;
    end else begin
      // the return must follow the reporter's edge two before the report, or the report never comes
      report = when[reporter];
      span = 2.0 * clock_period(reporter) - 0.3;
      last_bin = int'($floor(span / period)) + 1;
      if (bin > last_bin) bin = last_bin;
      fraction = 0.05 + 0.9 * real'(random_range(0, 1000)) / 1000.0;
      if (bin > 0 && (real'(bin - 1) + fraction) * period > span)
        fraction = 0.02 + (span / period - real'(bin - 1) - 0.02) * real'(random_range(0, 1000)) / 1000.0;
      back_at = bin == 0 ? report + fraction * period : report - (real'(bin - 1) + fraction) * period;
      return_time[clock] = back_at;
      window_from[clock] = back_at - period;
      window_armed[clock] = 1'b1;
      note($sformatf("%s_clk stopped at %0.3f ns; %s reports it at %0.3f ns; return at %0.3f ns, gap %0.3f ns, aimed cycle %0d",
                     clock_name(clock), last_edge, clock_name(reporter), report, back_at, back_at - last_edge, bin));
      soak_scenario = $sformatf("%s, %s_clk stop of %0.1f ns reported by %s, cycle %0d", soak_scenario, clock_name(clock),
                                back_at - last_edge, clock_name(reporter), bin);
    end

    if (back_at > $realtime) #(back_at - $realtime);
    if (dropped) reg_stop_end();
    else if (clock == 0) rx_hold = 1'b0;
    else if (clock == 1) tx_hold = 1'b0;
    else reg_hold = 1'b0;

    #(6.0 * period);
    wait (!window_busy);
    window_armed[clock] = 1'b0;
    stop_reported = clear_falls[clock] != falls_before;
  endtask

  `include "late_report_test.svh"

  initial begin
    int seed;
    $timeformat(-9, 1, " ns", 0);
    clear_bench();
    #0.2;
    void'($value$plusargs("period_ns=%f", rx_period));
    if ($value$plusargs("seed=%d", seed)) random_state = random_state ^ 64'(seed) * 64'h2545_f491_4f6c_dd1d;
    // the pause of a fast partner delays the feedback, which the bench's bound does not allow for
    feedback_limit = 1.0e6;
    shadow_chip_reset();
    test_name = "late_report";
    note($sformatf("test %s, rx_clk period %0.3f ns", test_name, rx_period));
    test_late_report(seed);
    finish_bench();
  end

endmodule
