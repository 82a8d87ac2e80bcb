Release run
===========

Release 1.0 rests on one ``make signoff SIGNOFF_FLAGS=--record`` on a clean
clone of commit 2e61990, beside the lock folder, with an empty build folder
and 8 threads. It rebuilt the design from the RTL (the flow took 12 minutes),
ran the whole sign-off and then the own checks, and took 59 min 33 s in all.
The console's summary and the own checks' verdict lines are in
``signoff_full.txt``, and the recorded figures in ``signoff.csv``. The
hand-off views were built from the same layout afterwards (``handoff.rst``).

Sign-off ended::

    SIGNOFF OPEN parakou_rru (not signed off): 28 passed; open: slack; not applicable: frozen, rebuilt, levels, faults, record
    fail setup/func/ss_100C_1v60: -0.13654 ns (at least 0), u_rx_core.g_tone[6].u_tone_channel.u_mixer_q.product1_low[1]$_DFF_P_/Q to u_rx_core.g_tone[6].u_tone_channel.u_mixer_q.sum_low[17]$_DFF_P_/D; 4 of 34077 endpoints miss, by 0.3894 ns in all

The miss stands in ``signoff/pending``, and its cause and the attempts on it
are in ``closure2.rst``. The own checks gave:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-floorplan``
     - pass: keep-outs, macro rows, utilization (55.0% placed), pin sides,
       pin orders, routing layers, scan chains
   * - ``check-clocks``
     - fail: at ss rx_clk 4.235 to 4.543 ns against 4.5 ns and tx_clk
       3.704 to 4.097 ns against 4.0 ns, in both modes; reg_clk, skew and
       the fast corner pass
   * - ``check-utilization``
     - pass: 58.6% routed, within 56% +-3
   * - ``scan-sim``
     - pass: 16 of 16 chains, every SRAM deselected at all 2,510 shift edges
   * - ``xcheck-sim``
     - pass: 9 of 9 control outputs known after reset
   * - ``equivalence``
     - pass: the routed netlist proved equal to the RTL
   * - ``ci-soak``
     - pass: 8 of 8 seeds, no miss, as ``signoff/pending`` lists none

``make signoff`` therefore ended with an error, from the clock check.

Figures of the run, against the whole sign-off run of commit b6394de:

.. list-table::
   :header-rows: 1

   * - figure
     - b6394de
     - 2e61990 (release)
   * - sign-off verdict
     - OPEN, 27 passed; slack, electrical open
     - OPEN, 28 passed; slack open
   * - setup, func, ss
     - -0.304 ns at 9 endpoints
     - -0.137 ns at 4 endpoints
   * - worst hold (shift, ff)
     - +0.081 ns
     - +0.081 ns
   * - slew pins over 0.75 ns
     - 1 (0.776 ns)
     - 0
   * - antenna nets
     - 0
     - 0
   * - insertion at ss, rx and tx (own check)
     - 4.542 and 4.096 ns
     - 4.543 and 4.097 ns
   * - utilization, routed (own check)
     - no figure (the check could not run)
     - 58.6%
   * - stop soak
     - 2 misses in 1,200 iterations
     - none
   * - cells synthesized, placed
     - 97,759, 128,354
     - 97,759, 128,696
   * - power, IR drop
     - 339.5 mW, 1.57%
     - 339.8 mW, 1.57%
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass

The own checks of commit b6394de come from its release run, which stopped
with the same clock check failure and gave no utilization figure, since the
utilization script did not pass the pin orders that the floorplan check
reads. A dry run of ``.ci/run`` on a clean clone of commit 2e61990 with an
empty home folder passed in 35 min 27 s.
