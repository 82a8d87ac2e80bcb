Release run
===========

Release 1.4
-----------

Release 1.4 is commit 9566c13. Its ``runs/signoff.csv`` was renewed first by
``signoff run signoff/parakou_rru.toml --record`` on the layout that the flow
of commit 6907e7a had built from the same RTL (SIGNOFF PASS, 28 passed, with
``lock`` not applicable in that working tree), with the testbench of the
release. The commits between them change the testbench, documents, run
records and the own checks, remove a layout hook that no stage called, and
add the copy of the locked ECO limits.

A plain ``make signoff`` (no ``--record``) on a clean clone of commit
9566c13, with an empty build folder, an empty HOME and 8 threads, then
rebuilt the same layout (the final DEF's SHA-256 equal to that of the
recorded build) and ended, with ``lock`` and ``record`` among the passed
checks::

    SIGNOFF PASS parakou_rru: 30 passed; not applicable: frozen, rebuilt, levels, faults

with every own check passing, ``check-sram-derate`` with its listed miss. It
took 85 min 53 s in all, on a machine that ran a CI dry run and the hand-off
targets beside it. The flow reached GDS in about 20 minutes from the RTL. The
console's summary and the own checks' verdict lines are in
``signoff_full.txt``, and the figures in ``signoff.csv``.

Against release 1.3, the outline, pins, constraints and macro placement are
unchanged. The RTL bounds a pulse-memory readback by one sequence and lets a
readout's labels act only with its record (``readback_and_labels.rst``), and
the clock tree stage gives tx_clk a trunk at the centre of its gated sinks
(``clock_trees.rst``).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-floorplan``
     - pass: keep-outs, macro rows, utilization (55.6% placed), pin sides,
       pin orders, routing layers, scan chains
   * - ``check-clocks``
     - pass on the final extraction of each corner: at ss rx_clk 3.920 to
       4.299 ns, tx_clk 3.415 to 3.772 ns, reg_clk 1.645 to 1.728 ns, skew
       0.379, 0.357 and 0.084 ns; at ff 1.424 to 1.594, 1.233 to 1.341 and
       0.607 to 0.650 ns; the same in shift mode
   * - ``check-sram-derate``
     - pass with the listed miss: tx +0.312 ns, rx -0.074 ns at K6's port 0
       readback capture, with the macros' view scaled by 2.10 at ss
   * - ``decision-paths``
     - read: rx 40 decision flip-flops, 10^1.0 years (``trigger_accepted``,
       1.923 ns); tx 44, 10^8.1 years; reg 5, 10^17.5 years
   * - ``check-utilization``
     - pass: 57.7% routed, within 56% +-3
   * - ``scan-sim``
     - pass: 16 of 16 chains, every SRAM deselected at all 2,686 shift
       edges
   * - ``xcheck-sim``
     - pass: 9 of 9 control outputs known after reset
   * - ``equivalence``
     - pass: the routed netlist proved equal to the RTL
   * - ``ci-soak``
     - pass: 8 of 8 seeds, no miss; late-report sweep 200 of 200

Worst slack at the registers of each clock over every path that ends there,
ports included, from the sign-off command's timing tables (ns; asynchronous
holds recovery and removal):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup rx / tx / reg / asynchronous
     - hold rx / tx / reg / asynchronous
   * - func, ss
     - +0.298 / +0.725 / +4.002 / +0.348
     - +0.567 / +0.688 / +0.534 / +0.390
   * - func, ff
     - +2.576 / +3.077 / +7.256 / +5.704
     - +0.131 / +0.147 / +0.126 / +0.111
   * - shift, ss
     - +4.575 / +2.675 / +4.002 / +3.125
     - +0.467 / +0.688 / +0.534 / +1.685
   * - shift, ff
     - +7.507 / +7.031 / +7.256 / +13.214
     - +0.111 / +0.147 / +0.126 / +0.651

The worst setup path at ss runs from K6's ``dout0[6]`` to its port 0
readback capture register (+0.298 ns), and tx's from P1's ``dout1[17]`` to
its read capture (+0.725 ns), both estimates on the SRAMs' typical view. No
pin is over a slew, capacitance or fanout limit at ss, tt or ff in either
mode. Static IR drop was 1.72% on VDD and 1.62% on VSS at 333 mW. The bench
passed 17 of 17 items, coverage read 99.7% of lines and 99.5% of branches,
and the mutant check caught 28 of 30 (survivors 15 and 26) and 17 of 20
(survivors 90, 102 and 110, see ``mutants.rst``). DRC and LVS passed.

Release 1.3
-----------

Release 1.3 is commit 0f17e04. Its ``runs/signoff.csv`` was renewed first by
``signoff run signoff/parakou_rru.toml --record`` on the layout that the flow
of commit 76b098a had rebuilt from the RTL in an empty build folder (SIGNOFF
PASS, 28 passed, with ``lock`` not applicable in that working tree). The
commits between change only the late-report bench, its CI and soak targets,
the testbench's hook for it, the pending list, documents and pictures, and ``signoff run --only bench`` on the
release commit gave the same workload figures.

A plain ``make signoff`` (no ``--record``) on a clean clone of commit
0f17e04, with an empty build folder, an empty HOME and 8 threads, then
rebuilt the same layout (the final DEF's SHA-256 equal to that of the
recorded build) and ended, with ``lock`` and ``record`` (22 of 22 items)
among the passed checks::

    SIGNOFF PASS parakou_rru: 30 passed; not applicable: frozen, rebuilt, levels, faults

with every own check passing. It took 73 min 37 s in all on a machine shared with
other simulations. The flow reached GDS in 18 min 0 s from the RTL, and the sign-off
command's DRC deck took most of the rest (2,677 s in the recorded run). The
console's summary and the own checks' verdict lines are in
``signoff_full.txt``, and the figures in ``signoff.csv``.

The CI dry run of the release commit stopped in its placed checks: the
xcheck case, which must fail, held ``csr_ack``'s flip-flop out of reset, and
on this RTL that flip-flop samples settled levels at every edge, so the
check passed. Commit 31608ce holds a bit of the result FIFO's read pointer
out of reset instead (``res_valid`` and ``seq_trig_ready`` then stay X). It
changes no input of the sign-off run. The tests and proofs added after the
release for the mutant survivors are in ``mutants.rst``.

Against release 1.2, the outline, pins, constraints and macro placement are
unchanged. The RTL makes every kept register step whole or not at all at a
late absent report (specification, Kept state at a domain reset), global
placement holds the west tones' datapaths to band segments, and the
electrical stage reads nets into SRAM inputs with OpenROAD's own antenna
check (``closure5.rst``).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-floorplan``
     - pass: keep-outs, macro rows, utilization (55.6% placed), pin sides,
       pin orders, routing layers, scan chains
   * - ``check-clocks``
     - pass: at ss rx_clk 3.649 to 4.005 ns, tx_clk 2.406 to 2.982 ns,
       reg_clk 1.628 to 1.735 ns, skew 0.356, 0.576 and 0.107 ns; at ff
       1.422 to 1.676, 0.922 to 1.191 and 0.648 to 0.699 ns; the same in
       shift mode
   * - ``check-utilization``
     - pass: 57.2% routed, within 56% +-3
   * - ``scan-sim``
     - pass: 16 of 16 chains, every SRAM deselected at all 2,678 shift
       edges
   * - ``xcheck-sim``
     - pass: 9 of 9 control outputs known after reset
   * - ``equivalence``
     - pass: the routed netlist proved equal to the RTL
   * - ``ci-soak``
     - pass: 8 of 8 seeds, no miss; late-report sweep 200 of 200

Worst slack at the registers of each clock over every path that ends there,
ports included, from the sign-off command's timing tables (ns; asynchronous
holds recovery and removal, SRAM pins the paths that end at macro pins):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup rx / tx / reg / asynchronous
     - hold rx / tx / reg / asynchronous / SRAM pins
   * - func, ss
     - +0.199 / +0.169 / +4.266 / +0.293
     - +0.586 / +0.639 / +0.479 / +0.499 / +0.435
   * - func, ff
     - +2.825 / +2.930 / +7.347 / +5.686
     - +0.132 / +0.154 / +0.106 / +0.131 / +0.158
   * - shift, ss
     - +4.355 / +2.730 / +4.266 / +6.057
     - +0.492 / +0.639 / +0.463 / +1.239 / +0.435
   * - shift, ff
     - +7.407 / +7.055 / +7.347 / +14.283
     - +0.102 / +0.154 / +0.103 / +0.447 / +0.158

The worst setup path at ss runs from P1's ``dout1[1]`` to its read capture
register (+0.169 ns). The worst rx path runs from the ``seq_trig_valid``
input to the kept ``seq_trig_ready`` flip-flop (+0.199 ns), within its port
budget, and reg's from tx's reset count to its synchronizer (+4.266 ns). No pin is
over a slew, capacitance or fanout limit at ss, tt or ff in either mode.
Static IR drop was 1.63% on VDD and 1.56% on VSS at 328 mW. The bench passed
17 of 17 items in 50 s, coverage read 99.7% of lines and 99.5% of branches,
and the mutant check caught 29 of 30 (survivor 26) and 16 of 20 (survivors
90, 91, 92 and 106, see ``mutants.rst``). DRC and LVS passed, with 308,553
instances and 129,219 nets compared.

Release 1.2
-----------

Release 1.2 is commit 022097e. A plain ``make signoff`` (no ``--record``) on a
clean clone of that commit, with an empty build folder, an empty HOME and 8
threads, rebuilt the same layout and ended::

    SIGNOFF PASS parakou_rru: 30 passed; not applicable: frozen, rebuilt, levels, faults

with ``record`` among the passed checks (22 of 22 items) and every own check
passing (clock check, utilization 56.2% placed and 57.6% routed, scan flush 16
of 16 chains, xcheck 9 of 9, equivalence proved, stop soak 8 of 8 seeds). It
took 62 min 34 s on a machine shared with other runs. The figures are those
given below.

The layout was first built and recorded at commit c15d810, by the run
described in the rest of this section. A plain ``make signoff`` of c15d810
fails ``record`` alone, because the ``signoff.csv`` of that commit still holds
release 1.1's figures; the renewed file came in commit 6092d26, and the
commits after c15d810 change only documents and records.

The recorded run was one uninterrupted ``make signoff SIGNOFF_FLAGS=--record``
on a clean clone of commit c15d810 with an empty build folder and 8 threads.
It rebuilt the design from the RTL, ran the whole sign-off and then the own
checks, and took 49 min 3 s in all. The flow reached the GDS in about 11
minutes, of which the detailed routing stages took under 5 (stage times in
``closure4.rst``). The pending list of that commit was empty. The console's
summary and the own checks' verdict lines are in ``signoff_full.txt``, and
the recorded figures in ``signoff.csv``.

Sign-off ended::

    SIGNOFF PASS parakou_rru: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Against release 1.1, the RTL and the constraints are unchanged. The south
row's pulse macros stand 76 um further west, so that P3's east side holds
136 um of rows, the held test nets are repaired on their own trees before the
first detailed route, a new electrical stage reroutes nets that went round
and repairs the last slew and load pins, and the final stage checks the
typical corner too (``closure4.rst``). The east zones of release 1.1 and the
cause of its misses are in ``east_end.rst``.

The own checks all passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-floorplan``
     - pass: keep-outs, macro rows, utilization (56.2% placed), pin sides,
       pin orders, routing layers, scan chains
   * - ``check-clocks``
     - pass: at ss rx_clk 3.603 to 3.937 ns, tx_clk 2.270 to 2.690 ns,
       reg_clk 1.491 to 1.623 ns, skew 0.334, 0.420 and 0.132 ns; at ff
       1.378 to 1.657, 0.886 to 1.064 and 0.564 to 0.620 ns; the same in
       shift mode
   * - ``check-utilization``
     - pass: 57.6% routed, within 56% +-3
   * - ``scan-sim``
     - pass: 16 of 16 chains, every SRAM deselected at all 2,682 shift edges
   * - ``xcheck-sim``
     - pass: 9 of 9 control outputs known after reset
   * - ``equivalence``
     - pass: the routed netlist proved equal to the RTL
   * - ``ci-soak``
     - pass: 8 of 8 seeds, no miss

Slack per clock of the sign-off run (ns; the asynchronous group holds
recovery and removal):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup rx / tx / reg / asynchronous
     - hold rx / tx / reg / asynchronous
   * - func, ss
     - +0.110 / +1.000 / +3.361 / +0.782
     - +0.571 / +0.627 / +0.426 / +0.435
   * - func, ff
     - +2.974 / +3.245 / +8.441 / +5.904
     - +0.110 / +0.155 / +0.097 / +0.119
   * - shift, ss
     - +14.510 / +13.884 / +17.071 / +8.681
     - +0.359 / +0.627 / +0.426 / +0.994
   * - shift, ff
     - +17.348 / +17.186 / +18.239 / +15.192
     - +0.110 / +0.151 / +0.097 / +0.362

The worst setup slack of each shift scene lies outside these groups, on the
port paths: +3.071 ns at ss and +6.935 ns at ff. No pin is over a slew,
capacitance or fanout limit at ss, tt or ff in either mode. Static IR drop
was 1.63% on VDD and 1.56% on VSS at 337 mW. The bench passed 17 of 17
items, coverage read 99.7% of lines and 99.5% of branches, and the mutant
check caught 29 of 30 and 17 of 20 (survivors 25 and 92, 93, 107, as in
``mutants.rst``).

Release 1.1
-----------

Release 1.1 rests on one ``make signoff SIGNOFF_FLAGS=--record`` on a clean
clone of commit 5761288 with an empty build folder and 8 threads. It rebuilt
the design from the RTL and took 84 min 36 s in all. The flow reached GDS in
about 80 minutes, most of them in detailed routing: the first routes were
clean, but the incremental routes after the held test nets' slew repair and
in the routed repair rounds took many passes with 2 to 60 violations beside
P3 before they ended at none.

An earlier run of commit cbc1852 had been stopped in that build folder, and
its sign-off step went on and left files in ``build/signoff_full``. The
sign-off step of this run therefore refused the folder::

    SIGNOFF ERROR: .../signoff_full holds files that signoff did not write; give another --out

while the project's own checks that follow it in ``make signoff`` ran on
the new layout. The stale folder was moved away and the sign-off command
was run once more on the same layout, ``signoff run signoff/parakou_rru.toml
--record --out build/signoff_full``. Its summary is in ``signoff_full.txt``
and its figures in ``signoff.csv``.

Sign-off ended::

    SIGNOFF FAIL parakou_rru (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record
    fail setup/func/ss_100C_1v60: -0.53581 ns (at least 0), u_tx_core.u_bridge.memory_hit$_DFFE_PP0P_/Q to u_tx_core.u_bridge.bus_rdata[30]$_DFF_PP0_/D; 5 of 36031 endpoints miss, by 1.45 ns in all
    fail slew/func/ss_100C_1v60: 71 pins over; worst load_slew43866/A 5.151 ns (at most 0.75), load_slew43874/A 4.64 ns (at most 0.75)
    fail capacitance/func/ss_100C_1v60: 12 pins over; worst load_slew43873/X 539.8 fF (at most 198.7), wire43988/X 685.5 fF (at most 353.4)

The worst path runs from the tx bridge's ``memory_hit`` register through the
readback multiplexer of the four lines to ``bus_rdata``. Its last stages
are buffers on wires of 0.61 and 0.63 pF, one of them 1.63 ns on an
``inv_8``, and the slew and capacitance misses lie on the same buffers. The
flow's final report reads the same figures (-0.537 ns, 5.15 ns), so the
routed repair saw them and did not mend them after the routing rounds
beside P3. They stand in ``signoff/pending``, which was empty at commit 5761288, so
the run ended SIGNOFF FAIL. With the rows now listed, the same layout reads
SIGNOFF OPEN. DRC (2,657 s) and LVS passed, and so did every other check.

The own checks all passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-floorplan``
     - pass: keep-outs, macro rows, utilization (56.0% placed), pin sides,
       pin orders, routing layers, scan chains
   * - ``check-clocks``
     - pass: at ss rx_clk 3.633 to 3.912 ns, tx_clk 2.645 to 3.064 ns,
       reg_clk 1.659 to 1.759 ns, skew 0.279, 0.418 and 0.100 ns; at ff
       1.431 to 1.647, 1.042 to 1.226 and 0.639 to 0.687 ns; the same in
       shift mode
   * - ``check-utilization``
     - pass: 59.0% routed, within 56% +-3
   * - ``scan-sim``
     - pass: 16 of 16 chains, every SRAM deselected at all 2,660 shift edges
   * - ``xcheck-sim``
     - pass: 9 of 9 control outputs known after reset
   * - ``equivalence``
     - pass: the routed netlist proved equal to the RTL
   * - ``ci-soak``
     - pass: 8 of 8 seeds, no miss

Slack per clock of the sign-off run (ns; the asynchronous group holds
recovery and removal):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup rx / tx / reg / asynchronous
     - hold rx / tx / reg / asynchronous
   * - func, ss
     - +0.137 / -0.536 / +4.721 / +0.313
     - +0.551 / +0.702 / +0.420 / +0.360
   * - func, ff
     - +3.045 / +2.516 / +8.690 / +5.619
     - +0.110 / +0.170 / +0.092 / +0.097
   * - shift, ss
     - +13.310 / +13.531 / +16.694 / +5.176
     - +0.408 / +0.617 / +0.420 / +1.147
   * - shift, ff
     - +16.945 / +16.616 / +18.120 / +13.853
     - +0.098 / +0.160 / +0.092 / +0.444

Static IR drop was 1.58% on VDD and 1.52% on VSS at 336 mW. The hand-off
views were rebuilt from this layout and read back (``handoff.rst``), and
the pin orders regenerated from it are unchanged.

Release 1.0
-----------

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
