Steps after a clock stop
========================

Three cases let a domain take steps after a stop before its reset. A partner
could find a stop after the clock had returned (rx found tx absent after 12
samples, reg found either after 6), while the domain's own-stop detection
needed more than 13 rx, 11 tx or 6 reg counts and stayed quiet, so the late
finding reset the domain at an arbitrary edge. A finder that paused could
complete its finding from samples taken before its pause and reset a domain
several edges after it had resumed. And a domain stopped on request withheld
its findings, so with rx stopped on request and tx_clk stopped a reg_clk stop
was reported by nobody, and the register port answered the access that the
host had dropped at the second edge after the return.

The fixes are in the specification (Clock monitors, Own-stop detection) and
the interface document (Clock stops and domain resets, Register port). The
absent counts are now 15 rx, 13 tx and 8 reg cycles, two above the jump limits,
so every stop that a partner can report is also found by the domain, which is
in reset after its third edge back at the latest. A domain stopped on request
reports its partners' stops. The register port withdraws an access whose
``csr_req`` falls before its answer.

The testbench now requires the outputs at reset from the third edge back after
each stop of 165 ns or more with a partner running, allows a pulse to be cut
only up to that edge, and checks that ``csr_ack`` rises only at the edge after
the port register took ``csr_req`` high. New phases: a reg_clk stop seen only
from rx stopped on request (``stop_requests``), accesses dropped in reg_clk
pauses while they wait for their reply or for a busy channel, and tx_clk stops
of 120 to 135 ns seen only by reg with a pulse request arriving (``late_verdict``).

Checks seen to fail
-------------------

The new bench on the previous RTL fails two runs::

    fail run/test=late_verdict: BENCH FAIL 114948.6 ns read of 0x0004 gave 0x00000020, expected 0x00000000, after: note: 114488.6 ns access withdrawn across a reg_clk pause
    fail run/test=stop_requests: BENCH FAIL 163284.1 ns reg outputs not at reset in a 300 ns reg_clk stop seen only by rx stopped on request, after: note: 162765.1 ns rx stopped on request

The first is a dropped read of READOUT_LEN whose late ``csr_ack`` was taken as
the answer to the next read of SCRATCH. The tx_clk stops seen by reg alone
pass on the previous absent counts as well, and also with tx's own-stop
detection switched off (a trial build outside the repository): the bench keeps
tx_clk and reg_clk in a fixed phase, and no late finding landed after a
pulse's first pair. That phase checks the outcome but does not show the old
fault, which is left to random stops.

Runs
----

``signoff run signoff/parakou_rru.toml --only design,bench,coverage,mutants``
and ``make model`` (4 threads), before and after.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - bench runs
     - 12 of 12 pass
     - 12 of 12 pass
   * - feedback latency
     - 209.9 ns
     - 209.9 ns
   * - stopped-domain access
     - 12 ``reg_clk`` cycles
     - 19 ``reg_clk`` cycles
   * - back-to-back readout
     - 256 cycles
     - 256 cycles
   * - fewest stops of one clock in the workload
     - 23
     - 23
   * - coverage, lines and branches
     - not run on this base
     - 99.80%, 99.73%
   * - mutants, all and control draws
     - not run on this base
     - 30 of 30; 19 of 20, survivor 107
   * - message model states, clocks, pulses, records
     - 567,586; 4,838,792; 6,198,396
     - 567,586; 4,924,760; 6,303,588
   * - synthesized cells
     - 97,556 (RTL 2d7f5d0)
     - 97,388

The longest stopped-domain access rose because the workload's random stops
moved: the 19-cycle access to tx, stopped on request, was raised four edges
after a 665 ns reg_clk stop, in which tx now reset reg, and it waited out reg's
own reset. The limit is 64 cycles.

Mutant 107 (``gate_open_last`` stuck at 0 in reg, so that a gate closed by a
finding does not restart reg's hold) survives. It was caught by the reg_clk
stops around rx's absent count, in which rx's finding rose and fell between
two reg_clk edges and only the closed gate told reg to restart its hold.
With the new counts every such finding comes with reg's own-stop detection,
which restarts the hold by itself, so no stop in the bench reaches this path.
The path is kept as a guard for a finding that comes without own-stop
detection.

Synthesis (``make synth SYNTH_THREADS=4``) gives 168 cells fewer than the
netlist of RTL 2d7f5d0, with the same 16,699 registers. The change adds a few
gates and no register, so the difference is the synthesis' own restructuring
between the two runs, not the change.

Not run for this change: gate-level runs, equivalence, the crossing check,
layout and timing. The steps at the first and second edges back, and stops
between 100 and 165 ns, are checked only by the directed phases above.

Corrections after review
------------------------

Five cases broke the change above, and the stop soak of the testbench
(``make soak``, seeds 1 to 8, 150 iterations each, run from a branch with
the soak merged in) gave a sixth.

The register port raised ``csr_ack`` in the cycle in which an outcome became
known, on the request taken one edge earlier, so after a reg_clk stop that
began right after that edge it answered, at the first edge back, an access
that the host had dropped. The outcome is now kept for one edge, ``csr_ack``
rises only at an edge that samples ``csr_req`` high, and an access starts or
is launched only while ``csr_req`` is high at two edges in a row. The reply
timeout restarts at the launch. Each access takes one ``reg_clk`` cycle more.
The testbench check lost its exemption of the first edge back, and two steps
of the withdrawn-access phase read SCRATCH with reg_clk stopped at the first
or second edge that samples the request. On the previous port::

    BENCH FAIL 180148.6 ns csr_ack rose for a request that fell before it was answered, csr_addr 0x0004
    BENCH FAIL 1 errors in test late_verdict

The soak's pulses of the wrong kind came from the sequencer. After an rx
reset it held a qubit with an open request until the pulse channel was idle,
which needs tx_clk, so a qubit whose pulse had ended before an rx stop stayed
pulsing for as long as tx then stayed stopped, and the next readout's label
started it with its own kind of pulse. In the first traced case, line 0
played qubit 1's pi pulse from a later readout, after the readout before it
had labelled the qubit leaked. The open request now also ends when the
channel's request level falls, at the answer that rx sees.

The stop that always resets is 145 ns, as the specification now derives
(J + 1 partner periods are at most 140 ns), not 165 ns, and the testbench
uses 145 ns. The interface document defines a pulse as starting when its line
takes the request, which is what the design meets after a tx_clk stop. A
partner's report that lands between the return and the third edge back,
which clears the gate enable asynchronously on a running clock, is stated as
a known limit in the specification and not fixed.

``signoff run signoff/parakou_rru.toml --only design,bench,coverage,mutants
--out build/so_final2`` and ``make soak``:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - bench runs
     - 12 of 12 pass
     - 12 of 12 pass
   * - stopped-domain access
     - 19 ``reg_clk`` cycles
     - 20 ``reg_clk`` cycles
   * - feedback latency
     - 209.9 ns
     - 207.7 ns
   * - coverage, lines and branches
     - 99.80%, 99.73%
     - 99.71%, 99.46%
   * - mutants, all and control draws
     - 30 of 30; 19 of 20, survivor 107
     - 28 of 30; 19 of 20, survivor 106
   * - soak, iterations with misses
     - 29 of 1,200
     - 26 of 1,200
   * - soak misses
     - 48
     - 41

Coverage fell by the default branch of the register port's state machine,
which now has five states in three bits, so its three unused codes are
unreachable. The other uncovered line, the stop request withdrawn while its
domain drains, was uncovered before as well. The mutant draw changed with the
design. Survivor 106 is the former 107 (``gate_open_last`` stuck at 0 in reg).
Two mutants of the new draw survive, and no test for them was written: 24, the
enable of channel 3's pulse receiver stuck at 1, so that a pulse request
reaching tx during a requested drain is not held back, and 31, bit 10 of tone
4's readout frequency stuck at 1. Neither lies in the changed logic, and both
show gaps of the existing runs (no request for qubit 6 or 7 reaches tx while it
drains, and no tone 4 frequency with bit 10 clear is checked against a result).

The feedback latency is measured in the workload, whose triggers shift
against the clocks because each register access takes one cycle more. The
data path did not change. The soak misses by class:

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - ``pulse_unrequested``
     - 15
     - 1
   * - ``pulse_cut``
     - 11
     - 13
   * - ``outputs_after_return``
     - 9
     - 12
   * - ``step_before_reset``
     - 10
     - 11
   * - ``other``
     - 3
     - 2
   * - ``record``
     - 0
     - 2

The soak still reads a stop more strictly than the interface document does,
and its checks are not yet brought to the stated outcomes. The remaining
``pulse_cut``, ``outputs_after_return`` and ``step_before_reset`` misses are
steps at the first and second edges back, and pulses taken before a tx_clk
stop and cut after their first pairs, which the interface document allows.
The remaining ``pulse_unrequested`` miss was traced: qubit 0's pulse was cut
by a 2 us tx_clk stop, and the label of the next readout reached the
sequencer 220 ns after tx_clk returned, before tx had answered the cut
request, so it was not acted on and the readout after it started a 1-2
pulse. The soak expected the pulse from the first of the two. The ``other``
and ``record`` misses (a re-measurement and an abort record the soak did not
expect after overlapping stops) were not traced. No ``register_read`` or
``ack_without_request`` miss was seen before or after.

Not run for these corrections: gate-level runs, equivalence, the crossing
check, synthesis, layout and timing. The orphaned-readback timeout case and
the runt on a gated clock are not covered by any run.
