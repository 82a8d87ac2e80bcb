Root gate enables
=================

Each domain's root gate is a ``sky130_fd_sc_hd__sdlclkp_4`` cell
(``u_clock_reset_control.u_rx.u_root_gate.u_cell``, and ``u_tx`` and
``u_reg`` alike) whose GATE pin is the domain's ``gate_enable`` register in
``domain_control`` and whose CLK pin is the ungated clock. The testbench
binds a check to that cell, so that it runs on the RTL and on every
netlist, in Verilator and in the simulator. After the first chip reset, and
while ``rst_n`` is high, GATE may change only in the time step of a rising
edge of CLK. Every other change is a miss of check ``root_gate``, which
fails the run.

The check fails on the RTL of commit afb3569, where a partner's absent
finding clears the enable through the asynchronous reset of a reset
synchronizer (finding S10). ``signoff run signoff/parakou_rru.toml --only
bench`` on commit 3366ba9 failed 9 of the 12 runs (``OPEN bench 8 of 17
items passed``, every failed item pending). Only ``readouts``, ``active_reset`` and ``memories`` stop no clock.
The first miss of each run:

.. list-table::
   :header-rows: 1

   * - run
     - first miss
     - gate
     - after the last rising edge
     - misses
   * - ``backpressure``
     - 48618.1 ns
     - reg
     - 152.960 ns
     - 4
   * - ``domain_resets``
     - 72982.3 ns
     - rx
     - 153.328 ns
     - 22
   * - ``min_resets``
     - 195462.3 ns
     - rx
     - 154.376 ns
     - 44
   * - ``rx_stop_window``
     - 67552.3 ns
     - rx
     - 153.896 ns
     - 28
   * - ``late_verdict``
     - 144912.0 ns
     - tx
     - 156.152 ns
     - 58
   * - ``frozen_monitors``
     - 67465.1 ns
     - rx
     - 200.016 ns
     - 6
   * - ``stop_requests``
     - 178729.5 ns
     - tx
     - 157.192 ns
     - 2
   * - ``workload``
     - 287180.9 ns
     - reg
     - 155.768 ns
     - 50
   * - ``posted_write_reset``
     - 53470.9 ns
     - tx
     - 158.608 ns
     - 2

Most misses are clears while the clock is stopped, about 150 ns after its
last edge, where the partner's finding lands. Some come while the clock
runs, the case of S10, for example in ``late_verdict``::

    BENCH FAIL 205930.8 ns parakou_rru_tb.dut.u_clock_reset_control.u_rx.u_root_gate.u_cell.u_root_gate_check: gate enable changed to 0 1.024 ns after the last rising edge of its clock

That clear falls while rx_clk is high. The simulator shows the same kind of
miss in the stop soak. ``make soak`` on commit 3366ba9 gave
``soak: 0 passed, 8 failed`` with 1,013 ``root_gate`` misses, and every
seed reached the watchdog near iteration 100 (8 ``other`` misses), because
each iteration with a miss is followed by a chip reset.

With the synchronous gate close (commits 931b300 and fe7c282) merged into a
scratch copy of commit e5b405c with the check added, ``--only design,bench``
passed every run, and the soak gave no ``root_gate`` miss::

    PASS  bench        17 of 17 items passed, 93 s

.. list-table::
   :header-rows: 1

   * - RTL
     - runs passed
     - ``root_gate`` misses
   * - afb3569
     - 3 of 12
     - 216
   * - afb3569 with 931b300 and fe7c282 merged
     - 12 of 12
     - 0

Open points
-----------

The design check of sign-off reports the bind as the bench reaching inside
the design (``bench/inside``), and the check stays in as a listed miss.
Checking the enable from the RTL side, in ``clock_gate``, would avoid
that. The check compares times in zero-delay simulation, so it cannot show
a change inside the setup or hold window of the gate's latch. The gate-level
runs of sign-off and the mutant check were not run with it.
