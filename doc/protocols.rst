Crossing protocols under domain resets
======================================

The rx, tx and reg domains exchange register requests, pulse requests, result records and control levels, and any of the three clocks can stop while the others run. A domain reset clears only operating state. The state of every crossing (handshake phases, FIFO pointers and storage, the descriptor queue, the trigger port register and the posted-write slots) is kept, and only ``rst_n`` clears it. This chapter gives the protocols of these crossings and the clock and reset control that they rely on, as they were model-checked in Murphi (``murphi/messages.m`` and ``murphi/pipeline.m``, run by ``make model``).

Clock and reset control
-----------------------

Each domain counts its ungated clock in an 8-bit Gray count, and each partner samples it through a two-flop synchronizer. A monitor in domain ``o`` that sees domain ``d``'s count unchanged for about 250 ns reports ``d`` stopped. This report, the verdict, asserts ``d``'s domain reset asynchronously. Monitors run on the ungated clock and keep counting while their own domain is in reset. A domain that finds on its return that a partner's count advanced by more than about 100 ns across its own stop asserts its own reset synchronously within three cycles (own-stop detection). The absent counts lie above the own-stop limits, so every stop that a monitor can count is also found by the stopped domain on its return. The models take this as given: a monitor that counts a stop sets the stopped domain's own-stop flag.

The rules below were needed for the models to pass, except rule 4, which the models take as given. Each is a rule of the design.

1. A monitor's verdicts are withheld while its own domain is in reset, except while it is stopped on request, when its clock and monitors run. The models pass with and without the exception. It lets a domain stopped on request report a partner's stop, which would otherwise go unreported until the stopped domain returns when its other partner is stopped too.
2. A domain ignores the verdict of a partner that its own monitor has found stopped. The ignore is set when the monitor finds the partner stopped, whether or not the domain is in reset, and it is cleared only when that partner's verdict is seen low. It masks the verdict both at the asynchronous assertion and in the release condition. Without it, a partner that stops with its verdicts asserted holds a returning domain in reset until that partner returns.
3. A verdict is qualified. It asserts only when the stop condition has held on samples taken after the monitor's own clock returned, for more cycles than the synchronizer and own-stop detection take (four cycles). A monitor whose own clock stopped near its threshold otherwise fires on samples from before its stop and resets a partner that has already been released.
4. A verdict asserts the domain reset at once and closes the domain's root gate at a later edge of the domain's own clock. In the design the verdict is the absent finding at 130 to 160 ns. It clears the domain's open level through a reset synchronizer, the cleared level asserts the domain reset, and the gate enable follows the level through a two-flop synchronizer, so the gate never cuts a runt. While the clock is stopped the reset meets no edge and the gate closes after the return. A verdict that lands after the return meets a running gated clock. The kept logic of the crossings takes no step from the verdict until the release, which the models do not need: they let it take the edges before the gate closes. reg_clk has a root gate of the same kind. The gate is opened again by the release. An earlier form of this rule closed the gate first and asserted the reset only then, and its counterexample was a verdict landing before own-stop detection. That order is no longer part of the design, and the models pass without it.
5. A domain reset is released only when all of the following hold: the domain's clock runs, own-stop detection has ended, no verdict that is not ignored is asserted, every running partner's monitor has seen the domain run again, the domain's own monitors have resampled every partner since its clock returned, and every stopped partner has been counted for at least 100 ns. The minimum length of 16 own cycles covers the last three conditions.
6. Operating logic takes no step between the return of its clock and the end of own-stop detection. The kept logic of the crossings may run. The design meets this rule when a monitor reported the stop before the clock returned. Otherwise the operating logic can take steps at the first and second edges back, because its own samples reveal the stop only after the second edge, and the models do not cover those steps.
7. A requested stop waits for the domain's drain (rx: no readout open, every record and abort record written; tx: no pulse playing, posted-write slot empty) and then closes the gate and asserts the reset. A pulse request that rx left open completes after rx runs again and is discarded as a request kept over a reset.

Four-phase channels
-------------------

Register requests (reg to rx, reg to tx) and pulse requests (rx to tx, one channel per qubit) use the same four-phase channel. Each side keeps its phase in crossing state.

.. list-table::
   :header-rows: 1

   * - side
     - kept state
     - phases
   * - sender
     - request level, request data, orphan flag
     - idle, request (request high), return (request low, acknowledge still high)
   * - receiver
     - acknowledge level, response data, abort flag
     - idle, serving (the operating logic holds the request), answered (acknowledge high)

In normal operation the sender raises the request with its data, the receiver accepts it and serves it, raises the acknowledge with the response, the sender lowers the request, and the receiver lowers the acknowledge.

The phases are held so that every step taken under the qualifier moves a single flip-flop (specification, Kept state at a domain reset). The sender's phase follows from its request level and the synchronized acknowledge, and its request data follow their source while the request is low. The receiver stages its response, flag and data, at the edge that decides the answer, and raises the acknowledge one edge later from a flip-flop that samples the qualifier again. An answer that the acknowledge did not take is staged again as an abort after the release. The models count phases, not edges, so this added edge is not modelled.

8. A sender never lowers a request before its acknowledge. When the sender's domain resets, or when reg answers the host with ``csr_err`` because the target is stopped or in reset, the request becomes an orphan. It stays high until the acknowledge rises, the reply is discarded, and the channel then returns to zero. The channel is busy until then (``pulse_busy``, or a register access that waits for the channel).
9. A receiver answers every request that is open across its own reset with an abort. A request that it was serving when its domain reset, and a request that it sees high while its domain is in reset, are answered by the kept logic with the acknowledge and the abort flag. The receiver never accepts a request that it has answered, so a pulse is never replayed. The sender therefore does not need to see the receiver's reset status.
10. The response data is held in the crossing with the acknowledge and survives the receiver's reset.
11. reg raises a register request only to a domain that it sees running and out of reset. An access to another domain ends with ``csr_err`` without a request.
12. After an rx reset, a qubit whose pulse request is still open counts as pulsing. Its completion (played or aborted) returns it to idle.

Result records
--------------

``seq_trig_ready`` is kept state and changes only at rx edges, so the chip sequencer and rx count the same triggers. A trigger accepted at an edge is held in the trigger port register, which is kept state, and enters the descriptor queue at the next edge even if the domain reset asserted in between. This includes a trigger taken at the first edge back after a stop that a partner reported during the stop, since ready keeps its value through the stop. Such a trigger gets an abort record. After an rx reset every entry of the queue yields an abort record, oldest first, before a trigger is accepted. rx writes a record only into a free FIFO entry, which the trigger credit guarantees. A record is staged, decided one edge later and written into the FIFO with the descriptor queue's read pointer step one edge after that, so a record and its pop are taken together or not at all. The FIFO's read pointer advances only on a transfer at the result port. The port register is kept state. A record taken at the first edge back after a reported reg stop counts as transferred. Otherwise the port withdraws its record at the first or second edge of a reg domain reset, and the same record is offered again after the release.

Reset sequencer pipeline
------------------------

The pipeline model follows the readout controller and the reset sequencer edge by edge, with the inputs of each ``rx_clk`` edge chosen freely: a trigger with its reset flag, the last sample of the integrating readout, the labels of the oldest readout, a pulse completion per qubit and an rx domain reset. A readout marks the qubits that are measuring before its accepting edge. Only a marked readout advances a measuring qubit. When a pulse is requested for a qubit, its mark is cleared in every readout in the queue and in a readout accepted at the same edge. This same-edge clearing is the only bypass. A readout's labels act with its record, TONES + 9 cycles after its holding edge (17 at 8 tones, 19 at 10), and the shortest readout is 32, so the labels of one readout act before the next readout's last sample, and the model assumes this. The model takes the labels and the record in one step, as the design does.

Model checks
------------

.. list-table::
   :header-rows: 1

   * - check
     - model
   * - a message that its receiver's state does not expect (an acknowledge without a request, a request withdrawn while it is served, a completion without a request) is an error
     - both
   * - every trigger yields exactly one record, in the order of acceptance
     - both
   * - a trigger taken by the kept ``seq_trig_ready`` at an edge inside an rx reset enters the descriptor queue and yields exactly one abort record
     - both
   * - a record taken from the kept result port register inside a reg reset is not offered again, and one withdrawn there is offered again after the release
     - messages
   * - rx never writes a record into a full FIFO, and never takes a trigger while the trigger port register holds one
     - messages
   * - no pulse is replayed, and at most one request per qubit is in flight
     - both
   * - no access is answered with another access's reply, and a memory read returns the last acknowledged write
     - messages
   * - an acknowledged posted write is never lost
     - messages
   * - no pulse is cut short while tx_clk runs
     - messages
   * - no verdict lands on a running domain after its release
     - messages
   * - once the clocks and stop requests stop changing: every running domain that is not stopped on request leaves reset, every record is transferred, every host access ends, and every pulse and register channel returns to idle
     - messages
   * - a qubit's state advances only on a readout accepted after its pulse completed
     - pipeline

The progress checks use Rumur's ``liveness`` (from every reachable state a state that satisfies the property is reachable) together with a flag that freezes the clocks and stop requests at any point. They also stand for deadlock freedom, because the model has no other terminal states than finished work.

In the messages model the trigger port's ready and the result port's valid are kept levels. Ready rises only while rx is out of reset, the acceptance conditions hold and the sequencer has a trigger left, and falls at an accepting edge, at a requested stop, at the edge at which own-stop detection asserts the reset, and at a gated edge after a finding. Valid falls at a transfer, at own-stop detection, and at a gated edge after a finding, where the record is withdrawn. A domain reset itself clears neither. Every run must reach its cover properties, among them a state in which a trigger can be taken inside an rx reset and one in which a record can be transferred inside a reg reset. In the pipeline model a trigger can be taken at the edge of the rx reset, and it is queued for an abort record.

Runs
----

The 16-entry FIFO is modelled with 2 entries, the descriptor queue with 2, and the pipeline with 2 qubits on one drive line and a retry limit of 2. The messages model runs three times with different constants. The figures are from ``make model`` with its default of 4 threads, on a machine shared with other work. Most of each messages run goes to the progress checks, which follow the search of the states.

.. list-table::
   :header-rows: 1

   * - run
     - contents
     - states
     - time
   * - clocks
     - messages: up to 3 clock stops of any domains, no traffic, no requested stop
     - 1,100,470
     - 36 s
   * - pulses
     - messages: 1 clock stop, 1 requested stop, 2 pulse requests, 2 pulse-memory accesses
     - 13,070,756
     - 408 s
   * - records
     - messages: 1 clock stop, 1 requested stop, 3 triggers, 2 register reads of rx
     - 12,297,750
     - 376 s
   * - pipeline
     - pipeline: unbounded triggers, 1 rx domain reset
     - 248,708
     - 33 s

What the models leave out
-------------------------

The steps that rule 6 leaves at the first and second edges after an unreported stop are not modelled, except the transfers at the trigger and result ports, which the kept levels can take at those edges. Their outcomes at the ports are given in the interface document. The testbench checks that the outputs are at reset from the third edge back, that a pulse is cut only up to that edge, and that ``csr_ack`` rises only for a request seen high.

Time is reduced to order. A stop shorter than 100 ns is not modelled, and a monitor's 100 ns and 250 ns marks are events that can fall at any point after the stop began. Synchronizer latency is the freedom of interleaving, and the minimum reset length appears only through rule 5.

Traffic is checked with one clock stop and one requested stop. Sequences of two and three stops are checked without traffic, so that a request in flight across three stops is not covered. A run with traffic and two stops did not finish within 5 minutes. The pulses and records runs take longer than 5 minutes as well.

With qualified verdicts the model takes a monitor's first samples after its return at the return itself. Without them the samples come later, which is how the counterexample of rule 3 was found.

In the design the kept port levels fall at the first gated edge after a finding. The model lets them fall at any gated edge of the reset before the gate closes, so it admits more transfers inside a reset than the design. A requested stop's drain is one step of the model, taken only when ready is low and nothing is in flight. The design registers its drained level at the edge at which ready falls, and a trigger taken at that edge is not covered.

The model does not show that the gate closes without a glitch, nor the reset tree's skew, nor the window in which a verdict that lands after the return meets a gated edge. Every step of the model is atomic, so a verdict never catches a kept register in mid-change. It has one pulse channel and one drive line, no arbitration between two qubits, and no ``rst_n`` other than the start state. Data is reduced to the identity of each request, and the classifier's arithmetic is left out.

Counterexamples
---------------

Each rule is a constant in the models. ``make model MODEL_BREAK=NAME`` sets it false and runs every model that has it, and each gives the counterexample below. Each counterexample is a testbench scenario.

.. list-table::
   :header-rows: 1

   * - constant
     - run
     - failure and trace
     - scenario
   * - ``IGNORE_FOUND_PARTNER``
     - clocks
     - progress fails. rx and tx stop and return and are found by reg, then reg_clk stops with its verdicts asserted. rx and tx stay in reset, and their monitors, which find reg stopped, are withheld by that reset.
     - ``clock_stop_frozen_verdict``: stop rx_clk and tx_clk, then reg_clk, restart rx_clk and tx_clk, and require both to serve while reg_clk stays stopped. Also stop rx_clk, reg_clk and tx_clk in turn and restart rx_clk alone.
   * - ``QUALIFY_VERDICT``
     - clocks
     - a verdict lands on a running domain after its release. rx stops and returns twice, reg stops near its monitor's threshold of rx and returns after rx's release, and its frozen monitor fires.
     - ``clock_stop_observer_frozen``: stop reg_clk while its monitor of rx is counting, restart rx_clk first, and check that rx is not reset after its release.
   * - ``HOLD_REQUEST_TO_ACK``
     - pulses
     - a request is withdrawn while it is served. A pulse request is accepted by tx, rx stops and resets, and rx lowers the kept request while tx still serves it. The old pulse's acknowledge can then complete the next request, whose pulse never plays.
     - ``pulse_request_across_rx_reset``: stop rx_clk while a qubit's pulse plays, then request the next pulse for that qubit.
   * - ``HOLD_REQUEST_TO_ACK``
     - pulses, ``PULSES=0``
     - the same, for a pulse-memory read when reg_clk stops.
     - ``readback_across_reg_reset``: a readback during a long pulse, reg_clk stopped while it waits, then a read of another word.
   * - ``HOLD_REQUEST_TO_ACK``
     - records, ``TRIGGERS=0``
     - the same, for a read of rx that reg answers with ``csr_err`` because rx_clk stopped.
     - ``access_to_stopping_domain``: stop rx_clk during a read, restart it, and read another register in the first cycle after the release. Also ``access_after_reg_reset`` with an acknowledge still high.
   * - ``KEEP_TRIGGER_PORT``
     - records
     - a trigger is lost. It is accepted, and the rx reset asserts before it enters the queue. In the shortest trace rx_clk stops unreported with ready high, the trigger is taken at the first edge back, and own-stop detection asserts the reset at the next edge.
     - ``trigger_at_rx_reset``: an rx stop at each edge around a trigger's acceptance, counting records against triggers.
   * - ``KEEP_WRITE_SLOT``
     - pulses
     - an acknowledged write is lost. A pulse-memory write is posted during a pulse and tx_clk stops before the slot is written.
     - ``posted_write_across_tx_reset``: a write posted during a pulse, tx_clk stopped, then a readback of that word.
   * - ``RECEIVER_ANSWERS``
     - pulses with 2 stops
     - progress fails. tx serves a pulse request and resets while rx_clk is stopped. rx misses tx's reset status and keeps its request, and tx waits for the request to go low before it accepts again.
     - ``pulse_request_across_tx_reset``: stop tx_clk during a pulse and rx_clk during tx's reset, then restart both.
   * - ``SAME_CYCLE_CLEAR``
     - pipeline
     - a qubit's state advances on a readout that integrated while its pulse played. A retry pulse is requested at the edge at which the next trigger is accepted, and that readout keeps its mark.
     - ``remeasure_trigger_at_request_edge``: a trigger at the edge of each retry request.

Findings on the planned reset handling
--------------------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome for the plan
     - change
   * - a stopped partner's frozen verdict holds a returning domain, including the sequence in which reg_clk stops last with rx and tx found stopped
     - fault, a deadlock until the partner returns
     - rule 2 is needed. It is sufficient only when it also masks the asynchronous assertion, stays set until the verdict falls, and comes with rule 3.
   * - after a sender's reset an old acknowledge completes a new request, for pulses and pulse-memory reads
     - fault
     - rule 8 is needed. Waiting for "the acknowledge or the receiver's reset" deadlocks when the sender was stopped during the receiver's whole reset, so rule 9 is needed with it.
   * - a late verdict lands after the clock returned and before own-stop detection
     - fault, reached in the model
     - rule 4 in its earlier form (gate closed before the reset) was needed and sufficient for that order. The design now asserts the reset first and closes the gate through a synchronizer on the domain's clock, and the models pass with that order.
   * - a trigger in the port register is cleared by an rx reset
     - fault of the specification's list of kept state, already corrected in the interface document
     - the port register is kept, which is needed and sufficient
   * - an acknowledged posted write is lost by a tx reset
     - fault of the specification's list of kept state, already corrected in the interface document
     - the slot is kept, written after the release, and emptied by the tx drain, which is needed and sufficient
   * - a monitor frozen near its threshold fires on its return
     - fault
     - rule 3
