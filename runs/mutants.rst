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

Survivors of the second draw
----------------------------

Each survivor of the ``--seed 2`` draw above now has a test, a proof that it
is equal to the design, or a written reason for staying a survivor. Every
test is taken from the interface document and the specification and looks
only at the ports. The proofs are miters in SymbiYosys with ABC's PDR, run
by ``ci-function``, and each has a ``-case`` target that must fail.

.. list-table::
   :header-rows: 1

   * - mutant
     - place
     - test or proof
     - what the mutant's run shows
   * - 11
     - ``record_writer.sv:67``, ``!write_result`` stuck at 0 in
       ``record_pending``
     - none, survives (see below)
     - 
   * - 19
     - ``pulse_channel.sv:62``, ``stop_req`` stuck at 0 in the receiver
       enable of qubit 1
     - ``stop_requests``, pulse requests while tx drains. A stop of tx_clk
       is requested during a 200-pair pulse of qubit 0, and 40 ns after the
       stop write is acknowledged a readout is triggered that asks pulses
       for qubits 2 to 7. Then the same behind a pulse of qubit 2, with
       qubits 0 and 1 asking. No
       asking qubit may play or be named before the run request, and each
       is named once after it (interface document, Drive lines).
     - line 0 plays qubit 1's pulse, asked while a tx stop is requested,
       before the run request, and qubit 1 is named while tx is stopped
   * - 25
     - ``clock_gate.sv:9``, SCE of the rx root gate stuck at 1, which opens
       the gate in the functional mode
     - none, survives (see below)
     - 
   * - 28
     - ``sync_2ff.sv:14``, the second stage of rx's gate synchronizer
       (``u_rx.u_sync_gate``) never reset
     - none, survives (see below)
     - 
   * - 92
     - ``tone_channel.sv:282``, ``access_pending`` of tone 1 never reset
     - none, survives (see below)
     - 
   * - 93
     - ``domain_control.sv:165``, bit 1 of ``a_settle - 1'b1`` inverted in
       tx
     - ``make proof-settle-count``: tx's domain control against a copy with
       the mutant, every output equal from chip reset under free partner
       counts, findings, stop requests and ``test_mode`` (194 s).
       ``proof-settle-count-case`` puts bit 3 of the decrement at 0 instead
       and fails at step 47 (44 s).
     - proved equal. The count runs 16, 13, 14, 15, 12, 9, 10, 11, 8, 5, 6,
       7, 4, 1, 2, 3, 0, so it reaches zero after 16 steps as the design's
       does, and only its zero reaches ``ignore_a``
   * - 99
     - ``domain_control.sv:240``, ``ignore_a`` inverted in tx's
       ``absent_on_us``
     - ``frozen_monitors``, tx returns while rx stays stopped inside its
       stop. tx_clk stops, rx_clk stops 400 ns later and stays stopped,
       tx_clk returns after 800 ns, and tx must serve a read of PI_PULSE
       within 5 us of its return (specification, Clock monitors: a frozen finding does
       not hold a domain whose clock runs).
     - rx's frozen finding of tx holds tx unreleased, and 0x2001 still
       answers ``csr_err`` after 5,000 ns
   * - 100
     - ``domain_control.sv:174``, bit 3 of ``b_settle - 1'b1`` stuck at 0
       in reg
     - ``frozen_monitors``, reg stop shortly after a tx_clk pause. With a
       record on offer and rx stopped, tx_clk pauses for 90 ns, and reg_clk
       stops for 300 ns from the 14th reg edge after tx's return. No
       partner watches reg during that stop, so the record must stay on
       offer (specification, Clock monitors and Own-stop detection).
     - the count ends after 8 cycles, reg heeds tx's finding during its
       stop, and ``res_valid`` is 0 280 ns into it
   * - 105
     - ``sync_2ff.sv:14``, the first stage of qubit 7's request
       synchronizer never reset
     - ``make proof-request-sync``: tx's domain control drives a pulse
       receiver and a copy whose request synchronizer has a first stage
       without reset, and their ``issue``, ``ack``, ``ack_aborted`` and
       ``ack_reply`` stay equal from chip reset under free requests,
       completions and tx inputs (30 s). ``proof-request-sync-case``
       gives the copy a one-stage synchronizer and fails at step 45 (8 s).
     - proved equal. A stale first stage reaches ``req_seen`` for one edge
       after a chip reset, while ``released`` is still low and the
       receiver takes no step

The test for 100 reads "until the partner has run again for 16 of its own
cycles" in the specification (Clock monitors) as 16 cycles of the domain
that ignores, which is how the RTL counts them. Read as 16 cycles of the
partner, 160 ns of tx_clk, the sentence would describe the mutant, which
ends reg's ignore after 8 reg cycles. The phase starts reg's stop between
the two readings, so it stands on the first one. The bench now also counts
a gap of 50 to 100 ns as a pause when it asks whether a partner watched a
domain during its stop. Before, it took tx as watching reg through this
phase and required reg's outputs at reset.

Four mutants stay survivors. None of them was proved equal at the ports.

Mutant 11 keeps ``record_pending`` for one cycle only, so it differs only
when the record writer cannot write in the cycle after a readout's last
label, that is, when it has no credit in the result FIFO. By reading the
RTL that never happens: the readout controller accepts a trigger only while
the free entries exceed the readouts queued and in flight, every record
written for an earlier descriptor pops that descriptor, and reg's reads
only add entries. The argument spans the readout controller, the record
writer and both sides of the result FIFO, and no proof of it was attempted.

Mutant 25 keeps rx's gated clock running in the functional mode. While rx's
gate would be closed, rx is in its domain reset and every kept register
that takes a step from the operating logic is qualified with ``released``
and the open level, so only the synchronizers of the handshakes and the
FIFO pointers take steps, and they catch up earlier than in the design.
One more edge reaches rx at the close of a requested stop, with
``released`` still high, but rx has drained by then, and an access taken
at that edge is cut by the reset and answered ``csr_err``, as the design
answers it after the run. This is an argument from the RTL.

Mutant 28 takes rx's ``gate_open_seen`` out of reset. In the functional
mode rx's reset synchronizer needs two rx edges after ``rst_n`` rises, and
the stage takes the cleared first stage at the first of them. A scratch
miter of rx's domain control (not kept in the repository) proved the
outputs equal with ``test_mode`` held at 0 (243 s) and failed at step 13
with ``test_mode`` free. In test mode every reset follows ``rst_n``, so a
chip reset that sees no rx_clk edge leaves the stage set, and
``gate_shut`` then restarts rx's hold at the second edge after the reset,
so rx is released later than in the design. No document gives the release cycle after a chip reset in test
mode, so no test was added.

Mutant 92 takes tone 1's ``access_pending`` out of reset. Its only readers
are its own next state and ``port0_enable``, which the domain reset holds.
In the functional mode the domain reset synchronizer takes two gated edges
in reset before it releases, and the first clears the flag. In test mode a
chip reset that sees no rx_clk edge can leave it set, and tone 1 then reads
its kernel word once after the reset. The reply reaches the bridge about 12
cycles after the reset, while no access waits there, because the register
port sends none before rx is released, and it is dropped. This is an
argument from the RTL.

Test mode with scan_en low
--------------------------

The bench's test-mode phase took a clock stop in test mode to reset
nothing, which the documents stated for the shift mode only. In the RTL,
``test_mode`` selects ``rst_n`` at every reset synchronizer (the monitors'
reset, the gate-clear synchronizer, the kept-state reset and the domain
reset) and holds SCE of every root gate high, whatever ``scan_en`` is. A
stop or a requested stop therefore asserts no domain reset and never stops
a gated clock, and a finding cannot clear the open level. The monitors run
on, so STATUS shows a stopped clock, and the stop-request state machine
still drains the domain and reports it stopped. Own-stop detection, the
findings and a requested stop still drop ``released``, and the kept state
takes no step until the release conditions have held for 16 cycles again,
while the operating logic runs on.

By the specification's rule that in test mode every gate is open and every
reset follows ``rst_n``, the block must reset nothing at a stop. The
specification (Resets) and the interface document (Clock stops and domain
resets) now say so for ``scan_en`` low, and the interface document gives
what the ports show. The test-mode phases of ``min_resets`` check exactly
that: the outputs of a stopped domain hold through 400 to 500 ns stops of
each clock, a pulse in flight when tx_clk stops is not cut and plays once,
STATUS shows rx_clk and tx_clk stopped during their stops, a tx stop
request lets a waiting pulse request play after the run request, and an rx
stop request drains rx and shows in STATUS, after which rx serves again.

The hold of the kept state after a stop in test mode has an effect that a
user would not expect, and it is not written into the documents. A
scratch run of the bench (not kept) stopped rx_clk for 300 ns in test mode
and drove a trigger that rx accepted about 8 edges after the return: the
trigger got no record, because ``seq_trig_ready`` does not follow
``released`` while the trigger port register takes a trigger only with
``released`` high. The same run with a trigger at the first
``seq_trig_ready`` after a chip reset into test mode lost that trigger as
well. The bench's test-mode phases send no trigger in these windows.

Figures before and after
------------------------

All figures here are from the RTL of commit 8fb7011, which these changes
leave as it is. The draws before the changes ran on the testbench of that
commit, those after it on the testbench with the tests above, each on four
cores (the second draw before on three):

    signoff run signoff/parakou_rru.toml --only design,bench,coverage,mutants --out build/signoff_tests
    signoff run signoff/parakou_rru.toml --seed 2 --only design,mutants --out build/signoff_tests_seed2

The default draw before the changes ran with ``--only design,mutants``
(581 s) and gave the same two lines as after them. The default draw after
the changes::

    PASS  coverage     3 of 3 items passed, 215 s
    PASS  bench        17 of 17 items passed, 216 s
          note: the runs took 49 s in all; over 40 s makes gatesim and mutants slow
    PASS  mutants      2 of 2 items passed, 721 s
    all      96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
    control  85 % (at least 70), 17 of 20 caught (0 others proved equivalent, 1 set aside)

The second draw before and after::

    before  PASS  mutants      2 of 2 items passed, 946 s
            all      86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
            control  75 % (at least 70), 15 of 20 caught (0 others proved equivalent)
    after   PASS  mutants      2 of 2 items passed, 622 s
            all      90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
            control  85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - default draw, all
     - 29 of 30 caught, survivor 25
     - 29 of 30 caught, survivor 25
   * - default draw, control
     - 17 of 20 caught, survivors 92, 93, 107, 108 set aside
     - 17 of 20 caught, survivors 92, 93, 107, 108 set aside
   * - second draw, all
     - 26 of 30 caught, survivors 11, 19, 25, 28
     - 27 of 30 caught, survivors 11, 25, 28
   * - second draw, control
     - 15 of 20 caught, survivors 92, 93, 99, 100, 105
     - 17 of 20 caught, survivors 92, 93, 105 (93 and 105 proved equal by
       the project's proofs)
   * - simulated time of the 12 runs
     - 2,981 us
     - 3,013 us
   * - wall time of the 12 runs, as sign-off reports it
     - 
     - 49 s
   * - coverage, lines and branches
     - 
     - 1035 of 1038, 376 of 378

The mutant check still counts 93 and 105 as survivors, because its own
proof of each did not finish. The default draw's survivors are those of the
run above (its 92 and 93 are other mutants than those of the second draw),
and none of the new tests catches them. The simulated time before is that
of the second draw's runs with no mutant on, and its wall time is not
given because those runs simulate the netlist. The 12 runs are over
sign-off's 40 s guide, as before. The gate-level runs of sign-off were not
repeated for these changes, and the bench was not run in the simulator
outside the soak. ``make soak`` on the final testbench passed all eight
seeds, 150 iterations each, with no miss.
