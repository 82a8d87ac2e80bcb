  // posted pulse-memory writes across a tx domain reset

  // the drive outputs may take their reset values while tx_clk is stopped, so they are not compared here
  task automatic posted_write_tx_stop(input real pause);
    @(posedge tx_clk);
    #0.5;
    tx_hold = 1'b1;
    #(pause + TX_PERIOD - 0.5);
    tx_hold = 1'b0;
  endtask

  task automatic posted_write(input int word, input logic [31:0] data, input string what);
    logic [31:0] rdata;
    bit err;
    int cycles;
    bit done;
    csr_access(1'b1, ADDR_PULSE_MEMORY + 16'(word), data, rdata, err, cycles, done);
    if (!done || err) fail($sformatf("%s: pulse-memory write of word %0d failed", what, word));
    else shadow_write(ADDR_PULSE_MEMORY + 16'(word), data);
    note($sformatf("%s: word %0d acknowledged after %0d reg_clk cycles", what, word, cycles));
  endtask

  // each tx stop falls while the line still plays, so the acknowledged words are still in the write slot
  // when tx resets and a design that clears the slot there reads back the old words
  task automatic test_posted_write_reset();
    logic [31:0] count_before;
    logic [31:0] count_after;
    watchdog_ns = 200000.0;
    start_block();
    load_controlled(32);
    for (int j = 0; j < 256; j += 16) load_pair(0, j);
    for (int j = 198; j < 204; j++) load_pair(0, j);
    csr_write(ADDR_PULSE + 16'd0, 32'hff00);
    csr_write(ADDR_PULSE + 16'd2, 32'h7f00);
    csr_write(ADDR_RESET_ENABLE, 32'h3);

    // one write posted during a 256-pair pulse
    phase("posted write, tx stop during the pulse");
    read_reset_count(count_before);
    trigger(2'd0, 1'b1, labels_with(0, EXCITED));
    wait_pulse(0, 0, 20, "256-pair pulse");
    posted_write(400, ~pulse_shadow[0][400], "write during the pulse");
    if (!run_active[0] || run_qubit[0] != 0 || run_position[0] > 240)
      fail("bench: the pulse of qubit 0 is ending before the tx stop");
    posted_write_tx_stop(400.0);
    read_when_served(ADDR_PULSE_MEMORY + 16'd400, 5000.0, "posted write across a tx reset");
    read_reset_count(count_after);
    expect_count_step(count_before, count_after, 1, "tx stop during the pulse");
    wait_quiet(20000.0, "posted write across a tx reset");
    settle(0, "posted write across a tx reset, ground");

    // the second write waits for the slot and is posted while the odd qubit plays
    // the words lie outside the odd qubit's pairs 0 to 127, which may play either version of them
    phase("second posted write, tx stop during the next pulse");
    read_reset_count(count_before);
    trigger(2'd0, 1'b1, labels_with(0, EXCITED, 1, EXCITED));
    wait_pulse(0, 0, 20, "256-pair pulse ahead of the odd qubit");
    posted_write(402, ~pulse_shadow[0][402], "first write");
    if (!run_active[0] || run_qubit[0] != 0) fail("bench: the pulse of qubit 0 ended before the first write");
    posted_write(405, ~pulse_shadow[0][405], "second write");
    if (!run_active[0] || run_qubit[0] != 1 || run_position[0] > 100)
      fail("second write: not acknowledged within the first 100 pairs of the pulse of qubit 1");
    posted_write_tx_stop(400.0);
    read_when_served(ADDR_PULSE_MEMORY + 16'd402, 5000.0, "first write across a tx reset");
    csr_check(ADDR_PULSE_MEMORY + 16'd405);
    csr_check(ADDR_PULSE_MEMORY + 16'd400);
    read_reset_count(count_after);
    expect_count_step(count_before, count_after, 1, "tx stop during the next pulse");
    wait_quiet(20000.0, "second posted write across a tx reset");
    settle(0, "second posted write, ground");
    finish_run(20000.0);
  endtask
