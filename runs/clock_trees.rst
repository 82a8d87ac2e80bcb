Clock trees on the slow corner's extraction
===========================================

The clock check (``make check-clocks``) was the only check of the insertion
delay and skew targets, and it extracted every corner with the flow
platform's generic ``rcx_patterns.rules``. The final stage and sign-off
extract the slow corner with the kit's ``rules.openrcx.sky130A.max.calibre``
and the fast corner with the minimum rules. The trees route on met3 and
met4, which the maximum rules give about a third more resistance. The check
now reads the final stage's SPEF of its corner and fails without it.

Release 1.3 on the corner's rules
---------------------------------

The layout of release 1.3 was rebuilt from main (commit 2fe3aa1, the same
final DEF, SHA-256 bf8148fe...) and read again at ss:

.. list-table::
   :header-rows: 1

   * - clock
     - generic rules, insertion (ns)
     - skew (ns)
     - maximum rules, insertion (ns)
     - skew (ns)
   * - ``rx_clk``
     - 3.649 to 4.005
     - 0.356
     - 3.777 to 4.343
     - 0.566
   * - ``tx_clk``
     - 2.406 to 2.982
     - 0.576
     - 2.494 to 3.230
     - 0.736
   * - ``reg_clk``
     - 1.628 to 1.735
     - 0.107
     - 1.724 to 1.817
     - 0.093

tx missed the 0.6 ns limit::

    func slow tx_clk: 1517 clock pins (8 of macros), insertion 2.494 to 3.230 ns, skew 0.736 ns
        latest u_tx_core.gen_line[2].u_memory.u_macro/clk1, earliest u_clock_reset_control.u_tx.u_monitor_a.idle[2]$_DFFE_PP0P_/CLK
    FAIL func slow tx_clk skew: 1 problems

Two causes showed in the arrivals. The gated tx tree started at the root
gate beside the east pin, so P1 and P2, 1.6 to 2.3 mm west, took the clock
at 3.10 to 3.23 ns while the east strip took it from 2.67 ns. The monitors,
Gray counts and gate enable on the ungated clock, about 170 flip-flops
beside the pin, took it at 2.49 ns, before every gated sink. rx showed the
second cause too (3.78 ns ungated, 3.96 ns and later gated).

Fix
---

The clock tree stage now gives tx_clk a trunk buffer at the centre of its
gated sinks, as rx_clk already had, and measures each ungated tree against
the gated arrivals after the tree is built, adding delay cells ahead of the
ungated tree until its mean lies within 0.17 ns of the middle of the gated
arrivals.

A first trial also made the tree builder's wire estimates foretell the slow
corner's extraction. Its detailed routes, read on the maximum rules, gave tx
2.830 to 3.122 ns (skew 0.293 ns) and reg 0.058 ns of skew, but rx 4.313 to
4.707 ns, over the 4.5 ns limit at K6's ``clk0``, and K6's port 0 readback
capture lost its margin under the derated SRAM view (-0.189 ns). Every rx
sink had moved about 0.4 ns later. The estimates went back to the platform's
values for the run that followed, with the trunk and the delay cells kept.

Result
------

The run that followed (commit 6907e7a's flow on the RTL of release 1.4) is
the layout of release 1.4. ``make check-clocks`` on its final extraction:

.. list-table::
   :header-rows: 1

   * - clock
     - ss insertion (ns)
     - ss skew (ns)
     - ff insertion (ns)
     - ff skew (ns)
   * - ``rx_clk``
     - 3.920 to 4.299
     - 0.379
     - 1.424 to 1.594
     - 0.169
   * - ``tx_clk``
     - 3.415 to 3.772
     - 0.357
     - 1.233 to 1.341
     - 0.108
   * - ``reg_clk``
     - 1.645 to 1.728
     - 0.084
     - 0.607 to 0.650
     - 0.043

The placement estimates after the tree put each ungated tree inside its
gated arrivals (rx 3.782 ns against 3.652 to 3.821 ns, tx 3.372 ns against
3.237 to 3.399 ns), so no delay cell was added. The tx trunk took the tree
from 2.49 to 3.42 ns at its earliest sink, within the 4.0 ns limit with
0.228 ns to spare. Sign-off's timing of the same layout gave setup at ss of
+0.298 ns in rx, +0.725 ns in tx and +4.002 ns in reg (release 1.3: +0.199,
+0.169 and +4.266 ns), and the derated SRAM check (``make
check-sram-derate``) +0.312 ns on the tx read captures, which had read
-0.247 ns on release 1.3's layout, where P1's port 1 capture lay six buffers
from its pin and took its clock 0.7 ns before the macro.

What was left out: the trees were not rebuilt with the foretold estimates
and a limit on insertion, and the ungated balancing was not seen to add a
cell, so its delay cells are untried on a routed layout.
