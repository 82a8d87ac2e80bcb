Mutants
=======

The first mutant check stopped before any mutant: with no mutant on, the
bench failed on the RTL as Yosys reads it, with every label read as leaked::

    error run: with no mutant on, run test=readouts of parakou_rru_tb does not pass on the RTL as Yosys reads it: BENCH FAIL 187825.1 ns record 0x000faaaa for trigger 0 has labels 0xfaaaa, expected 0xfa619

The cause was one write in the classifier,
``bank[fill_bank][fill_qubit][32*fill_part +: 32] <= p1_rdata``. Yosys reads
the variable part-select as a shift cell and writes it back as a part-select
with a negative start, which the simulator evaluates as offset 0, so parts 1
and 2 of every coefficient entry took the wrong bits. The wrong pulse pairs
in the same runs followed from the wrong labels. The write now goes through
a case on the part, which behaves the same for every part value, and the
bench passes all 12 runs on the RTL as Yosys reads it.

The next run (``signoff run ... --only mutants``, 403 s) caught enough
mutants in both draws, and seven survived. Each of them now has a test in
the testbench, and the last run below catches six of them. The seventh
(92) was proved equivalent by the mutant check itself.

Tests for the survivors
-----------------------

Sign-off allows a bench twelve runs, and the bench already had twelve, so
each test is a phase of the run that shares its subject. Every test is taken
from the interface document and the specification and looks only at the
ports.

.. list-table::
   :header-rows: 1

   * - mutant
     - place
     - test (run, phase)
     - what the mutant's run shows
   * - 3
     - ``classifier.sv:106``, a Booth digit of ``in_coef[25]`` (``b_0``
       bit 9) stuck at 1
     - ``readouts``, points next to the decision lines. Set 2 holds
       ``b = 0x0c00`` on both lines, whose Booth rows 4 and 5 take the
       digits 0 and -1, so a wrong +1 in either row moves ``d`` by 256 or
       1024. Only sample 0 is driven, and word 0 of each kernel puts the
       tone's point 32 or 64 from one of the lines, with ``pq`` at 0 or 1.
     - qubit 0 at ``d_0 = -64`` reads excited (labels 0xf9595, expected
       0xf9494)
   * - 23
     - ``reset_synchronizer.sv:26``, ``rst_pin_n`` inverted under
       ``test_mode`` in the rx reset of kept state
     - ``min_resets``, chip reset into test mode. With ``test_mode`` high
       and ``scan_en`` low the block is configured, runs five readouts with
       a pi pulse and a 1-2 and pi pulse, and reads its registers and
       memories back. A tx stop is then requested, and a pulse request made
       during it plays after the run, because in test mode the stop resets
       nothing. A chip reset returns the block to the functional mode.
     - the first read of READOUT_LEN in test mode fails
   * - 25
     - ``clock_gate.sv:8``, ``test_mode`` inverted at SCE of the tx root
       gate, which opens the gate in the functional mode
     - ``stop_requests``. A pulse request that reaches tx while it is
       stopped on request waits (interface document, Drive lines), so its
       qubit must not be named for re-measurement before the run is
       requested. The retries of this run are requested while tx is
       stopped.
     - qubits 2 and 5 are named during the stop, since the open gate lets
       the receiver answer the request as cut off at once
   * - 92
     - ``reset_sequencer.sv:64``, ``label_valid`` stuck at 1 for qubit 7
     - none
     - proved equivalent in the last run and replaced by mutant 112,
       which is caught. The classifier's ``label_qubit`` is 7 only while
       ``label_valid`` is high.
   * - 97
     - ``pulse_player.sv:169``, ``~(|pulse_start)`` stuck at 1 on line 1
     - ``memories``, readback at a pulse start. A readback waits behind a
       long pulse of qubit 3, and the pulse of qubit 2 is to reach line 1
       in the first cycle in which the line is idle again. A start in that
       cycle shows as 4 idle cycles at the drive port, so the first pulse
       is lengthened or shortened until the gap reads 4.
     - the readback returns a word of the starting pulse (read of 0x6390
       gave 0xd6e594e9, expected 0x5a5a0f0f)
   * - 102
     - ``domain_control.sv:166``, reg's absent level stuck at 1 in rx's
       release of the ignore
     - ``frozen_monitors``, rx stop inside a tx stop after a reg_clk pause.
       reg_clk pauses for 90 ns and runs on. After 2 us tx_clk stops, and
       400 ns later rx_clk stops for 400 ns, so only reg can find rx.
       The rx outputs must be at reset 220 ns after rx's last edge.
     - rx is never reset during the stop (``seq_trig_ready`` stays high
       408 ns into it)
   * - 107
     - ``domain_control.sv:213``, ``gate_open_last`` stuck at 0 in reg
     - ``late_verdict``, reg_clk stops around the absent threshold. 24
       stops of 113 to 124 ns, each stretched so that reg_clk returns 0.3
       to 2.1 ns before an rx_clk edge. rx's absent finding can then rise
       and fall between two reg_clk edges, and only the closed gate tells
       reg to restart its hold.
     - reg's gate stays closed, and the read of SCRATCH gets no
       ``csr_ack``

Two of these tests read the interface document in a way the bench had not
checked before. For 25 the bench takes "waits" to mean that the request is
neither played nor completed until the run is requested, which the RTL
does, since its gate is closed while tx is stopped on request. For 23 the
bench takes "every asynchronous reset follows ``rst_n``" in test mode to
mean that a requested stop resets nothing there, so the waiting request
plays after the run.

A first run with these tests left mutant 106 (``register_port.sv:155``,
``tx_start`` inverted) as a new survivor. It had been caught before only by
chance, when the random values that the bench drives on the idle register
pins hit a pulse-memory word that a later pulse played. The ``memories`` run
now holds a write on the pins with ``csr_req`` low for 40 cycles, for one
register or word of each domain, and reads it back. The mutant then starts
the write in tx (read of 0x2003 gave 0x0000bd70, expected 0x00007253).

The simulator had failed two runs of the committed bench, both on unknown
values that Verilator reads as 0. ``memories`` never loaded pair 200 of line
0, which its posted write inverts, and in ``min_resets`` the traffic task
queued one more trigger after the traffic was stopped for a chip reset, and
that readout read kernel words beyond the 32 loaded at the reset length of
256. The pair is now loaded, and the traffic task checks its flag before it
queues a trigger.

Run
---

``signoff run signoff/parakou_rru.toml --only design,bench,coverage,mutants``
with the default draw (no ``--seed``) and the bench's own seed
(``+verilator+seed+1 +verilator+rand+reset+1``), on four cores::

    PASS  design       14 of 14 items passed, 2 s
    PASS  coverage     3 of 3 items passed, 149 s
    PASS  bench        17 of 17 items passed, 151 s
    PASS  mutants      2 of 2 items passed, 530 s
    all      100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
    control  100 % (at least 70), 20 of 20 caught (3 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - all draw
     - 27 of 30 caught, survivors 3, 23, 25
     - 30 of 30 caught
   * - control draw
     - 16 of 20 caught, survivors 92, 97, 102, 107
     - 20 of 20 caught, 92 proved equivalent
   * - simulated time of the 12 runs
     - 2,404 us
     - 2,524 us
   * - coverage, lines and branches
     - 99.3%, 98.9%
     - 99.3%, 99.5%

All 12 runs pass in Verilator, on the RTL as Yosys reads it, and in the
simulator. The gate-level runs of sign-off were not repeated for these
changes, and test mode was run only with ``scan_en`` low, since the RTL has
no scan chains.

SRAM gating in shift and array indexes
--------------------------------------

The same command, with the same draw and seed, ran on commit cc2d849, which
deselects the SRAMs while ``scan_en`` is high and keeps every array index
inside its array::

    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        17 of 17 items passed, 53 s
    PASS  coverage     3 of 3 items passed, 57 s
    PASS  mutants      2 of 2 items passed, 246 s
    all      100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
    control  95 % (at least 70), 19 of 20 caught (2 others proved equivalent, 1 set aside)

The draw is the one above, but for one new mutant on the gating
(``sram_256x32.sv:22``, ``scan_en`` stuck at 0), which the check sets aside
as a change seen only in scan mode and replaces. The bench holds ``scan_en``
low, so the gating is checked by the scan shift simulation instead.

Mutant 92 (``reset_sequencer.sv:64``, ``label_valid`` stuck at 1 for qubit
7) survived. It is the mutant that the earlier run proved equivalent, and the
check's own proof now runs out of its time limit. The proof still finished
in 9 s on the RTL of commit 8413e62, and ran out of time with only the SRAM
gating of commit 2a69680 added, so the gating is what makes it harder. The
mutant changes ``label_hit`` only while ``label_qubit`` is 7 and
``label_valid`` is low, which never happens after reset, so no test can
catch it and the bench was left as it is. A property check of the
classifier alone (SymbiYosys with ABC's PDR, from reset) proved that
``label_qubit`` is 7 only while ``label_valid`` is high, and failed at step
15 when asked the opposite. That check is not kept in the repository.

.. list-table::
   :header-rows: 1

   * - RTL
     - all draw
     - control draw
   * - commit 8413e62
     - 30 of 30 caught
     - 20 of 20 caught, 92 proved equivalent
   * - commit 2a69680 (SRAM gating alone)
     - 30 of 30 caught
     - 19 of 20 caught, 92 survived
   * - commit cc2d849
     - 30 of 30 caught
     - 19 of 20 caught, 92 survived

The rows of commits 8413e62 and 2a69680 come from runs of the mutant check
alone (``--only design,mutants``). Coverage on commit cc2d849 is 1005 of 1012
lines and 364 of 366 branches, as before.


Stop handling and absent counts
-------------------------------

The RTL with the raised absent counts and the stop handling corrections
(commit ebef06a) left three survivors in the default draw. Two of them now
have a test, and the third is argued below to be unreachable.

.. list-table::
   :header-rows: 1

   * - mutant
     - place
     - test (run, phase)
     - what the mutant's run shows
   * - 24
     - ``pulse_channel.sv:58``, the receiver enable of qubit 3 stuck at 1
     - ``stop_requests``, pulse request while tx drains. Qubit 0 plays a
       200-pair pulse, a tx stop is requested during it, and qubit 3 asks
       its pulse 40 ns after the stop write is acknowledged, with line 1
       idle. The request must wait, and since the stop asserts the tx
       domain reset it ends as cut off: qubit 3 plays nothing and is named
       once, after the run request.
     - line 1 plays the pulse of qubit 3 during the drain, and the qubit is
       named before the run request
   * - 31
     - ``tone_channel.sv:57``, bit 10 of tone 4's ``readout_freq`` stuck
       at 1
     - ``readouts``, every phase. FREQ of tone 4 is 0x1e2aaa00, whose bit
       10 is clear and whose low bits put the phase of 19 of the 60 driven
       samples of a 256-sample readout within ``(n-1)*1024`` below a step
       of the table index, so the wrong bit moves them to the next entry.
     - POINT_I and POINT_Q of tone 4 differ from the model in every checked
       readout (POINT_I 0xffdd47d1, expected 0xffdd8597)
   * - 106
     - ``domain_control.sv:217``, ``gate_open_last`` stuck at 0 in reg
     - none, see below
     - survives

Both new checks apply to every run and not only to their phase. A request
made at least 40 ns after the stop write is acknowledged, and before the run
write starts, must not start a pulse and must not be named for
re-measurement in that window, unless tx_clk is held. The 40 ns cover the
two-flop synchronizer of the stop request into tx, and the request itself
reaches tx later than the bench's decision time. A first version of the
phase expected qubit 3 to play after the run request, and failed on the
RTL. The specification's section on requested stops has the domain reset
asserted at the stop, so the waiting request is cut off, and the phase now
expects that.

Mutant 106 is left as a survivor. An argument from the RTL held that it
could never show, because every stop that a partner can report is also found
by reg's own-stop detection, whose release reopens the gate. A directed run
showed that argument wrong, and mutant 106 changes the ports. It cannot be
proved equivalent, and the interface document allows both behaviours, so no
check drawn from it catches the mutant either.

``gate_shut`` restarts reg's hold when its root gate has closed. In the run,
tx_clk is held, so reg ignores tx, and reg_clk stops for 139 to 148 ns
and returns just before an rx_clk edge. rx's absent finding then rises from
the two stale samples in its synchronizer after reg's first edge back and
falls before the second, so reg's own view of it stays low, while the
finding clears reg's gate enable at once. Own-stop detection drops the
release condition at the third edge back, as the argument said, but the
closed gate reaches ``gate_shut`` through its two-flop synchronizer only at
the fourth edge back, and restarts the hold one cycle later. The mutant
leaves that restart out, so reg is released one ``reg_clk`` cycle earlier.

The run is a scratch test of the testbench on two scratch copies of the RTL,
outside the repository. The mutant check builds its mutants into one flat
netlist written by Yosys, with each mutant behind one bit of a selection
that the bench's plusarg ``+signoff_mutant=N`` sets. Mutant 106 is
``gate_open_last && !gate_open_seen`` of ``u_clock_reset_control.u_reg``
with ``gate_open_last`` forced to 0. The scratch copy makes the same change
in ``domain_control`` for the instance without a stop request, which is
reg's alone. Each of 120 stops is followed by a read of SCRATCH from reg's
third edge back. In 32 of them the two copies differ, for example:

.. list-table::
   :header-rows: 1

   * - reg_clk stop
     - gate enable cleared after the return
     - RTL: release, read ends
     - mutant: release, read ends
   * - 141.55 ns
     - 9.9 ns
     - 400 ns, 580 ns (20 cycles)
     - 380 ns, 560 ns (19 cycles)

The other 88 stops gave equal times, and their causes were not traced.
Both timings meet the
interface document, which bounds a domain reset only from below (at least 19
cycles, and until every running partner has seen the clock run). A bench
check could catch the mutant only from a stated release cycle after a stop,
which the specification does not give, so no test was added. The mutant
check's own proof did not finish, as before, and no formal proof was
attempted, since the mutant is not equivalent.

The synchronous gate close of finding S10 changes this logic. There the
cleared open level reaches the gate enable only through ``gate_shut``, so
the same mutant would leave reg's gate open through every reported stop. Its
draw must be judged again on that RTL.

``signoff run signoff/parakou_rru.toml --only design,bench,coverage,mutants``,
default draw, on the testbench before and after these tests::

    before  all      93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
            control  95 % (at least 70), 19 of 20 caught (3 others proved equivalent)
    after   all      100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
            control  95 % (at least 70), 19 of 20 caught (3 others proved equivalent)
    after   PASS  mutants      2 of 2 items passed, 266 s

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - all draw
     - 28 of 30 caught, survivors 24, 31
     - 30 of 30 caught
   * - control draw
     - 19 of 20 caught, survivor 106
     - 19 of 20 caught, survivor 106
   * - simulated time of the 12 runs
     - 2,750 us
     - 2,756 us
   * - wall time of the 12 runs, as sign-off reports it
     - 47 s
     - 41 s
   * - coverage, lines and branches
     - 1021 of 1024, 370 of 372
     - 1021 of 1024, 370 of 372

The wall time is over sign-off's 40 s guide in both runs and depends on the
machine's load, since the simulated time barely moved. The gate-level runs
were not repeated for these changes, and the bench was not run in the
simulator.

Synchronous gate close and tone bus
-----------------------------------

The merged RTL (tone bus, synchronous gate close, commit 1fa9c74) moves the
draw. ``signoff run signoff/parakou_rru.toml --only mutants`` on it, default
draw, three cores::

    PASS  mutants      2 of 2 items passed, 914 s
    all      96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
    control  80 % (at least 70), 16 of 20 caught (0 others proved equivalent, 1 set aside)

The survivors were 25 in the all draw and 92, 93, 94 and 107 in the control
draw. Mutant 107 is the one numbered 106 in the section above.

.. list-table::
   :header-rows: 1

   * - mutant
     - place
     - outcome
   * - 25
     - ``clock_gate.sv:8``, ``test_mode`` inverted at SCE of the tx root
       gate, which opens the gate in the functional mode
     - survives, see below
   * - 92
     - ``reset_sequencer.sv:128``, ``released`` stuck at 1 as the
       condition of the open request update
     - survives, see below
   * - 93
     - ``reset_sequencer.sv:67``, ``label_valid`` stuck at 1 in
       ``label_hit`` of qubit 7
     - proved equal at the ports by a property check, still counted as a
       survivor by the mutant check
   * - 94
     - ``handshake_receiver.sv:53``, ``held`` kept set at the completion in
       the pulse receiver of qubit 2
     - caught by a new phase of ``min_resets``
   * - 107
     - ``domain_control.sv:236``, ``gate_open_last`` stuck at 0 in reg
     - survives, not equal at the ports, see below

Mutant 94 leaves ``held`` set after a completion. A first miter of the
receiver and its mutant (SymbiYosys, ABC's PDR) failed at step 11, where a
completion arrives while ``released`` is low and the domain reset is not
asserted. In the functional mode a low ``released`` always asserts the
domain reset, but in test mode every asynchronous reset follows ``rst_n``.
There a tx_clk stop makes tx find its own stop, so ``released`` falls for
about 20 cycles while the domain runs on. A pulse that ends in that time
clears ``held`` in the design, and the receiver answers the request as
lost at the release. The mutant waits for a completion that has already
passed, so the qubit is never named. ``min_resets`` now stops tx_clk for
300 ns in test mode, 30 pairs into a 40-pair pulse of qubit 2, and expects
the pulse to play once and the qubit to be named once (interface document,
Active reset). On the mutant netlist in the simulator the phase fails
(``qubit 2 named 0 times for re-measurement, expected 1``) and the run
passes with no mutant on. The bench no longer expects a domain reset after
a stop in test mode. This is the reading already taken for mutant 23: the
interface document (Clock stops and domain resets) has every asynchronous
reset follow ``rst_n`` when ``test_mode`` is high, so a stop resets nothing
there. The documents say so for the shift mode, and the bench applies it
to test mode with ``scan_en`` low as well.

Mutant 93 changes ``label_hit`` of qubit 7 only while ``label_valid`` is low
and ``label_qubit`` is 7. ``make proof-label-valid`` proves on the
classifier, from reset, with any memory contents and any later domain
reset, that ``label_qubit`` is 1 to 7 only while ``label_valid`` is high
(0.1 s). ``make proof-label-valid-case`` asks the same for code 8 and fails
at step 31, where the point gather passes 8 between readouts. The mutant
check's own proof of this mutant runs out of time, as before.

Mutant 107 leaves reg's root gate open through every reported stop, since
reg has no requested stop and ``gate_shut`` is its only close. The gated
clock then carries edges while reg is in reset, but every kept register is
qualified with ``released`` and the open level, so none takes a step from
them. What remains is the restart of the hold at ``gate_shut``. In a
scratch copy with the mutant in reg alone, the soak's seed 2 showed it:
reg_clk stopped for 144.9 ns inside a tx stop, with rx stopped on request,
and the report landed 9.2 ns after the return, so the domain reset asserted
between the first and second edges back.

.. list-table::
   :header-rows: 1

   * - event (ns)
     - design
     - mutant
   * - reg_clk back
     - 406,692.1
     - 406,692.1
   * - domain reset asserted
     - 406,701.3
     - 406,701.3
   * - ``released`` rises
     - 407,092.1
     - 407,072.1
   * - domain reset released
     - 407,132.1
     - 407,112.1
   * - reset length
     - 21.5 cycles
     - 20.5 cycles

The design restarts the hold at ``gate_shut``, one cycle after own-stop
detection has restarted it, and the mutant does not, so reg is released one
``reg_clk`` cycle earlier. Both meet the specification (at least 19 cycles,
and until every running monitor has seen the clock run). The gate's close at
the third or fourth edge after the finding, which both documents state, can
be seen at no port, because the kept state takes no step while the gate is
wrongly open. No check drawn from the documents catches the mutant, and it
is not equal at the ports, so it stays a survivor. The soak's eight seeds
and the twelve bench runs pass with it.

Mutant 25 opens tx's root gate in the functional mode. Its earlier test in
``stop_requests`` relied on a receiver answering during a requested stop,
which the qualification of the kept state with the open level now
prevents, so the open gate again reaches only registers that are held in
reset or qualified to hold. Mutant 92 lets the open requests update while
``released`` is low, which in the functional mode happens only while the rx
domain reset is asserted. By reading the RTL, rx then serves no access and
takes no label until ``released`` has been high for two edges, by which
time both copies hold the same open requests. Neither was proved equal at
the ports, and the soak's eight seeds pass with each of them on the mutant
netlist in the simulator. They stay survivors.

With the new phase of ``min_resets`` (commit 6666e62), the same command on
four cores::

    PASS  mutants      2 of 2 items passed, 741 s
    all      96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
    control  85 % (at least 70), 17 of 20 caught (0 others proved equivalent, 1 set aside)

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - all draw
     - 29 of 30 caught, survivor 25, 11 proved equivalent
     - 29 of 30 caught, survivor 25, 11 proved equivalent
   * - control draw
     - 16 of 20 caught, survivors 92, 93, 94, 107, 108 set aside
     - 17 of 20 caught, survivors 92, 93, 107, 108 set aside
   * - bench runs in Verilator, as sign-off reports them
     - 
     - 17 of 17 items, 56 s for the 12 runs
   * - coverage, lines and branches
     - 
     - 1035 of 1038, 376 of 378

The 12 runs took 56 s, over sign-off's 40 s guide, with coverage built on
two other cores beside them. Mutant 108 (``sram_256x32.sv:22``,
``scan_en`` stuck at 0) is set aside by the check as a change seen only in
scan mode, as in the earlier run. The gate-level runs of sign-off were not
repeated for these changes.

A second draw (``--seed 2``) on the same RTL and bench, as a review, four
cores::

    PASS  mutants      2 of 2 items passed, 821 s
    all      86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
    control  75 % (at least 70), 15 of 20 caught (0 others proved equivalent)

Both bars are met, with less margin than in the default draw. The
survivors were not analysed and have no test yet:

.. list-table::
   :header-rows: 1

   * - mutant
     - place
   * - 11
     - ``record_writer.sv:67``, ``!write_result`` stuck at 0 in
       ``record_pending``
   * - 19
     - ``pulse_channel.sv:62``, ``stop_req`` stuck at 0 in the receiver
       enable of qubit 1, so a request that reaches tx during a requested
       stop does not wait. ``stop_requests`` checks the wait for qubit 3
       only, so this one is a gap of the bench
   * - 25
     - ``clock_gate.sv:9``, SCE of the rx root gate stuck at 1, the rx
       counterpart of survivor 25 of the default draw
   * - 28
     - ``sync_2ff.sv:14``, the second stage of rx's gate synchronizer never
       reset
   * - 92
     - ``tone_channel.sv:282``, ``access_pending`` of tone 1 never reset
   * - 93
     - ``domain_control.sv:165``, bit 1 of tx's ``a_settle`` count inverted
   * - 99
     - ``domain_control.sv:240``, ``ignore_a`` inverted in tx's
       ``absent_on_us``
   * - 100
     - ``domain_control.sv:174``, bit 3 of reg's ``b_settle`` count stuck
       at 0
   * - 105
     - ``sync_2ff.sv:14``, the first stage of qubit 7's request
       synchronizer never reset
