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
