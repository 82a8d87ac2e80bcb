Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and again by reading the plan and the requirements for cases that break it. Each finding below was fixed in the plan before its unit was written. The covering test is a run of the top-level testbench (``+test=NAME``), a Murphi model of the chapter Crossing protocols under domain resets, or a layout run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Trigger T1 (tag 5, set 0) is classified while T2 (tag 6, set 1), accepted back to back, has overwritten the single tag and set registers and its prefetch the single coefficient file, so T1 is labelled against set 1 and recorded with tag 6.
     - high
     - A descriptor (tag, set, marks) travels with each readout in a queue of two entries. The coefficient file has two banks, and the prefetch goes into the idle one. The shortest readout is 32 samples.
     - ``readouts``: back-to-back readouts at 256 and 32 samples with alternating tags and sets
   * - R2
     - rx_clk stops in the cycles between readout n's last sample and its record after n+1 was accepted. The single abort tag was operating state and was cleared, so no abort record can be written.
     - high
     - The descriptor queue is crossing state, cleared only by ``rst_n``. After an rx reset one abort record is written per entry, oldest first, before any trigger is accepted.
     - ``rx_stop_window``: an rx stop in each cycle of the window, records counted against triggers
   * - R3
     - With results stopped the 17th readout is still accepted and its record lost. A record in the port register is lost when reg resets.
     - high
     - ``seq_trig_ready`` needs a result credit. The FIFO's read pointer moves only on a completed transfer, and the port register is reloaded after a reg reset.
     - ``backpressure``: ``res_ready`` low for 20 readouts, then a reg_clk stop with a record waiting
   * - R4
     - tx_clk stops for 215 ns. rx's monitor expires after the clock has returned and resets tx asynchronously in the middle of a pulse.
     - high
     - Each domain finds its own stop from a partner's count advancing by more than 100 ns between two of its samples, and resets itself within three cycles of the return. A late verdict lands in a reset already held.
     - ``late_verdict``: stops swept between the two thresholds with a pulse pending; Murphi model of the messages
   * - R5
     - The outline as first planned could not reach 56% utilization.
     - high
     - Balanced macro rows, a band of about 340 um, the band height set from the first synthesis.
     - utilization from the floorplan check at the first placement (56.8%)
   * - R6
     - A load into a pulse memory during a 256-cycle pulse corrupts even samples or times out as an error from a running domain.
     - medium
     - The player owns both ports while it plays. Loads are posted, readback waits for the sequence in progress (G1), and the stopped-domain error comes from the monitor status, not the timeout.
     - ``memories``: load and readback during a full-length pulse, with the wait measured
   * - R7
     - A readout already integrating while the pi pulse played is taken as the re-measurement, and a second pi pulse re-excites the qubit.
     - medium
     - Each descriptor marks the qubits that awaited re-measurement at its acceptance, and only a marked readout advances a qubit.
     - ``active_reset``: back-to-back triggers while a pulse plays
   * - R8
     - rx and tx stop and reg reports both, then reg stops. rx and tx return but are held by reg's frozen verdicts.
     - medium
     - Monitors run on the ungated clock, are cleared only by ``rst_n``, keep counting in their domain's reset, and their verdicts are withheld while their own domain is in reset.
     - ``frozen_monitors``; Murphi model of the messages
   * - R9
     - After a reg reset, a read of B finds its kept request and rx's kept acknowledge for A high and returns A's data.
     - medium
     - After its own reset a sender keeps its old request until the acknowledge rises or the receiver resets, discards the reply, and returns to zero before its next request.
     - ``domain_resets``; Murphi model of the messages
   * - S1
     - Back-to-back 32-sample readouts R1 and R2 are both marked for a qubit whose first pulse has completed. R1 reads excited and requests pulse 2. R2, integrated mostly before that pulse, reads excited and advances the qubit, so pulse 3 drives it back to excited.
     - medium
     - A pulse request for a qubit clears that qubit's mark in every readout accepted so far, including one accepted in the same cycle.
     - ``active_reset``; Murphi model of the pipeline
   * - S2
     - rx stops, then reg, then tx with both its verdicts frozen active. rx returns and is held by tx's frozen verdict, while its own verdict on tx is withheld because rx is in reset.
     - medium
     - A domain's release logic ignores a partner's verdict once its own monitor has found that partner stopped since its clock returned.
     - ``frozen_monitors``; Murphi model of the messages
   * - S3
     - A trigger is accepted at one edge and rx_clk stops before the next, so the trigger never reaches the descriptor queue, and the domain reset clears the port register. No record is written.
     - high
     - The trigger port register is crossing state, and an accepted trigger enters the queue at the next edge even under reset.
     - ``rx_stop_window``
   * - S4
     - After an rx reset the old pulse request's acknowledge completes a new request whose pulse never plays. The same holds for a readback in flight when reg stops.
     - high
     - As R9: the sender keeps the old request until it is answered and discards the answer.
     - ``domain_resets``; Murphi model of the messages
   * - S5
     - A late monitor verdict resets a running domain asynchronously, spread along the strip, and can move the FIFO pointer without removing its descriptor.
     - high
     - A monitor finds a partner absent after 130 to 160 ns without an edge. The finding asserts the partner's domain reset at once, and the gate closes on the domain's own clock (S10). A stop of 165 ns or more is found before the clock returns while rx or tx runs. A shorter stop can still let the domain take steps at the first and second edges back, as the interface document states.
     - ``late_verdict``; Murphi model of the messages; random soaks of the clock and reset control
   * - S6
     - An acknowledged pulse-memory load waits in the write slot while a pulse plays, and tx_clk stops. The slot is cleared and the load is lost without an error.
     - medium
     - The write slot is kept through a tx reset and written after release, and the tx drain waits for it.
     - ``posted_write_reset``; Murphi model of the messages
   * - S7
     - tx_clk stops for 115 ns. rx finds tx absent (12 samples) just after the return, while tx's own-stop detection stays quiet (more than 13 rx counts needed). Nothing else resets tx, so the late report cuts a pulse that tx started after the return, and with reg as the only partner the report lands up to six tx edges late.
     - high
     - The absent counts are two above the own-stop limits (15 rx, 13 tx, 8 reg cycles), so every stop that a partner can report is also found by the domain, whose reset then asserts after the third edge back at the latest. The first and second edges back stay possible steps, with the outcomes that the interface document gives.
     - every run checks the outputs at reset from the third edge back after each stop of 145 ns or more with a partner running; ``late_verdict``
   * - S8
     - rx_clk stops for 135 ns while tx counts it. tx pauses one sample short of its absent count and rx returns during the pause. tx completes the finding from samples taken before its pause and resets rx several edges after rx resumed.
     - high
     - As S7. The finder counted inside the stop for all of its samples, so the domain has found its own stop and the report lands in its reset, or comes from a partner that paused and is ignored.
     - the third-edge check of S7
   * - S9
     - rx is stopped on request, tx_clk is stopped, and reg_clk stops with a read in flight. rx's monitors run but are withheld by its reset, so nobody reports reg, and reg answers the read that the host dropped at the second edge back.
     - medium
     - A domain stopped on request reports its partners' stops. The register port withdraws an access whose ``csr_req`` falls before its answer (completed in S11).
     - ``stop_requests`` (reg_clk stop seen from rx stopped on request); ``late_verdict`` (access withdrawn across a reg_clk pause); the testbench's check that ``csr_ack`` rises only after ``csr_req`` was seen high
   * - S10
     - tx_clk stops for 143.1 ns with rx and reg running. rx finds tx absent at tx's second edge back, before tx's own-stop reset at the third. The report clears tx's gate enable asynchronously while tx_clk runs, which can cut a runt on the gated clock that drives the kept state, and asserts tx's reset at an arbitrary point of the cycle. With reg as the finder the window reaches the seventh edge back.
     - medium
     - Fixed. The finding clears a level that asserts the domain reset at once and is held until the release, and the gate enable follows that level through a two-flop synchronizer on the ungated clock, so it changes only at rising edges of that clock. A report that lands between the return and the third edge back still asserts the reset at an arbitrary point while the gated clock runs. Every kept register now steps only on a single kept decision flip-flop that samples the qualifier, with whole data from registers that hold still, and the port handshake outputs are kept flip-flops that change only at edges (specification, Kept state at a domain reset; findings N1 to N6). A closure that sampled the open level on the ungated clock was reviewed earlier and not taken (L1 to L6).
     - the late-report bench (``make late-report``), which models the first gated edge after a late report and fails on the RTL of release 1.2; the gate enable assertion in the clock gate wrapper; the Murphi model of the messages
   * - S11
     - The port is waiting for a read of PI_PULSE, and the reply is registered at the last reg_clk edge before a 128 ns stop. The host drops ``csr_req`` during the stop. At the first edge back the port register still holds the request from before the stop, so ``csr_ack`` rises, and the host's next read of RETRY_LIMIT takes the pulse entry as its answer.
     - medium
     - The outcome is kept for one edge, and ``csr_ack`` rises only at an edge that samples ``csr_req`` high. An access starts only when ``csr_req`` is high at two edges in a row. Each access takes one ``reg_clk`` cycle more.
     - ``late_verdict`` (reads of SCRATCH with reg_clk stopped at the first or second edge that samples the request); the testbench's check that ``csr_ack`` rises only at an edge that samples ``csr_req`` high after one more such edge
   * - S12
     - A pulse-memory write waits for a busy channel and its request falls while it waits. The port withdraws it at the edge at which the channel becomes ready, but launches it in the same edge. A readback behind an orphaned readback waits for the channel and then for its own line, and the single timeout ends it with ``csr_err`` on a running domain.
     - low
     - A remote access is launched only while ``csr_req`` is high at the current and the previous edge. The reply timeout restarts at the launch, and the wait for the channel has its own limit of 1024 cycles.
     - ``late_verdict`` (accesses withdrawn behind a busy channel); the orphan case is not run
   * - S13
     - tx_clk stops for 126.7 ns and no partner reports it. A pulse taken at the last edge before the stop drives its first pair at the third edge back and is cut by the own-stop reset, although tx_clk ran for all of its driven pairs.
     - low
     - The interface document defines a pulse as starting at the edge at which its line takes the request, so the pulse was in flight during the stop and counts as cut off by it.
     - every run allows a pulse to be cut only up to the third edge back after a tx_clk stop
   * - S14
     - The testbench took a stop as always resetting only from 165 ns, while own-stop detection guarantees it from 145 ns (J + 1 partner periods are at most 140 ns). A domain that failed to reset after a stop of 145 to 165 ns went unseen.
     - low
     - The testbench, the specification and the interface document give 145 ns, with the derivation in the specification.
     - every run's RESET_COUNT and outputs checks from 145 ns
   * - S15
     - rx_clk stops for 1.6 us after qubit 1's pi pulse, tx is stopped on request inside the stop, and rx is reset. The pulse ended before the stop, but the sequencer counted the qubit as pulsing until the channel was idle, which needs tx_clk. The readout that labelled the qubit leaked was ignored, and the next one started its pi pulse.
     - medium
     - An open pulse request also ends when the channel's request level falls, at the answer that rx sees, so the qubit is idle within two ``rx_clk`` cycles of the end of the rx reset.
     - the stop soak (``make soak``), pulses of the wrong kind; not in the twelve sign-off runs
   * - C1
     - The whole sign-off run on the layout of commit 1e4c469 found 12 nets over the side-area antenna ratio on met4, among them ``addr0[8]`` of P0 at 5205 against 3130, each with one diode. The place-and-route tool adds the diode's gate area from the kit's cell LEF to the net's gate area, so its check and its repair passed them.
     - high
     - The flow reads a copy of the cell LEF without the diode's gate area, so its repair works against the kit's rule, and an ECO stage after detailed routing repairs any net left.
     - the antenna check of the whole sign-off run; ``runs/antenna_slew.rst``
   * - C2
     - A buffer that the repair of the held test nets had added drove 2 mm of detoured wire, read 0.891 ns of slew at sign-off against 0.75 ns, and was never read again, since case analysis holds ``test_mode`` and ``scan_en`` in every later repair. The flow's extraction also took the platform's via resistances, up to nine times under the kit's.
     - medium
     - The routed stages extract with the kit's via resistances. The ECO stage reads the held nets on the final wires with the case analysis lifted and repairs them alone with a 15% margin.
     - the electrical check of the whole sign-off run; ``runs/antenna_slew.rst``
   * - C3
     - A read of ``dout0[23]`` of P1 reached its port 0 capture register through seven buffers, since placement had pulled the register towards the tx bridge, and missed its half cycle by 0.044 ns.
     - medium
     - Every register behind an SRAM data output, and the gates on the way, are placed beside the pin before legalization.
     - the slack check of the whole sign-off run
   * - C4
     - rx setup had 0.045 ns of margin and two placement trials missed rx by 0.3 to 1.06 ns, with tone 7's logic two millimetres east of its kernel.
     - medium
     - The routed repair aims at 0.15 ns of setup on the kit's via resistances, and global route repairs with 0.2 ns. Regions per tone were tried twice and not kept (``runs/tone_placement.rst``).
     - the slack check of the whole sign-off run
   * - C5
     - The ADC budget counts from rx_clk at its pin, so the capture registers' hold is met against the whole tree, and the hold repair builds a chain of three to six delay cells on each bit, which setup at the slow corner must carry together with the 4.0 ns budget.
     - low
     - Kept on the tree, with the reason in ``runs/adc_capture.rst``.
     - the final stage's ADC report at ss and ff
   * - C6
     - Scan shifting toggled the SRAMs' selects and wrote random data into them.
     - medium
     - The wrappers hold every macro deselected while ``scan_en`` is 1.
     - ``make scan-sim`` (no select or write enable active during shift) and its tied-select case
   * - C7
     - The classifier read ``group_point`` and ``bank`` with a 4-bit qubit index that could name entries past their ends, and the equivalence job treated the reference's x there as don't-care.
     - low
     - Every index is taken modulo its array's size, and the don't-care setting is gone.
     - ``make equivalence`` on the routed netlist and ``equivalence-case``
   * - C8
     - The tree builder takes a root clock gate that is left free to its loads. The rx gate stood 1,800 um from its pin behind a ``clkinv_2`` and the tx gate 500 um from its pin behind a ``buf_2``, so rx read 4.54 ns and tx 4.10 ns of insertion at ss against 4.5 and 4.0 ns.
     - medium
     - The tx and reg gates are placed beside their pins before global placement, with the registers on their ungated clocks beside them, and locked for the tree. The rx gate stays free, since locked at the west pin it gave 4.87 ns after routing. In release 1.1 rx reads 3.633 to 3.912 ns, tx 2.645 to 3.064 ns and reg 1.659 to 1.759 ns at ss.
     - ``make check-clocks``; ``runs/closure2.rst``, ``runs/closure3.rst``
   * - C9
     - The routed repair stopped 0.293 ns short on rx with a fifth of the core free, since it priced 1% of period at only 1.2% of area.
     - medium
     - The routed stages price 1% of period at 10% of area.
     - the slack check of the whole sign-off run; ``runs/closure2.rst``
   * - C10
     - In the stop soak, a pulse request whose pulse a tx reset had cut off was ended by the bench at tx's first edge back, while tx answers it only after its release. The label of the next readout, which the sequencer rightly ignores, was then taken as a request, and the pulse of the readout after it showed as unrequested (2 of 1,200 iterations).
     - low
     - The bench keeps such a request open while its pulse plays and for 334.4 ns after the cut, the bound that the interface document gives (Active reset: tx answers at most 290 ns after tx_clk's first edge back, and rx ends the request within five more rx_clk cycles).
     - ``make soak``; a copy of the RTL that replays a cut pulse fails it (``runs/soak.rst``)
   * - C11
     - The two west kernel columns each hold two kernels, so their tone channels need 210,772 and 214,259 um2 routed against 173,194 um2 of usable band, and the placer moved tones up to 1.5 mm from their kernels and about 4,000 cells into the north strip (area budget in the specification's chapter Floorplan).
     - medium
     - Fixed in release 1.3 for the west columns. Fences of band per tone in index order, with the kernels reordered to follow them, had routed over the global router's capacity. Global placement now holds only the datapaths of tones 0, 1, 6 and 7, each to a segment of 120,000 um2 of the west band in its kernel's order and half of the band's height, with gates labelled by connectivity and the access side left free. The segments are dropped after global placement. The east tones stay free.
     - ``make area-budget``; ``runs/closure3.rst``; ``runs/closure5.rst`` (trial 13: global route at -0.29 ns, no edge short; release run)
   * - C12
     - The rx bridge read back every tone's frequency word, points and kernel words through one multiplexer, and the readout controller copied all eight frequency words at each trigger, so a tone placed in its own band segment had paths from all eight segments in one cycle (19.8 ns in the tone placement trial).
     - medium
     - Each tone holds its frequency word and answers over a tone bus of one register stage per tone, and the kernel word has one more register. An access to tone t takes 2 (TONES - t) + 2 rx_clk cycles, or 2 (TONES - t) + 6 for its kernel, and the holding registers take the sums one edge later.
     - every testbench run; the register access table in the interface document
   * - G1
     - A tx stop that begins in the last cycle of tx's hold and is reported during the stop: the finding clears the open level, which the hold had already held low, and at the first edge back the release rises from samples taken before the stop. The gate opens while the open level stays low, the synchronizer never sees it rise, and the gate stays open through the new reset (3,855 to 4,095 ns in the case worked), against the interface document's close at the third or fourth edge.
     - low
     - The reset stays asserted and no kept register steps, since the open level is low. The interface document states that a finding on a domain whose open level is already low leaves the gate as it is.
     - a simulation of ``clock_reset_control`` alone with a latch model of the gate cell, run for the review
   * - L1
     - A stop reported during the stop, with the domain reset taken from a register that samples the open level on the ungated clock (a change proposed to close the late-report window of S10): tx_clk stops for 2 us, rx reports it at about 130 ns, and no tx flip-flop is reset until after the first edge back, against the requirement that a stopped domain is held in asynchronous reset.
     - high
     - Change not taken. The domain reset still asserts at the report, and the late-report window stays as the specification states under Own-stop detection.
     - review of the proposed RTL
   * - L2
     - Same change: a pulse request registered at the last rx edge before a 50 us stop is sent at the first edge back, and tx plays a pi pulse 50 us after the measurement while the readout gets an abort record.
     - medium
     - Change not taken (L1).
     - review of the proposed RTL
   * - L3
     - Same change: outputs masked asynchronously at the report are seen by the host and by the port logic at different instants, over a window as wide as the port's output budget (about 4 ns at the trigger port, 9 ns at the result port), so a trigger can be taken by the host and never queued, or a record taken twice.
     - medium
     - Change not taken (L1).
     - review of the proposed RTL
   * - L4
     - Same change: the register that samples the open level drives the reset synchronizer's clear and every kept register's qualifier with no settling stage, so a metastable sample can give a one-cycle partial reset.
     - low
     - Change not taken (L1).
     - review of the proposed RTL
   * - L5
     - Same change: each tone's holding-bank flag samples the unsampled open level, whose fall reaches the tones at different times, so the points of different tones can come from two readouts.
     - low
     - Change not taken (L1).
     - review of the proposed RTL
   * - L6
     - Same change: two holding banks per tone add 521 flip-flops and 32,600 um2 after scan, which puts the routed utilization of the frozen outline near 59.4%, over 56% +-3.
     - medium
     - Change not taken (L1). A single bank per tone took 99,105 synthesized cells against 101,177, but keeps L1 to L4, and its global route on the new outline failed in the register gap.
     - review of the proposed RTL; synthesis of both versions
   * - N1
     - A proposal to close the late-report window with decision flip-flops: rx reports a stop in the cycle before a result record's pop. The record stage and its decision were to be taken at the same edge, so the decision can see the qualifier high while bits of the stage see the labels already cleared, and a record with a mix of real and ground labels enters the result FIFO as valid and pops its descriptor.
     - high
     - The record is staged at the pop, decided one edge later from the qualifier and the stage's flag, and written into the FIFO with the descriptor pointer's step one edge after that. A dropped record leaves its descriptor for an abort record.
     - the late-report bench; ``readouts`` and ``workload`` (record order and count)
   * - N2
     - Same proposal: with ``seq_trig_ready`` and ``res_valid`` kept, own-stop detection asserts the rx reset right after the third edge back, but ready was loaded at that edge with the qualifier still high, so a trigger is taken at the fourth edge inside the reset. After a stop reported during the stop, a trigger or a record is taken at the first edge back while the domain is in reset.
     - medium
     - The port flip-flops sample the open level with the D input of ``released``, so they fall at the edge at which ``released`` falls. A transfer at the first edge back after a reported stop is taken by the kept port logic (trigger port register and descriptor queue, result FIFO read side), which the specification and the interface document define as crossing state; the trigger gets one abort record and the record is not offered again.
     - ``domain_resets`` and the stop soak (a trigger held across a reported rx stop yields one abort record; a record taken at the first edge back is not offered again); the late-report bench
   * - N3
     - Same proposal: ``drv_data`` took ``capture_valid ? data : 0`` with ``capture_valid`` in the domain reset, so at a late tx report ``drv_valid`` can present a pair whose bits were partly forced to 0, a full-scale spike.
     - medium
     - ``capture_valid`` and ``drv_valid`` are kept decision flip-flops, so the select of ``drv_data`` is settled at the edge. ``drv_data`` can then hold a pair or an undefined word for the cycle after ``drv_valid`` falls at a tx reset, which the interface document states.
     - the late-report bench (no cut or changed pair); every testbench run (``drv_data`` is 0 from the second edge after ``drv_valid`` falls)
   * - N4
     - Same proposal: ``csr_ack``, ``csr_err`` and ``csr_rdata`` stayed in the reg domain reset, so a late reg report can let the host see ``csr_ack`` high with ``csr_rdata`` partly cleared and take a wrong read.
     - medium
     - The answer is staged one edge before ``csr_ack`` rises and held while it is high, and ``csr_ack`` is a kept decision flip-flop on the open level and the D input of ``released``.
     - the late-report bench (register reads against the shadow model)
   * - N5
     - Same proposal, test mode with ``scan_en`` low: ``send`` moves a qubit to PULSING while own-stop detection holds ``released`` low, the kept pulse request refuses, and with no domain reset in test mode the qubit waits for a completion that never comes.
     - low
     - Every domain-reset step that hands work to a kept register is qualified with ``released`` as well, so both sides refuse together, and ``seq_trig_ready`` follows the D input of ``released``.
     - ``make proof-trigger-ready`` (ready high only while rx is released in test mode) with its failing case; ``min_resets`` (test mode with stops and traffic)
   * - N6
     - Same proposal: the port-facing decision flip-flops sample a falling level and drive a neighbour, so their resolution time is the period less the port budget, not a whole period.
     - low
     - The specification's estimate reads each decision flip-flop's resolution time from its worst setup path on the routed layout at the slow corner, port paths included.
     - ``make decision-paths``; run record Metastability; specification, Kept state at a domain reset
   * - D1
     - A stop of rx_clk is requested while a trigger is offered with ``seq_trig_ready`` high. At the first edge that sees the request, the trigger is accepted and ``drained`` is set from the state before that edge, so the gate closes with the readout queued. It gets an abort record after the run request instead of finishing.
     - low
     - Fixed. ``drained`` also needs no trigger accepted at its edge, so the gate stays open until that readout's record is written.
     - the Murphi model of the messages, which holds the trigger taken at the request's edge; ``domain_resets`` and the stop soak (one record per trigger at requested stops)
   * - F1
     - The block of reg_clk's ungated registers, held beside the reg_clk pin for global placement, reaches P1 once P1 moves 76 um west: 21 of the 170 registers lie in P1's halo or over it, and legalization moves them by up to 56 um.
     - low
     - Changed in release 1.3. The block now stands in the band above the register gap, clear of P1's halo and of the south strip, since with the late-report netlist it filled the strip under P1.
     - the layout run of the outline with 136 um of rows east of P3
   * - F2
     - With the register gap at 117 um, 65 of the 154 south pins (``csr_rdata[31:1]``, ``res_valid``, ``res_ready``, ``res_data``) face P1's south strip rather than the gap.
     - low
     - Accepted. The pins keep the places that the pin orders give, and the port registers were placed in the gap. The specification's floorplan text gives the gap and the pins beside P1.
     - the layout run of the outline with 136 um of rows east of P3
   * - G1
     - Both qubits of a line are in active reset at a retry limit of 15, and each re-measurement asks for a pi pulse that reaches the line while the other qubit's pulse plays. A readback of the line's memory waits for an idle line, which never comes, and ends with ``csr_err`` after 20.6 us. The reads behind it in the tx register channel fail or wait too.
     - high
     - Fixed. A readback that has met its line playing holds new starts on that line until it is answered, so it waits for one sequence at most.
     - ``memories``: that traffic with a readback and four PI_PULSE reads, and a bound on every pulse-memory read and pulse-entry access
   * - G2
     - rx_clk stops 10 to 16 edges after a readout's holding edge. The sequencer has already acted on the labels that it received, and the readout gets an abort record after the reset, while its pi pulses play and its give-ups have set failed bits.
     - high
     - Fixed. The sequencer stages its decisions at the record's pop and takes them on ``rec_valid``, with the record's entry into the result FIFO, and never for an abort record.
     - ``rx_stop_window``: stops swept over 31 edges after the holding edge for a start, a give-up and a retry; the rule in every run that ties each pulse and failed bit to a result record; the stop soak
   * - G3
     - Review of G1's first fix, which held the starts for every waiting readback: a pulse request that reaches an idle line in the cycles before a waiting read is issued waits up to 4 ``tx_clk`` cycles, and its first sample comes 258.0 ns after the holding edge, over the feedback limit.
     - medium
     - Fixed. The hold starts only once the readback has seen its line play, so a pulse on an idle line starts as without the read.
     - ``memories``: a readback swept in 23 steps across a pulse request's arrival at the idle line, each pulse held to the feedback bound
   * - G4
     - Review of G2's fix: the sequencer's staged decisions are kept registers, but the specification's table of kept state and the late-report bench's list of registers to tear leave them out, so a tear there goes unchecked.
     - low
     - Fixed. The table gives them as a stage that can tear and is then never taken, and the late-report bench tears them and reads the classifier's last-label flag as a source.
     - ``make late-report`` and the soak's late-report sweep
