Readback under a busy line, and labels that acted for aborted readouts
=====================================================================

Two faults of release 1.3's RTL, each found at the ports, with the test that
now shows it and the change that mends it.

Readback starved by a busy line
-------------------------------

The interface document bounds a pulse-memory readback by 1,024 ``tx_clk``
cycles, from the line's longest sequence. The player issued the read only
while it was idle, and every pulse request went ahead of a waiting read. With
both qubits of a line in active reset at a retry limit of 15, each
re-measurement asked for another pi pulse that reached the line while the
other qubit's pulse played, so the line was never idle. The read stayed open
in the tx register channel until tx answered it, and the register port's
timeout answered it and the reads behind it with ``csr_err``.

A new phase of the ``memories`` run sets both qubits of line 1 to 256-pair
pulses, makes every label excited and answers every re-measurement request at
once, reads a word of the line's memory about 3 us into the first pulse and
then PI_PULSE four times. A scoreboard rule also bounds every pulse-memory
read to 1,024 ``tx_clk`` cycles and every pulse-entry access to 640 ns while
all clocks run. On the RTL of release 1.3::

    377685.1 ns pulse-memory read of 0x6280 ended with csr_err after 20579 ns while every clock ran

and the PI_PULSE reads behind it ended with ``csr_err`` after 20,559 ns or
were answered after 17,599 ns.

A readback that has met its line playing now holds new pulse starts on that
line while tx is released, and is issued in the first cycle in which the line
does not play, so it waits for one sequence at most. The first form of the
change held the starts for every waiting readback. An independent review of
it found that a pulse request reaching an idle line in the few cycles before
the read was issued then waited up to 4 ``tx_clk`` cycles, which put first
samples up to 258.0 ns after the holding edge. The hold now starts only once
the read has seen the line play. The ``memories`` run now sweeps a read of
line 0's memory in 23 steps of about 2.2 ns across the arrival of a pulse
request at the idle line (18 of them with the request meeting the waiting
read), and holds each pulse to the feedback bound. On the first form of the
change it failed 14 times, with first samples up to 267.6 ns after the
holding edge, and it passes on this RTL (218.9 to 228.4 ns). On the RTL of release 1.4 the read of
that phase is answered after 2,219 ns, without ``csr_err``, and the run passes
(sign-off's bench check, Verilator).

Labels that acted for an aborted readout
----------------------------------------

The reset sequencer acted on each label in the cycle in which the classifier
gave it, and the record writer wrote the record about ``TONES`` + 3 cycles
after the last label. An rx stop whose last edge fell in between reset rx
with the record unwritten, so the readout got an abort record, while its
labels had already requested pi pulses or set failed bits.

``rx_stop_window`` now sweeps an rx_clk stop of 1 us whose last edge falls 1
to 31 edges after a readout's holding edge, for a readout that starts the
active reset, a re-measurement at a retry limit of 1 (give-ups) and one at a
retry limit of 2 (retries). Each offset must give the one outcome that the
interface document gives for it. A scoreboard rule in every run, the stop
soak included, ties each pulse and each failed bit to a readout with a
result record. On the RTL of release 1.3 the sweep failed 168 checks, among
them::

    193685.1 ns pulse of qubit 0 on line 0, first pair at 193032.3 ns, owed to trigger 92, whose record is an abort record
    254345.1 ns re-measurement trigger 125 at a retry limit of 1 with rx_clk stopped 8 edges after its holding edge, an abort record: RESET_STATUS 0x00010000, expected 0x00000000

and the stop soak's eight seeds each missed ``pulse_for_abort``.

The record writer now stages the record in the cycle of the last label. The
sequencer stages its decisions for every qubit at the record's pop, in kept
registers beside ``rec_data``, and takes them on ``rec_valid``, at the edge
at which the record enters the result FIFO and the descriptor queue's read
pointer steps. The failed bits, pulse kinds and descriptor marks therefore
step with the record, whole or not at all, and never for an abort record.
The first form of the change took the labels from ``rec_data`` on
``rec_valid`` alone. The sweep then showed that a stop right after
``rec_valid`` rose let the record enter at the first edge back, inside the
reset, with its give-ups lost, so the decisions are now staged one edge
before, like the record itself.

An rx domain reset still clears the qubit states, so a request that the
labels make is dropped if the reset asserts before the channel's sender takes
it, two edges after the record's entry. At 8 tones the sweep gives abort
records with no effect up to offset 15, result records with their failed
bits and no pulse at offsets 16 to 18, and result records with every pulse
from offset 19 on.

The labels now act two ``rx_clk`` cycles later for the last qubit, so the
specification's feedback budget is ``TONES`` + 11 ``rx_clk`` plus 7
``tx_clk`` cycles (238.9 ns at 8 tones) against the limit of 257.76 ns.
The workload run measures 228.3 ns, against 211.0 ns on release 1.3.

Review
------

An independent review of both changes worked torn edges at the pop, at
``rec_valid`` and at the step, test mode, drains, credit, marks and
configuration writes between the pop and the step, and found no step that
tears or disagrees. It found the readback delay above, the kept-state table
missing the staged decisions, and the late-report bench's list missing them
and the last-label flag. Both were added, and the late-report bench passed
seeds 1 to 60 with them on the first form of the change (design review, G1
and G2).
