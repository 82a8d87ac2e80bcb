Root gate enables
=================

Each domain's root gate is the ``clock_gate`` wrapper around a
``sky130_fd_sc_hd__sdlclkp_4`` cell (``u_clock_reset_control.u_rx.u_root_gate``,
and ``u_tx`` and ``u_reg`` alike). Its enable is the domain's
``gate_enable`` register in ``domain_control`` and its clock is the ungated
clock. The wrapper holds an immediate assertion,
``enable_at_rising_edge``: while ``rst_n`` is high, the enable may change
only in the time step of a rising edge of the clock, where the clock's
sampled value is still low. Chip reset clears the enable asynchronously,
and the start state at time 0 is not judged. The wrapper takes ``rst_n``
as a port for the assertion alone.

The assertion runs in every bench run on the RTL, in Verilator and in the
simulator, and a failure fails the run. Synthesis drops it, and the mutant
check reads the RTL without assertions, so neither the mutant runs nor
the gate-level runs check the enable. The first version of this check was
bound from the testbench into the gate cell, which the design check reads
as the bench reaching inside the design, so it moved into the wrapper.

Check on the RTL before the gate close
--------------------------------------

A scratch worktree of commit a8d3013, the RTL before the synchronous gate
close, was given the new ``clock_gate.sv`` and the ``rst_n`` connection
of ``u_root_gate`` in ``domain_control.sv``, and nothing else.
``signoff run signoff/parakou_rru.toml --only design,bench`` there failed
9 of the 12 runs (``FAIL bench 8 of 17 items passed``). Only
``readouts``, ``active_reset`` and ``memories``, which stop no clock,
passed. Verilator stops a run at its first failed assertion:

.. list-table::
   :header-rows: 1

   * - run
     - first failure
     - gate
   * - ``backpressure``
     - 54,120 ns
     - reg
   * - ``domain_resets``
     - 79,162 ns
     - rx
   * - ``min_resets``
     - 200,862 ns
     - rx
   * - ``rx_stop_window``
     - 73,042 ns
     - rx
   * - ``late_verdict``
     - 150,494 ns
     - tx
   * - ``frozen_monitors``
     - 72,945 ns
     - rx
   * - ``stop_requests``
     - 184,205 ns
     - tx
   * - ``workload``
     - 333,390 ns
     - tx
   * - ``posted_write_reset``
     - 58,964 ns
     - tx

For example::

    [150494.0 ns] %Error: clock_gate.sv:21: Assertion failed in parakou_rru_tb.dut.u_clock_reset_control.u_tx.u_root_gate.enable_at_rising_edge: gate enable changed to 0 away from a rising edge of its clock

On that RTL a partner's absent finding clears the enable through the
asynchronous reset of a reset synchronizer (finding S10), at any point of
the clock's cycle or while it is stopped. A first version without the
exemption at time 0 failed all 12 runs at 0 ns, before the bench had
driven ``rst_n`` low, where the enable leaves the random start value that
Verilator gives it.

Check on this branch
--------------------

On the merged RTL, with the close through the two-flop synchronizer,
every bench run passes with the assertion in place, and so does every seed
of the stop soak (see the run table). ``signoff run ... --only design``
passes 14 of 14 items, where the bound check had failed ``bench/inside``.
``make synth`` still builds the netlist, 98,127 cells with the three
``sky130_fd_sc_hd__sdlclkp_4`` cells of the root gates and no trace of the
assertion.

The check compares the clock's sampled and current values in zero-delay
simulation, so it cannot see a change inside the setup or hold window of
the gate's latch, nor an enable that changes and returns within one time
step.
