parakou_rru specification
=========================

parakou_rru is the readout and active-reset block of one feedline of a 32-qubit control chip. It takes the feedline's complex baseband from the ADC capture block, one 12-bit I and Q sample per ``rx_clk`` cycle, separates ``TONES`` multiplexed tones in parallel channels, integrates each tone against its kernel into one IQ point, labels every point ground, excited or leaked, and drives conditional reset pulses on ``LINES = TONES/2`` drive lines until each qubit reads ground or its retry limit is reached. The chip holds four of these blocks.

The block is laid out flat in sky130hd as one level, ``parakou_rru``, with 13 SRAM macros. It has three asynchronous clock domains, and any of them can stop while the other two run on. What is seen at the ports and registers is given in the interface document. The protocols between the domains under clock stops are given in the chapter Crossing protocols under domain resets.

Size
----

The tone count ``TONES`` sets the size. It is planned at 8 and may lie between 4 and 10. The qubit count equals ``TONES``. At 8 tones the block has eight kernel memories, one boundary memory and four pulse memories. The value used for layout is set from the first synthesis, as the value whose cell count comes nearest 85,000, and is recorded in the run records.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - domain
     - modules
     - contents
   * - ADC capture
     - rx
     - ``adc_capture``
     - port registers, a pipelined broadcast of I and Q along the strip, first and last sample flags
   * - tone channel, one per tone
     - rx
     - ``tone_channel``
     - frequency register, 32-bit NCO with its phase reset at the trigger, complex mixer, complex kernel multiply, two 40-bit accumulators with holding registers, kernel memory with its load and readback, one stage of the tone bus
   * - readout controller
     - rx
     - ``readout_controller``
     - trigger handshake with result credits, sample count, queue of readout descriptors (tag, set, reset flag, re-measurement marks), abort records
   * - classifier
     - rx
     - ``classifier``
     - two coefficient banks, one in use and one prefetched for the next readout's set, one shared discriminator in four stages, boundary memory
   * - reset sequencer
     - rx
     - ``reset_sequencer``
     - per-qubit state, retry counts, pulse requests, re-measurement requests
   * - rx bridge
     - rx
     - ``rx_bridge``
     - readout length, reset enable, retry limit and reset status registers, boundary memory load and readback, head of the tone bus
   * - result path
     - rx, reg
     - ``record_writer``, ``result_fifo``, ``result_port``
     - record formatting, asynchronous FIFO of 16 records, result port
   * - pulse player, one per line
     - tx
     - ``pulse_player``
     - arbitration of two qubits' requests, dual-port address generator, posted-write slot, drive output registers
   * - tx bridge
     - tx
     - ``tx_bridge``
     - pulse entries, pulse memory load and readback
   * - register port
     - reg
     - ``register_port``
     - request decode, status and clock control registers, access timeout
   * - clock and reset control
     - all
     - ``clock_reset_control``
     - Gray counts, clock monitors, own-stop detection, root gates, reset synchronizers

Every multiplier and adder chain is pipelined for the rx period at the slow corner, where a sky130hd full adder takes about 1.2 ns. A sum of two 16 by 16 products therefore takes three stages. The first multiplies each operand by three slices of the other (5, 5 and 6 bits, at most three Booth rows each), the second adds the two products of each slice, and the third adds the three shifted sums. Slices of 8 bits missed the rx period by 0.225 ns at the slow corner after routing.

Data flow
---------

Two readouts can be in flight at once, one integrating and one being classified and recorded. All that belongs to a readout travels with it in its descriptor: tag, calibration set, reset flag and the qubits that awaited re-measurement when it was accepted. The descriptor queue holds two entries and is kept through an rx domain reset, so a readout that was cut off still gets its abort record. The record writer stages a readout's record in the cycle of its last label. The reset sequencer acts on all labels of the record at the edge at which ``rec_valid`` writes it into the result FIFO and the queue frees the descriptor, so a readout that gets an abort record never acts on a qubit.

The holding registers take each accumulator's sum in the cycle after the readout's last sample has been integrated, so the next trigger is accepted without a gap. Each tone copies its frequency register when sample 0 reaches it, and no other copy of the frequency is taken. The classifier prefetches the next readout's coefficients into its idle bank from the trigger onward and swaps banks when the previous readout's last point has entered. Two coefficients share a word, so the set of eight qubits takes 24 words and the prefetch takes under 32 cycles, which is the shortest readout.

Register accesses reach the tones over the tone bus. The rx bridge passes an access to a tone's frequency, points or kernel memory into a request pipeline that runs west through every tone, from tone ``TONES-1`` to tone 0, with one register stage in each tone. The addressed tone serves it and puts its reply into a chain that runs east through every tone back to the bridge, again with one stage in each tone, and the other tones pass it on. Only one access is in flight at a time, because the register crossing sends the next request only after the reply. The bridge serves its own registers and the boundary memory directly.

No path of the tone bus or of a tone's configuration crosses more than one tone in a cycle, so each tone can be placed in a band segment of its own. The bus is ordered for tones placed along the band in index order, tone 0 at the west end, with the bridge, the readout controller and the classifier east of the last tone. The access times that follow from the bus are given in the interface document.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - port 0 (read and write)
     - port 1 (read)
   * - kernel, one per tone
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - ``TONES``
     - load and readback
     - one complex weight per sample
   * - boundary
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - 1
     - load and readback
     - prefetch of the selected set
   * - pulse library, one per line
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - ``LINES``
     - load, and reads of even samples
     - reads of odd samples

Both ports of a memory run on its domain's clock. Read data leaves the macro after the falling edge, so a read has half a cycle for the macro and the wire to its capture register, which is placed at the macro's pins. Every macro sits behind a wrapper (``sram_256x32``, ``sram_512x32``).

A kernel's port 1 word passes a second register in its tone channel, placed with the kernel multiply, so that the tone can stand up to one band segment away from its kernel. The mixer output waits one cycle to meet it, and the holding registers take the sums 13 ``rx_clk`` cycles after the last sample was at the pins, one cycle later than with the capture register alone.

A playing pulse owns both ports of its memory. A load into a pulse memory is posted into the player's write slot, acknowledged, and written in the first cycle in which port 0 is idle. A readback that has met its line playing holds new pulse starts on that line while tx is released, and is issued in the first cycle in which port 0 is free, after a posted write that waits in the slot, so it waits for one sequence at most, and a pulse that reaches an idle line is never delayed by it. That is one request, at most a 1-2 pulse and a pi pulse of 256 pairs each, 512 ``tx_clk`` cycles. With the read itself tx answers within 515 ``tx_clk`` cycles of taking the request, about 258 ``reg_clk`` cycles, far inside the register port's timeout of 1,024 ``reg_clk`` cycles.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - edge
     - root gate
   * - ``rx_clk``
     - 8.888 ns
     - forwarded with the ADC data
     - west
     - yes
   * - ``tx_clk``
     - 10.0 ns
     - drive block's PLL
     - east
     - yes
   * - ``reg_clk``
     - 20.0 ns
     - chip control
     - south
     - yes

The modes are ``func`` and ``shift``. In ``shift`` every clock runs at 40 ns, ``scan_en`` and ``test_mode`` are 1, every clock gate is open and every asynchronous reset follows ``rst_n``. In ``func`` both test inputs are 0. In ``shift`` the tester drives ``rst_n`` like a scan input, so it has the scan inputs' 20 ns budget and its recovery and removal are timed against the shift clocks.

The root gates are ``sky130_fd_sc_hd__sdlclkp`` cells behind the ``clock_gate`` wrapper, with their enable registers on the ungated clock. tx_clk enters on the east edge and reg_clk in the south gap. Their gates are placed beside the pins before global placement, with the registers on the ungated clock (monitors, heartbeat, enable and reset synchronizers) in a block beside each gate, and are locked there for the tree, so that the ungated branch is short and is balanced by delay alone. rx_clk enters mid-height on the west edge. Its sinks span the whole band, so its gate is left to the tree builder, which moves it towards the centre of its loads, and its tree is fed from a trunk buffer at the centre of the rx sinks. Locked at the pin, the rx gate gave 4.87 ns of insertion after routing (run record Closure, second round). The trees are built with the library's clock buffers, clusters of up to 30 sinks within 100 um and a skew aim of 0.4 ns, which leaves the rest of the 0.6 ns limit to routing. Clusters of the default size gave the rx tree 16 levels and 4.79 ns of insertion at the slow corner after routing, over the 4.5 ns limit.

Clock monitors
~~~~~~~~~~~~~~

Each domain runs a free-running 8-bit Gray count on its ungated clock, and the other two domains sample it through two-flop synchronizers. A monitor counts its own cycles since the partner's count last changed. It has two findings.

.. list-table::
   :header-rows: 1

   * - monitor in
     - absent (cycles)
     - absent (ns)
     - stopped (cycles)
     - stopped (ns)
   * - rx
     - 15
     - 133
     - 28
     - 249
   * - tx
     - 13
     - 130
     - 25
     - 250
   * - reg
     - 8
     - 160
     - 12
     - 240

The absent finding asserts the partner's domain reset and closes its root gate. It clears the domain's open level through a reset synchronizer, and the cleared level asserts the domain reset at once and holds it until the next release. The gate enable sees the level only through a two-flop synchronizer on the ungated clock, so it changes only at a rising edge of that clock. It falls at the third edge after the finding (the fourth when the synchronizer's first stage misses the change), and the gated clock carries no later edge. While the clock is stopped the reset therefore meets a clock without edges, and the gate closes at the third edge back. The finding needs one more unchanged sample than its cycle count, so it lands between A + 2 and A + 3 monitor cycles after the partner's last edge, where A is the count in the table: 150 to 160 ns from rx or tx and 200 to 220 ns from reg. The stopped finding reports a clock as not running in STATUS and takes part in the release conditions.

Monitors run on the ungated clock, are cleared only by ``rst_n`` and keep counting while their own domain is in reset. Their findings are withheld while their own domain is in reset, except while it is stopped on request, when its clock still runs. A domain also ignores a partner's findings once that partner's count has not moved for about 70 ns (8 rx, 7 tx or 3 reg samples), until the partner has run again for 16 of its own cycles and both its findings have cleared. A frozen or stale finding therefore does not hold a domain whose clock runs, and the first clock to return after all three have stopped runs on alone.

Own-stop detection
~~~~~~~~~~~~~~~~~~

Each domain also finds its own stop. When a partner's count has advanced by more than J between two of its own samples, its own clock was paused. The advance across a stop is seen after the second edge back (the edges after a return are counted from 1), the release condition falls at the third edge, and the domain reset asserts right after it. J is 13 rx, 11 tx or 6 reg counts, the smallest limits that a pause under 100 ns never exceeds. Own-stop detection catches a stop that no partner reported during the stop, for example one that fell inside a partner's own stop.

The absent counts are set to A = J + 2 of the partner's counts. A partner that finds a domain absent has taken A + 1 equal samples of its count, so it made at least A + 1 edges while that count stood still. The domain's own samples before and after its stop can each miss one of these edges, so it sees an advance of at least A - 1 = J + 1 and finds its own stop. Every stop that a partner can report, including a late report and one completed from samples that the partner took before a pause of its own, is therefore also found by the domain. Its reset asserts at the third edge back at the latest, and a report that lands later falls inside that reset, which lasts at least 19 cycles, or comes from a partner that paused and is ignored. A report can also land between the return and the third edge back. For a stop a little longer than the absent time, the report from rx or tx comes up to about 18 ns after the return, and one from reg up to two or three reg_clk cycles after it, which covers rx's or tx's first seven edges back. Such a report asserts the domain reset earlier than own-stop detection would, at an arbitrary point of the cycle.

The first and second edges back can still be steps, when the stop was not reported before the clock returned. What the domain shows after these edges was decided at or before them, while its own samples reveal the stop only after the second edge, so no register can hold these steps back. The interface document gives what each port shows at them.

A pause under 100 ns never gates or resets a domain. A stop of 145 ns or more always resets it when a partner runs through the stop. The domain's samples before and after the stop are taken at its own edges, and only a partner edge inside the metastability window of one of them can be missed, so every partner edge that lies farther inside the gap is counted. A gap longer than J + 1 partner periods plus that window therefore shows an advance of at least J + 1. J + 1 periods are 124.4 ns on rx counts, 120 ns on tx counts and 140 ns on reg counts, so 145 ns covers the slowest case, a domain whose only running partner is reg. The reset is in place before the clock returns when a running partner reports the stop first, which is the case for every stop of 165 ns or more with rx or tx running and of 225 ns or more with reg running alone. A domain that stops while no partner watches it (its partners stopped, in their own reset after a stop, or ignored by it because they paused) is not reset during the stop, and is reset at the third edge back when a partner ran long enough to report the stop.

Kept state at a domain reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A report that lands after the return cannot cut a runt on the gated clock, because the gate enable changes only at edges of the ungated clock. The gated clock drives the kept state (handshake levels, posted-write slots, the descriptor queue, the FIFO pointers, the configuration and the port registers), which no domain reset clears. The domain reset stays asynchronous, so that a stop reported during the stop is reset before the clock returns. A report that lands after the return and before the third edge back therefore asserts the reset at an arbitrary point of a cycle while the gated clock runs. If it lands between edges k - 1 and k, each flip-flop whose D input depends on a domain-reset register or on the qualifier can take either value at edge k, and can see each of those inputs old or already reset. From edge k + 1 on, every such input is settled.

Kept state is made safe at that edge by one rule.

* A kept register of more than one flip-flop, and two kept registers that must agree, step only on a decision flip-flop. This is a single kept flip-flop whose D input is the qualifier AND the condition of the step. The step is taken one edge after the decision, from the flip-flop's output.
* The qualifier is ``released`` AND the domain's open level (``open_released`` of the domain control). The open level falls at a finding, and ``released`` falls at the edge after which own-stop detection or a requested stop asserts the reset.
* The data written come from registers that no domain reset clears and that hold still at the step's edge. These are the register crossing's request words (loaded when the request is issued, and held until the next request, which needs this access to be answered first), the register port's port registers (held by the host while ``csr_req`` is high), the bus stages of the tones, and the result FIFO's storage.
* Data that come from domain-reset registers, such as a record's labels, are staged at edge j, decided at j + 1 and written at j + 2. A stage that tears because the report landed just before edge j is never written, since the decision at j + 1 sees the qualifier already low.
* A domain-reset step that hands work to a kept register is qualified in the same way, so that both sides refuse together in test mode, where ``released`` can fall without a domain reset.

Single kept flip-flops, such as the failed bits, the descriptor marks and the open requests, may take a D input from domain-reset registers, because old and new are both whole values. Pointers that must step by one count in Gray code and step only on a decision flip-flop.

The handshake outputs at the trigger, result, register and drive ports are kept decision flip-flops of their own. They sample the open level AND the D input of ``released`` (``open_release_next``), so they fall at the edge at which ``released`` falls. The port therefore changes only at clock edges, and the neighbour and the block count the same transfers. After a late report they fall at the first or second edge after it, before the gate closes at the third. During a stop reported during the stop they keep their values, because the neighbour's clock is the stopped clock, and they fall at the first edge back. A transfer at that edge is taken by the kept port logic: a trigger enters the descriptor queue and gets an abort record, a record is popped from the result FIFO, and an acknowledged access is complete. These port registers, the descriptor queue and the FIFO's read side are crossing state, not logic in reset.

The table gives each kept register at ``TONES = 8``, its decision flip-flop and what it holds after the first edge after a late report. Whole means that every flip-flop takes the same step. Old or new is said of a single flip-flop.

.. list-table::
   :header-rows: 1

   * - register
     - decision flip-flop
     - after the first edge after a late report
   * - trigger port register (``readout_controller``: ``trigger_accepted``, ``trigger_tag``, ``trigger_set``, ``trigger_reset``)
     - ``trigger_accepted`` takes the valid pin AND the kept ``seq_trig_ready``
     - whole, and exactly the transfer that the chip sequencer saw
   * - ``seq_trig_ready``
     - itself, from ``open_release_next``
     - old or new
   * - descriptor entries and write pointer (``entry_tag``, ``entry_set``, ``entry_reset``, ``write_pointer``)
     - ``trigger_accepted``, one edge later
     - whole. The pointer counts in Gray code.
   * - descriptor marks (``entry_marks``)
     - none. They are cleared on ``rec_valid`` from the staged requests.
     - each bit old or new. A descriptor queued at a reset ends in an abort record, which reads no mark.
   * - descriptor read pointer (``read_pointer``)
     - ``rec_valid``
     - whole, and stepped at the edge at which the result FIFO takes the record. Gray code.
   * - record stage (``record_writer``: ``rec_data``, ``record_staged``)
     - none, a stage
     - can tear, and is then never written
   * - ``rec_valid``
     - itself, from the qualifier AND ``record_staged``
     - old or new. A record enters the FIFO whole or not at all. A record that is dropped leaves its descriptor at the head, which gets an abort record after the release.
   * - staged decisions (``reset_sequencer``: ``staged_start``, ``staged_advance``, ``staged_retry``, ``staged_give_up``, ``staged_leaked``)
     - none, a stage loaded at the record's pop with ``rec_data``
     - can tear, and is then never taken, since ``rec_valid`` sees the qualifier low one edge later
   * - failed bits (``reset_sequencer``: ``failed``)
     - set: ``rec_valid``, from the staged give-ups. Clear: ``config_write``.
     - set: all of the record's bits or none, with the record. Clear: all addressed bits or none.
   * - pulse requests and kinds (``pulse_req``, ``pulse_kind``)
     - ``pulse_req``, from the qualifier AND ``send``. ``pulse_kind``: ``rec_valid``, from the staged kinds.
     - old or new. ``pulse_kind`` is loaded with the record and holds until the request, so it is whole.
   * - open requests (``request_open``)
     - none
     - each bit old or new, and in agreement with the sender, which reads the same settled ``pulse_req``
   * - rx configuration registers (``rx_bridge``: ``readout_len``, ``reset_enable``, ``retry_limit``)
     - ``config_write``
     - the addressed register old or new, never partly written and never another register. Written one edge after the decision from the request words.
   * - frequency registers (``tone_channel``: ``freq``)
     - ``freq_write`` per tone
     - old or new, from the tone's bus stage one edge after the decision
   * - kernel memory writes (``tone_channel``, port 0)
     - ``kernel_write`` per tone, the macro's write enable
     - the word old or new. Address and data registers have no reset.
   * - boundary memory writes (``classifier``, port 0)
     - ``boundary_write``, the macro's write enable
     - the word old or new
   * - pulse entries (``pulse_table``: ``entries``)
     - ``entry_write``
     - the addressed entry old or new, from the request words one edge after the decision
   * - posted-write slots (``pulse_player``: ``slot_valid``, ``slot_address``, ``slot_data``)
     - ``slot_load``
     - whole. Address, data and line come from the request words, so no other line's slot is loaded.
   * - pulse memory writes (``pulse_player``: ``write_issue``)
     - ``write_issue``, the macro's write enable
     - old or new, and the slot clears on the same settled strobe, so an acknowledged write is never lost
   * - drive port (``capture_valid``, ``drv_valid``, ``drv_data``)
     - ``capture_valid`` and ``drv_valid``, from ``open_release_next``
     - ``drv_valid`` old or new. A pair that it presents is whole, since the select of ``drv_data`` is the kept ``capture_valid``.
   * - register port local registers (``register_port``: ``clock_control``, ``scratch``)
     - ``local_write``
     - old or new, from ``addr_q`` and ``wdata_q`` one edge after the decision
   * - register port answer (``csr_ack``, ``csr_err``, ``csr_rdata``, ``staged``)
     - ``csr_ack``, from ``open_release_next``
     - ``csr_ack`` old or new. The answer is staged one edge before it rises and held while it is high, so it is whole.
   * - result port and FIFO read side (``result_port``: ``res_valid``, ``res_data``, ``port_open``; ``result_fifo``: ``read_gray``)
     - ``res_valid``, from ``open_release_next``. The read pointer steps on ``res_valid`` AND ``res_ready``, both settled.
     - whole. The host and the block count the same transfers. A record withdrawn at a reset is offered again after it.
   * - handshake senders (``handshake_sender``: ``req``, ``req_data``)
     - ``req``, from the qualifier AND ``start``
     - whole. The phase is read from ``req`` and ``ack_seen``, so the request step moves ``req`` alone, and ``req_data`` follows its settled source at every idle edge.
   * - handshake receivers (``handshake_receiver``: ``serving``, ``staged``, ``ack``, ``ack_aborted``, ``ack_reply``)
     - ``serving``, ``staged`` and ``ack``, each from the qualifier
     - whole. Each step under the qualifier moves one flip-flop. The answer is staged one edge before ``ack`` rises, and ``ack`` samples the qualifier again. A request staged and not acknowledged at a reset is answered as aborted after the release.

The holding registers (``point_i``, ``point_q``) are cleared by the rx domain reset, so they are not kept state. POINT_I and POINT_Q read 0 after an rx reset until the next readout's sums are taken.

The rule relies on the qualifier and the open level reaching every decision flip-flop within one cycle of the report. Both come from flip-flops on the ungated clock beside the root gate, and their paths to the decision flip-flops are timed as data paths within one cycle. The asynchronous clear adds the difference between the flip-flop's clear-to-output and clock-to-output delays, a few tens of picoseconds. The reset tree's own spread does not matter, because no decision depends on when a domain-reset register clears.

What remains is the metastability of the decision flip-flops, which sample a level that falls asynchronously. The kit's ``sky130_fd_sc_hd__sdfrtp_1`` has a resolution time constant of 104 ps and a window of 2.05 ns (slow corner, the worse data edge, run record Metastability). A decision flip-flop's resolution time is the setup slack of the worst path that it starts on the routed layout at the slow corner, port paths with their budgets included, plus its own clock-to-output delay, which the window holds. ``make decision-paths`` reads it for each flip-flop of the table above and sums the failure rates of a domain at one late report per second, each flip-flop counted as sampling it. On the layout of release 1.4 the figures are as follows.

.. list-table::
   :header-rows: 1

   * - domain
     - decision flip-flops
     - shortest resolution time
     - mean time between failures
   * - rx
     - 40
     - 1.92 ns, ``trigger_accepted``
     - 10^1.0 years
   * - tx
     - 44
     - 3.72 ns, ``staged`` of a pulse channel's receiver
     - 10^8.1 years
   * - reg
     - 5
     - 5.73 ns, ``req`` of the tx register crossing's sender
     - 10^17.5 years

Each nanosecond of resolution time is worth 4.2 decades. The worst path of ``trigger_accepted`` loads the sample window (``remaining``), which the domain reset that follows a late report clears anyway. Every path counts here, so the figures are lower bounds. No constraint bounds these paths, and the figures follow the layout.

The estimate leaves out noise, supply droop, ageing, the accuracy of the device models near the balance point, and correlation between decision flip-flops that sample the same level. It assumes that every stop is late, which overstates the rate. A late report needs a stop between the absent time and about 25 ns more, so most stops are reported during the stop or found by own-stop detection, where no decision races.

Resets
------

``rst_n`` is the chip reset. It clears every flip-flop, the configuration included, through one reset synchronizer per domain. Each domain also has its own domain reset, asserted when ``rst_n`` is low, when a monitor in another domain finds the domain's clock stopped, when the domain finds its own stop, or when it has been stopped on request. The reset flip-flops have asynchronous reset pins, driven by a reset synchronizer on the domain's gated clock. The domain reset is released once the clock runs, no monitor reports it stopped, and every running monitor has seen it run again, and these conditions must hold for 16 of the domain's own cycles first, so that every partner domain sees the reset. A domain reset therefore lasts at least 19 of its own cycles.

A domain reset clears all operating state. It keeps the configuration registers, the clock monitors and the state of every crossing (FIFO pointers and storage, handshake levels, the readout descriptor queue, the trigger port register, the posted-write slots and the handshake outputs of the trigger, result, register and drive ports), which only ``rst_n`` clears. The interface document lists what each reset clears and keeps, and their minimum lengths.

Each domain's reset synchronizer sits at the centre of its sinks, and its reset tree reaches every asynchronous reset pin within one cycle.

With ``test_mode`` at 1 and ``scan_en`` at 0 the root gates stay open and every asynchronous reset follows ``rst_n``, as in ``shift``. A clock stop or a requested stop then asserts no domain reset and closes no gate. The monitors still find stopped clocks and report them in STATUS, and a requested stop still drains its domain and is reported there. Own-stop detection and a partner's finding still lower ``released`` at the third edge after the clock returns and hold it low for at least 17 cycles while the domain runs on, and RESET_COUNT counts each such hold. In that time the kept state takes no step, no trigger is taken (``seq_trig_ready`` follows ``released``), no access or pulse request is started or answered, and no record is written. Work that meets this window waits for it to end, and the domain-reset logic refuses the same steps, so nothing is counted on one side only.

Requested stops
~~~~~~~~~~~~~~~

A stop request for rx_clk or tx_clk is written in CLOCK_CONTROL. The domain refuses new work, finishes what it holds (its open readouts and their records, or its pulses and posted writes), reports drained, and only then closes its root gate and asserts its domain reset. Its clock and monitors keep running, and it reports its partners' stops while it is stopped. A run request opens the gate, and the domain reset is released as above.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - from
     - to
     - what
     - scheme
   * - rx
     - reg
     - result records
     - asynchronous FIFO, 16 entries, Gray pointers
   * - reg
     - rx, tx
     - register requests and responses
     - four-phase request and acknowledge, data held stable
   * - rx
     - tx
     - pulse requests, one channel per qubit, and their completions
     - four-phase request and acknowledge
   * - each
     - each other
     - Gray counts, domain reset status, monitor verdicts, stop and drained levels
     - two-flop synchronizer
   * - monitors
     - partner domains
     - absent findings
     - asynchronous clear of the domain's open level through a reset synchronizer, which asserts the domain reset, and a two-flop synchronizer of that level to the gate enable
   * - ``rst_n``
     - all
     - chip reset
     - reset synchronizer per domain

Every crossing is bounded by ``set_max_delay -ignore_clock_latency`` of 8.888 ns, the shortest period, with a hold false path.

Feedback latency
----------------

Classify-to-pulse feedback runs the length of the strip and through the rx to tx crossing. The limit is 20 ``rx_clk`` plus 8 ``tx_clk`` cycles (257.76 ns) without contention, from the register holding the last integrated sample to the first pulse sample at the drive port. The plan spends it as follows.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - holding register, collection to the classifier
     - 3 rx
   * - classifier, 8 points in sequence through 4 stages
     - 12 rx
   * - record staged with the last label and written into the result FIFO, where the labels act
     - 2 rx
   * - sequencer decision and request register
     - 2 rx
   * - request synchronizer, worst phase
     - 3 tx
   * - arbitration and address register
     - 1 tx
   * - memory read and capture
     - 2 tx
   * - output register
     - 1 tx
   * - total
     - 19 rx + 7 tx = 238.9 ns

The margin is 1 rx and 1 tx cycle, 18.9 ns. With ``TONES`` tones the classifier takes ``TONES`` + 4 cycles, so the bound is ``TONES`` + 11 ``rx_clk`` plus 7 ``tx_clk`` cycles. At ``TONES = 10`` that is 21 ``rx_clk`` plus 7 ``tx_clk`` cycles, 256.6 ns, inside the limit's 257.76 ns but one ``rx_clk`` cycle over its 20 ``rx_clk`` cycles. The budget starts at the holding registers, so the second kernel register, which lies before them, does not enter it.

Floorplan
---------

The macros cover 2.855 mm2 and fix the strip's length, so the two macro rows are balanced and the height of the logic band between them is the one free dimension.

.. list-table::
   :header-rows: 1

   * - row
     - orientation
     - macros from west
   * - north
     - MX, port 1 facing the band
     - K0 to K5, then the trigger pin gap, P0
   * - south
     - R0, port 1 facing the band
     - K6, K7, B, then the register pin gap, P1, P2, P3

The north row is 6 x 479.78 + 683.1 um of macros with six 60 um spaces, 3,921.8 um, and the south row 3 x 479.78 + 3 x 683.1 um with five spaces, 3,788.6 um. With a 60 um strip at the east end the core is about 3,982 um wide, and the south row leaves about 193 um beyond its spaces. Of that, 117 um form the register pin gap and 76 um go to P3's east side, which holds 136 um of rows, because the port 0 wires of P2 and P3, P3's port 1 address, line 3's drive data and the tx bridge's readback all reach the band through the channel between P2 and P3 or the east strip beside P3, and on release 1.1 both were over the global router's capacity. The south pins keep the centre of the full gap, so those at its east end face the south strip under P1. The core is 416.54 + 416.54 um of macros, a band of about 340 um, a 40 um north strip and a 70 um south strip high. The south strip is wider because it carries port 0 of K6, K7, B and P1 to P3 to the register gap beside the register port's own nets, and at 40 um the global route ran out of tracks under P2 (441 nets across 362 tracks). The macros with their 10 um halos take 3.106 mm2 of the core, and 56% utilization of the rest sets the band height from the synthesized cell area after the scan swap. Placement, the clock trees and hold and antenna repair add about 14% to that area, so the band is sized for the routed design. Synthesis at 8 tones gives 97,556 cells and 1.04 mm2 after the scan swap, so the band is 336.3 um high and the die 4,002.0 by 1,335.5 um (5.34 mm2). On release 1.2 placement reads 56.2% and the routed layout 57.6% (cells and taps over the core less macros and halos). The outline is frozen with the RTL.

The data flow runs west to east. The ADC pins and capture registers lie at the west end of the band, and each tone channel is placed along the band from its kernel's port 1. Each memory's capture registers stay at its pins. The classifier and sequencer lie in the band near B, the register port and result path in the south gap, and the pulse players along the south half of the band from P1 to P3 and beside P0, with the drive output registers in the east strip. Port 0 of each macro faces an edge strip, which holds its write registers and, for the pulse macros, the port 0 capture registers.

The datapaths of the four tones of the west columns (0 and 6 beside K0 and K6, 1 and 7 beside K1 and K7) are held during global placement to band segments of 120,000 um2 each, in their kernels' order along the band, the north tone above the band's middle and the south one below, from 60 um east of the core's west edge. The two pairs thus take the band from 65 to 1,277 um, into the column of K2. Each tone's access side (tone bus stage, frequency word and phase, kernel write port) stays free for the strip beyond its kernel, and the east tones are not held. Fences of band for every tone, in index order with the kernels reordered to follow them, kept the tones together and the strips free, but the east tones, over the lower band beside the pulse macros and with a lane for the pulse players, became too flat for their own horizontal wires, and no variant routed within the global router's capacity (run records Closure, second and fifth rounds).

Signals route on met1 to met4. met5 carries only power, as horizontal straps over the whole core and the macros, fed at the strap ends on the west and east edges. The straps are about 4 mm long and fed only at their ends, so each rail needs at least 42 um of met5 in total across the strip's height to stay within 3% at about 0.15 A.

Area budget
~~~~~~~~~~~

The two tables below set the standard cell area of each unit against the room in each zone of the floorplan. They are generated by ``scripts/area_budget.py`` (``make area-budget``) from the release layout of commit 2e61990, built by the release run (run record Release run), and read its synthesized netlist and its layouts after the scan swap, detailed placement, the clock tree and routing.

A register belongs to the unit of its hierarchical name, and a buffer on a clock net to the clock tree. Numbered gates and the buffers that repair adds take the unit that holds most of their neighbours over nets of up to 12 pins, and the few buffers left between larger nets then take the unit of most pins on those nets. The pulse request crossings (``pulse_channel``) are listed on their own. Area is the cell outline in um2, taps form a unit of their own, and fill cells are left out.

.. list-table::
   :header-rows: 1

   * - unit
     - synthesized
     - after scan swap
     - detailed placement
     - clock tree
     - routed
     - growth
   * - tone 0
     - 85,148
     - 93,074
     - 103,290
     - 104,971
     - 106,855
     - +25%
   * - tone 1
     - 83,782
     - 91,702
     - 101,230
     - 101,935
     - 107,836
     - +29%
   * - tone 2
     - 85,383
     - 93,303
     - 102,990
     - 106,322
     - 109,182
     - +28%
   * - tone 3
     - 83,704
     - 91,624
     - 101,016
     - 102,746
     - 105,691
     - +26%
   * - tone 4
     - 84,674
     - 92,594
     - 103,020
     - 103,502
     - 111,721
     - +32%
   * - tone 5
     - 84,054
     - 91,974
     - 100,157
     - 101,650
     - 105,693
     - +26%
   * - tone 6
     - 85,200
     - 93,121
     - 101,087
     - 104,399
     - 103,917
     - +22%
   * - tone 7
     - 84,919
     - 92,839
     - 100,384
     - 100,624
     - 106,423
     - +25%
   * - classifier
     - 119,023
     - 136,017
     - 146,654
     - 147,609
     - 153,156
     - +29%
   * - readout controller
     - 12,785
     - 14,793
     - 16,502
     - 16,576
     - 17,913
     - +40%
   * - reset sequencer
     - 4,282
     - 4,888
     - 5,419
     - 5,409
     - 5,454
     - +27%
   * - rx bridge
     - 16,682
     - 19,291
     - 23,231
     - 23,237
     - 24,905
     - +49%
   * - ADC capture
     - 1,961
     - 2,492
     - 3,059
     - 4,467
     - 4,758
     - +143%
   * - record writer and result path
     - 22,344
     - 26,329
     - 30,247
     - 31,037
     - 31,548
     - +41%
   * - register port and crossings
     - 18,991
     - 22,288
     - 28,276
     - 28,205
     - 28,412
     - +50%
   * - pulse request crossings
     - 4,243
     - 4,994
     - 5,369
     - 5,737
     - 5,434
     - +28%
   * - tx bridge and pulse table
     - 15,027
     - 17,166
     - 19,927
     - 20,027
     - 20,415
     - +36%
   * - pulse player 0
     - 7,440
     - 8,828
     - 13,034
     - 12,608
     - 12,767
     - +72%
   * - pulse player 1
     - 7,323
     - 8,712
     - 16,766
     - 14,828
     - 16,009
     - +119%
   * - pulse player 2
     - 7,051
     - 8,431
     - 13,657
     - 13,148
     - 13,586
     - +93%
   * - pulse player 3
     - 7,161
     - 8,549
     - 12,064
     - 11,451
     - 11,545
     - +61%
   * - clock and reset control
     - 17,081
     - 19,919
     - 22,079
     - 23,212
     - 24,871
     - +46%
   * - clock tree
     - 0
     - 0
     - 0
     - 19,729
     - 19,733
     - 
   * - taps
     - 0
     - 36,351
     - 36,351
     - 36,351
     - 36,351
     - 
   * - total
     - 938,256
     - 1,079,280
     - 1,205,808
     - 1,239,779
     - 1,284,175
     - +37%

A tone channel takes 103,917 to 111,721 um2 routed, 22 to 32% more than synthesized. Without the taps, the cells grew 19.6% from the scan swap to the routed layout, while the band height allows for 14%.

Each zone takes the cells whose centres lie in it. The band lies between the facing edges of the two macro rows (483.8 to 879.8 um), and a band segment runs from the west edge of a north kernel to the west edge of the next north macro. A zone's capacity is its area less the macros and their 10 um halos. Over the kernels this includes the rows beside the kernel macros, which are 19 um shorter than the pulse macros, so a west segment holds 203,757 um2 where 539.78 by 336.3 um of band would give about 181,500 um2. The north strip is split at the west edge of K5, where global placement keeps a soft blockage, and the channels are the ten 60 um spaces between neighbouring macros of a row. Each placed area is followed by its share of the zone's capacity.

The band, the register gap and the east strip are budgeted at 0.85 of their capacity, the density at which global placement runs. The north and south strips and the channels carry the port 0 wires and are budgeted at 0.30. In the release run the north strip over K0 to K4 held 41% of its capacity after the clock tree, and global routing asked up to 136% of the detailed router's capacity there (run record Closure on the final RTL, section Clock roots). If the demand scales with the cell area, the strip stays within the router's capacity at 0.41 / 1.36 of its area. The south strip and the channels take the same share because they carry port 0 wires in the same way, although the run records give no congestion figure of their own for them.

.. list-table::
   :header-rows: 1

   * - zone
     - capacity
     - usable
     - detailed placement
     - clock tree
     - routed
     - over usable
   * - band, K0 over K6
     - 203,757
     - 173,194
     - 147,864 (73%)
     - 152,734 (75%)
     - 157,540 (77%)
     - 
   * - band, K1 over K7
     - 203,757
     - 173,194
     - 140,246 (69%)
     - 144,763 (71%)
     - 149,672 (73%)
     - 
   * - band, K2 over B
     - 203,857
     - 173,279
     - 121,964 (60%)
     - 125,971 (62%)
     - 130,732 (64%)
     - 
   * - band, K3 over P1
     - 195,964
     - 166,570
     - 123,248 (63%)
     - 126,615 (65%)
     - 130,388 (67%)
     - 
   * - band, K4 over P1
     - 193,412
     - 164,400
     - 117,175 (61%)
     - 122,037 (63%)
     - 128,281 (66%)
     - 
   * - band, K5 over P2
     - 193,221
     - 164,238
     - 127,196 (66%)
     - 130,934 (68%)
     - 134,902 (70%)
     - 
   * - band east of the kernels
     - 229,699
     - 195,244
     - 156,439 (68%)
     - 162,035 (71%)
     - 165,870 (72%)
     - 
   * - north strip, K0 to K4
     - 117,459
     - 35,238
     - 49,698 (42%)
     - 47,842 (41%)
     - 52,281 (45%)
     - 17,044
   * - north strip, K5 and P0
     - 52,715
     - 15,814
     - 3,771 (7%)
     - 2,999 (6%)
     - 3,408 (6%)
     - 
   * - south strip
     - 285,267
     - 85,580
     - 130,817 (46%)
     - 133,051 (47%)
     - 137,563 (48%)
     - 51,983
   * - east strip
     - 84,126
     - 71,507
     - 29,734 (35%)
     - 29,209 (35%)
     - 29,752 (35%)
     - 
   * - register gap
     - 68,536
     - 58,255
     - 50,978 (74%)
     - 52,378 (76%)
     - 52,945 (77%)
     - 
   * - channels between macros
     - 158,734
     - 47,620
     - 6,679 (4%)
     - 9,210 (6%)
     - 10,842 (7%)
     - 
   * - total
     - 2,190,505
     - 
     - 1,205,808 (55%)
     - 1,239,779 (57%)
     - 1,284,175 (59%)
     - 

In the release layout two zones are over their budget. The north strip over K0 to K4 holds 52,281 um2 against 35,238 um2 usable, 17,044 um2 over. The south strip holds 137,563 um2 against 85,580 um2, 51,983 um2 over, mostly of the classifier (54,610 um2), the result path (29,007 um2) and clock and reset control (19,848 um2). Both were over from detailed placement on. No band segment is over its budget, and the fullest, the segment over K0 and the register gap, hold 77% of their capacity.

The band keeps within its budget only because placement moved tones away from their kernels. Of tone 0, 64,929 um2 lies over K1, tone 1 lies mostly over K4 and K5, and 80,278 um2 of tone 3 lies east of the kernels (the script's ``--matrix`` option gives each unit's area per zone). A kernel column that keeps both its tones needs 210,772 um2 (tones 0 and 6) or 214,259 um2 (tones 1 and 7) routed against 173,194 um2 usable, and is then over its budget by 37,578 or 41,065 um2.

Scan
----

Full scan with 16 chains, 12 on rx_clk, 2 on tx_clk and 2 on reg_clk, none crossing domains and none ending on a synchronizer's first stage. Flip-flops are swapped to scan types after the floorplan and stitched by location after global placement.

While ``scan_en`` is 1, every SRAM is deselected and no port reads or writes (``csb0``, ``csb1`` and ``web0`` high). The memory wrappers force this at the macro pins from the ``scan_en`` port, because the shifting flip-flops would otherwise drive random selects and write data into the macros. Their contents therefore survive a shift. In ``func`` case analysis holds ``scan_en`` at 0, so the gate only adds its own delay to the select and write enable paths. The scan shift simulation checks the three pins of every macro at each rising edge of its clocks while the chains shift.
