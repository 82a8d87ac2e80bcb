Interface of parakou_rru
========================

parakou_rru takes one feedline's complex baseband from the ADC capture block, integrates each of ``TONES`` tones against its kernel into one IQ point, labels every point, and plays conditional reset pulses on ``LINES = TONES/2`` drive lines. This document gives what is seen at the ports and registers. It is the reference for the testbench and the reference model. The figures assume the planned ``TONES = 8``.

Qubit ``q`` is read on tone ``q`` and driven on line ``q/2`` (rounded down). The even qubit of a line is its first qubit.

Ports
-----

Every port has a register next to its pin. Inputs are sampled on the rising edge of their clock, and outputs change only after a rising edge or at ``rst_n``, except ``seq_meas_valid`` and ``seq_meas_qubits``, which also fall as soon as an rx domain reset asserts.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - clock
     - meaning
   * - ``rx_clk``
     - 1
     - in
     - 
     - sample clock, 112.5 MHz, forwarded with the ADC data
   * - ``tx_clk``
     - 1
     - in
     - 
     - drive clock, 100 MHz
   * - ``reg_clk``
     - 1
     - in
     - 
     - register and result clock, 50 MHz
   * - ``rst_n``
     - 1
     - in
     - async
     - chip reset, active low
   * - ``adc_i``, ``adc_q``
     - 12 each
     - in
     - rx_clk
     - baseband sample, two's complement, one per cycle
   * - ``seq_trig_valid``
     - 1
     - in
     - rx_clk
     - trigger request
   * - ``seq_trig_ready``
     - 1
     - out
     - rx_clk
     - trigger can be accepted
   * - ``seq_trig_tag``
     - 8
     - in
     - rx_clk
     - tag, returned in the record
   * - ``seq_trig_set``
     - 2
     - in
     - rx_clk
     - calibration set used to classify
   * - ``seq_trig_reset``
     - 1
     - in
     - rx_clk
     - start active reset of the enabled qubits with this readout
   * - ``seq_meas_valid``
     - 1
     - out
     - rx_clk
     - re-measurement request, one cycle
   * - ``seq_meas_qubits``
     - ``TONES``
     - out
     - rx_clk
     - qubits that await re-measurement, valid with ``seq_meas_valid``
   * - ``drv_valid``
     - ``LINES``
     - out
     - tx_clk
     - line ``l`` carries pulse samples in this cycle
   * - ``drv_data``
     - ``64*LINES``
     - out
     - tx_clk
     - two complex samples per line, zero while not valid
   * - ``csr_req``
     - 1
     - in
     - reg_clk
     - register request
   * - ``csr_we``
     - 1
     - in
     - reg_clk
     - write when 1, read when 0
   * - ``csr_addr``
     - 16
     - in
     - reg_clk
     - word address
   * - ``csr_wdata``
     - 32
     - in
     - reg_clk
     - write data
   * - ``csr_ack``
     - 1
     - out
     - reg_clk
     - request done
   * - ``csr_rdata``
     - 32
     - out
     - reg_clk
     - read data, valid while ``csr_ack`` is high
   * - ``csr_err``
     - 1
     - out
     - reg_clk
     - the access failed, valid while ``csr_ack`` is high
   * - ``res_valid``
     - 1
     - out
     - reg_clk
     - a record is offered
   * - ``res_ready``
     - 1
     - in
     - reg_clk
     - the record is taken
   * - ``res_data``
     - 32
     - out
     - reg_clk
     - record
   * - ``scan_en``
     - 1
     - in
     - async
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - 1
     - in
     - async
     - test mode, 0 in functional mode
   * - ``scan_in``
     - 16
     - in
     - shift clocks
     - scan chain inputs
   * - ``scan_out``
     - 16
     - out
     - shift clocks
     - scan chain outputs, driven low until the chains are stitched

In line ``l``, ``drv_data[64*l+31 : 64*l]`` holds the even sample and ``drv_data[64*l+63 : 64*l+32]`` the odd one. Each complex sample or weight is a 32-bit word with I in bits 15 to 0 and Q in bits 31 to 16, both two's complement. ``drv_data`` of a line is 0 while its ``drv_valid`` is low, except in the cycle after a tx domain reset closes the drive port, where it can hold one more pair, the first pair of a pulse that was about to start, or an undefined word. The drive block takes a pair only with ``drv_valid`` high.

Triggers
--------

A trigger is accepted at a rising edge of ``rx_clk`` at which ``seq_trig_valid`` and ``seq_trig_ready`` are both high at the pins. Tag, set and reset flag are taken with it. Sample 0 of the readout is the ADC sample at the pins at the same edge, and the readout integrates ``LEN`` consecutive samples, where ``LEN`` is the value of READOUT_LEN at the accepting edge.

``seq_trig_ready`` is high exactly when all of the following hold: the rx domain is out of reset and not draining, no abort record is left to be written, the result FIFO's free entries exceed the readouts in flight, the descriptor queue has a free entry, and no readout integrates a sample at the accepting edge. A readout accepted at edge ``t`` integrates the samples at edges ``t`` to ``t+LEN-1``, so the next trigger can be accepted at edge ``t+LEN``. The descriptor queue holds two readouts and frees a readout's entry when its labels act (Active reset), so the trigger after next is accepted at edge ``t+LEN+TONES+23`` at the earliest. Back-to-back readouts therefore take exactly ``LEN`` cycles each when ``LEN`` is at least ``TONES + 23``, which every length meets at 8 tones and fewer. At ``TONES = 10``, readouts of 32 samples are accepted 32 and 33 cycles apart in turn.

Each accepted trigger yields exactly one record, in the order of acceptance: a result record, or an abort record if an rx domain reset cut the readout off. The holding registers take a readout's sums at the 13th rising edge after the edge at which its last sample was at the pins. This edge is the start of the feedback latency.

The re-measurement request ``seq_meas_valid`` is high for one cycle when one or more qubits have completed a reset pulse and await re-measurement. ``seq_meas_qubits`` names them. The port has no ready: the chip sequencer answers with a later trigger. Only a readout that is accepted after the request counts as that qubit's re-measurement.

Signal processing
-----------------

All arithmetic is two's complement and exact unless a shift is stated. ``>>>`` is an arithmetic shift right, which rounds toward minus infinity.

NCO. Tone ``t`` has a 32-bit phase ``p(n) = n * FREQ[t] mod 2^32`` for sample ``n`` of the readout, so the phase is 0 at sample 0. ``FREQ[t]`` is the value that the register holds when sample 0 reaches tone ``t``, after the third rising edge that follows the accepting edge. With ``k = p(n)[31:22]``, the NCO gives ``c = round(32767 * cos(2*pi*k/1024))`` and ``s = round(32767 * sin(2*pi*k/1024))``, as 16-bit values, with ``round`` taking halves away from zero.

Mixer. With the sample ``x = (xi, xq)`` from ``adc_i`` and ``adc_q``:

* ``mi = (xi*c + xq*s) >>> 13``
* ``mq = (xq*c - xi*s) >>> 13``

Both fit in 16 bits.

Kernel. Word ``n`` of kernel memory ``t`` is the weight ``w = (wi, wq)`` of sample ``n``:

* ``zi = mi*wi - mq*wq``
* ``zq = mi*wq + mq*wi``

Integration. The 40-bit accumulators sum ``zi`` and ``zq`` over samples 0 to ``LEN-1``, starting from 0 for each readout. Sums cannot overflow 40 bits. The point passed to the classifier is ``pi = sum_i >>> 16`` and ``pq = sum_q >>> 16``, each 24 bits.

Classification. Qubit ``q`` in calibration set ``s`` has two lines, ``k = 0`` and ``k = 1``, with 16-bit coefficients ``a_k``, ``b_k`` and ``c_k``:

* ``d_k = a_k*pi + b_k*pq + c_k * 65536``

The label is leaked (2) if ``d_1 >= 0``, else excited (1) if ``d_0 >= 0``, else ground (0). The coefficients of qubit ``q`` in set ``s`` lie in three words of the boundary memory from ``base = 32*s + 3*q``:

.. list-table::
   :header-rows: 1

   * - word
     - bits 31 to 16
     - bits 15 to 0
   * - ``base``
     - ``b_0``
     - ``a_0``
   * - ``base + 1``
     - ``a_1``
     - ``c_0``
   * - ``base + 2``
     - ``c_1``
     - ``b_1``

Sets 0 to 2 are the calibration sets. Set 3 uses words 96 to 127 in the same way. Words 128 to 255 are free for the host and are never read by the classifier.

Active reset
------------

The reset sequencer keeps, for each qubit, a state (idle, pulsing or measuring) and a count of pulse rounds. RESET_ENABLE and RETRY_LIMIT are read when a readout's record is staged, two ``rx_clk`` cycles before its labels act.

* A readout accepted with ``seq_trig_reset`` high starts active reset of each qubit that is enabled in RESET_ENABLE and idle. Ground leaves it idle. Excited requests a pi pulse, and leaked requests a 1-2 pulse followed by a pi pulse. Either request sets the count to 1 and the state to pulsing.
* When the requested pulse has been played to its end, or has been cut off by a tx domain reset, the qubit moves to measuring and ``seq_meas_valid`` names it. While both clocks run, ``seq_meas_valid`` rises within five ``rx_clk`` cycles after the ``tx_clk`` edge at which ``drv_valid`` falls at the pulse's end.
* A readout marks the qubits that are measuring just before its accepting edge. The qubit becomes measuring at the edge that drives ``seq_meas_valid`` high, so the first readout marked for it is one accepted at the next edge or later, at which the strobe is sampled high. Only a marked readout advances a qubit that is measuring. Ground ends the reset (idle). Excited or leaked requests the pulse as above, if the count is below RETRY_LIMIT, and increments the count. At the limit the qubit returns to idle and its failed bit in RESET_STATUS is set.
* When a pulse is requested for a qubit, that qubit's mark is cleared in every readout accepted so far, including one accepted in the same cycle. A readout that integrated while the pulse played can therefore never be taken as its re-measurement.
* Other readouts leave the qubit's state alone. A marked readout of a qubit that is no longer measuring acts only through its reset flag, as an unmarked one.
* A readout's labels act together in the sequencer at the edge at which its result record enters the result FIFO, ``TONES + 9`` ``rx_clk`` edges after the edge at which the holding registers took its sums (17 at ``TONES = 8``), or later while test mode holds ``released`` low. The descriptor queue frees the readout's entry at the same edge, and the readout counts as recorded from then on. The labels of a readout that gets an abort record never act.
* An rx domain reset clears the qubit states but not the failed bits or the marks. A request that a readout's labels made is dropped if the reset asserts before the request reaches the channel toward tx, two ``rx_clk`` edges after the labels act, and its qubit is left idle. If ``rx_clk`` stops after the edge at which the record was decided, ``TONES + 8`` edges after the holding edge, the record enters at the first edge back, inside the reset, with the failed bits and marks that its labels set and without pulses.
* RESET_ENABLE only gates the start of a reset. A qubit that ends at the retry limit is not restarted by the same readout.
* A leaked label makes one request, the 1-2 pulse followed by the pi pulse, with one completion and one count.

A qubit has at most one request in flight. After an rx domain reset, a qubit whose previous request is still open counts as pulsing until rx sees tx's answer to it, and then returns to idle without a re-measurement request. tx answers when the pulse has ended or has been cut off by a tx domain reset. An answer given while rx was stopped or in reset is seen within two ``rx_clk`` cycles after the rx domain reset ends, so the qubit is idle for every readout accepted after that reset. A request whose pulse was cut off by a stop of tx_clk stays open until tx has been released after its reset and has answered it, and a label that reaches the sequencer before rx sees that answer is not acted on. While ``rx_clk`` and ``reg_clk`` run and no stop of tx_clk is requested, tx answers such a request at most 290 ns after tx_clk's first edge back, and the request ends in rx at most 335 ns after that edge. The slowest partner, reg, sees tx's count move within four ``reg_clk`` cycles (80 ns, one sample lost to metastability included), tx sees that view within three ``tx_clk`` cycles (30 ns), the release follows 17 ``tx_clk`` cycles after the hold starts (one cycle to start it, 170 ns), the answer is registered one ``tx_clk`` cycle later (10 ns), and rx lowers the request and ends it within five ``rx_clk`` cycles (44.4 ns).

Drive lines
-----------

Each qubit has two pulse entries in the tx configuration, pi and 1-2, each giving a start pair ``S`` (0 to 255) and a length of ``L`` pairs (1 to 256). A pulse plays pairs ``S`` to ``S+L-1`` modulo 256, one pair per ``tx_clk`` cycle, and pair ``j`` is made of words ``2j`` (even sample) and ``2j+1`` (odd sample) of the line's pulse memory. A pulse starts at the ``tx_clk`` edge at which its line takes the request, and is in flight from that edge until its last pair has been driven. Its first pair is driven at the third edge after the start, and ``drv_valid[l]`` is then high for exactly the ``L`` cycles of the pulse. A 1-2 pulse and the pi pulse that follows it are played back to back, with no idle cycle between them. The entries are read when the line takes the request, both entries of a 1-2 then pi request included.

A pulse request that reaches tx while a stop of tx_clk is requested waits, and ends as cut off if tx is then reset. In test mode, where tx is not reset, the requests that waited play after the run request. They are let go together, and those of one line are served even qubit first. A request that reached its line before tx saw the stop request, including one that waits behind the playing pulse, is played before the gate closes. A line serves one request at a time, in the order in which the requests reach it. Requests of both qubits that reach an idle line in the same cycle are served even qubit first. A request that reaches a busy line waits. Between two pulses the line is idle for at least one cycle.

The first sample of a pulse appears at the drive port at most ``TONES + 11`` ``rx_clk`` plus 7 ``tx_clk`` cycles (19 and 7 at ``TONES = 8``) after the edge at which the holding registers took the readout that requested it, when the line is idle.

Results
-------

Records leave on ``res_valid``, ``res_ready`` and ``res_data``. A record is transferred at a rising edge of ``reg_clk`` at which ``res_valid`` and ``res_ready`` are both high. While ``res_valid`` is high and ``res_ready`` low, ``res_data`` holds.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31 to 30
     - kind
     - 0 result, 1 abort, 2 and 3 not used
   * - 29 to 28
     - set
     - calibration set of the trigger
   * - 27 to 20
     - tag
     - tag of the trigger
   * - 19 to 0
     - labels
     - two bits per qubit, qubit ``q`` in bits ``2q+1`` to ``2q``: 0 ground, 1 excited, 2 leaked, 3 no label

An abort record carries the trigger's tag and set, and 3 in every label field. In a result record, the fields of qubits at and above ``TONES`` are 3.

The result FIFO holds 16 records. While results are not taken, rx keeps accepting back-to-back triggers until the records of the readouts in flight would fill it, and then holds ``seq_trig_ready`` low. No record is ever dropped. A record offered at the port when the reg domain resets is withdrawn without a transfer and is offered again after the reset. ``res_valid`` falls at the edge at which the reg domain's ``released`` falls, or at the first or second edge after a late report, and ``res_data`` is 0 from the next edge. During a stop of ``reg_clk`` that a partner reports during the stop, the port keeps its values, and a record taken at the first edge back counts as transferred and is not offered again.

Register port
-------------

An access is a four-phase handshake on ``reg_clk``. The host raises ``csr_req`` with ``csr_we``, ``csr_addr`` and ``csr_wdata`` and holds them stable. The block starts an access at the second edge that samples ``csr_req`` high. It raises ``csr_ack`` one edge after the access is done, and only at an edge that samples ``csr_req`` high. ``csr_rdata`` and ``csr_err`` are valid while ``csr_ack`` is high. They are set when the answer is ready, at least one edge before ``csr_ack`` rises, are held while it is high, and are cleared at the edge after it falls. While test mode holds the domain's release low, an answer waits set with ``csr_ack`` low. It holds them until it sees ``csr_req`` low, then lowers ``csr_ack``, and the host may raise the next request when it sees ``csr_ack`` low. ``csr_rdata`` is 0 after a write or an error. A request that falls before ``csr_ack`` rises is withdrawn at the first edge that samples it low: ``csr_ack`` never rises for it, and a remote access that has not yet been sent to its domain is not sent. A withdrawn write that was already sent, or a local write, can take effect. After a withdrawn request the host keeps ``csr_req`` low for at least one rising edge of ``reg_clk`` before it raises the next one.

``csr_err`` is 1 when the address is not mapped, the register is read-only and was written, the domain that holds the address is stopped, in reset or stopped on request, the domain reset while it served the access, or the access could not be sent to its domain, or got no reply, within 1024 ``reg_clk`` cycles. The reply is timed from the edge at which the access is sent. An access to a stopped or resetting domain ends within 64 ``reg_clk`` cycles of the edge at which ``csr_req`` was seen. An access to a running domain waits for its reply. A request raised while the reg domain is in reset is started after its release.

In rx, READOUT_LEN, RESET_ENABLE, RETRY_LIMIT, RESET_STATUS and the boundary memory are served where the register crossing enters the domain, east of the tones, and each tone's FREQ, POINT_I, POINT_Q and kernel memory by the tone's own channel. An access to a tone travels from tone ``TONES-1`` towards tone 0 through one register per tone, and its reply comes back the same way, so its service time grows with the tone's distance from the crossing. The table gives the time from the ``rx_clk`` edge at which rx takes the request to the edge of its reply. Writes of READOUT_LEN, RESET_ENABLE, RETRY_LIMIT, RESET_STATUS and FREQ take effect one ``rx_clk`` cycle after the reply, before ``csr_ack`` rises.

.. list-table::
   :header-rows: 1

   * - access
     - ``rx_clk`` cycles
     - at ``TONES = 8``
   * - READOUT_LEN, RESET_ENABLE, RETRY_LIMIT, RESET_STATUS, and every access that fails in rx
     - 1
     - 1
   * - boundary memory
     - 5
     - 5
   * - FREQ, POINT_I or POINT_Q of tone ``t``
     - ``2*(TONES-t) + 2``
     - 4 to 18
   * - kernel memory of tone ``t``
     - ``2*(TONES-t) + 6``, and one more for a write that meets a readout's read of the same word
     - 8 to 22, or 23 with the wait

The longest in rx, ``2*TONES + 7`` cycles (240 ns at 10 tones), lies far inside the 1,024-cycle timeout.

In tx, the reply to a pulse-entry access, to a pulse-memory write whose slot is free and to every access that fails in tx comes one ``tx_clk`` cycle after tx takes the request, and to a pulse-memory read of a line that does not play four cycles after. Pulse-entry writes and posted pulse-memory loads take effect one ``tx_clk`` cycle after the reply, before ``csr_ack`` rises. A pulse-memory readback waits for one pulse sequence on its line at most, which is one request of at most a 1-2 pulse and a pi pulse of 256 pairs each: the sequence that plays when tx takes the request, or one that a request reaching the idle line before the read is issued starts. Once the readback has met its line playing, and while tx is released, no new pulse starts on that line. The read is issued as soon as the line no longer plays and a posted write that waits in its slot has been written, tx answers it at most 515 ``tx_clk`` cycles (about 258 ``reg_clk`` cycles) after taking the request, and the pulse requests held meanwhile start at the edge after the answer. The other tx registers are then served as usual.

From the edge at which the block starts an access to a running domain to the edge at which ``csr_ack`` rises, the register crossing adds 5 ``reg_clk`` cycles and 5 cycles of the serving domain to these service times, and the wait for the first edge of each clock at its two synchronizers. The block sends an access at the edge after the one at which it starts it. rx or tx takes the request at its fourth edge after that and raises the crossing's acknowledge at its second edge after the reply, and ``csr_ack`` rises at the fifth ``reg_clk`` edge after the acknowledge. A synchronizer whose first stage misses the change adds one cycle of its clock.

Address map
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - domain
     - contents
   * - 0x0000 to 0x0004
     - reg
     - identification, status, clock control, counters
   * - 0x1000 to 0x1003, 0x1010 to 0x1010 + TONES - 1, 0x1020 to 0x1020 + 2*TONES - 1
     - rx
     - readout configuration and points
   * - 0x2000 to 0x2000 + 2*TONES - 1
     - tx
     - pulse entries
   * - 0x4000 + 0x100*t + w
     - rx
     - kernel memory of tone ``t``, word ``w`` (0 to 255)
   * - 0x5000 + w
     - rx
     - boundary memory, word ``w`` (0 to 255)
   * - 0x6000 + 0x200*l + w
     - tx
     - pulse memory of line ``l``, word ``w`` (0 to 511)

Every other address, and a tone or line at or above ``TONES`` or ``LINES``, is not mapped.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ID
     - R
     - 0x7272_0408
     - bits 31 to 16: 0x7272; 15 to 8: ``LINES``; 7 to 0: ``TONES``
   * - 0x0001
     - STATUS
     - R
     - 
     - bit 0: rx clock running; 1: tx clock running; 2: rx serves accesses; 3: tx serves accesses; 4: rx stopped on request; 5: tx stopped on request; 12 to 8: records in the result FIFO as seen from reg. Bits 0 to 3 are reg's view. Bits 0 and 1 fall when reg's own monitor finds the clock stopped, 280 to 300 ns after its last edge. Bit 2 is bit 0 AND rx's ``released`` seen through a two-flop synchronizer on ``reg_clk``, and bit 3 the same for tx, so they can read 1 while the domain is already in reset, and an access made then ends with ``csr_err``.
   * - 0x0002
     - CLOCK_CONTROL
     - RW
     - 0
     - bit 0: stop rx_clk; bit 1: stop tx_clk. Writing 1 requests a stop, writing 0 a run
   * - 0x0003
     - RESET_COUNT
     - R
     - 0
     - bits 7 to 0: rx domain resets; 15 to 8: tx domain resets; 23 to 16: reg domain resets after its own stop. Each counts modulo 256, and the release from ``rst_n`` is not counted. A stop while the domain is still in reset, or while it is stopped on request, extends that reset and is not counted again. In test mode, where no domain reset is asserted, each hold of ``released`` after a stop or a requested stop is counted.
   * - 0x0004
     - SCRATCH
     - RW
     - 0
     - 32 bits kept for the host
   * - 0x1000
     - READOUT_LEN
     - RW
     - 256
     - bits 8 to 0: samples per readout; a field value below 32 is stored as 32, above 256 as 256
   * - 0x1001
     - RESET_ENABLE
     - RW
     - 0
     - bit ``q``: active reset of qubit ``q``
   * - 0x1002
     - RETRY_LIMIT
     - RW
     - 3
     - bits 3 to 0: most pulse rounds per reset; 0 is stored as 1
   * - 0x1003
     - RESET_STATUS
     - RW1C
     - 0
     - bit ``q``: qubit ``q`` not idle (read-only); bit ``16+q``: reset of qubit ``q`` ended at the retry limit, cleared by writing 1
   * - 0x1010 + t
     - FREQ
     - RW
     - 0
     - NCO frequency word of tone ``t``
   * - 0x1020 + 2t
     - POINT_I
     - R
     - 0
     - bits 39 to 8 of tone ``t``'s last I sum, from the last readout that reached the holding registers, which can be one that was then aborted. 0 after an rx domain reset until the next readout's sums are taken.
   * - 0x1021 + 2t
     - POINT_Q
     - R
     - 0
     - bits 39 to 8 of tone ``t``'s last Q sum
   * - 0x2000 + 2q
     - PI_PULSE
     - RW
     - 0
     - bits 7 to 0: start pair; 15 to 8: length in pairs less one
   * - 0x2001 + 2q
     - EF_PULSE
     - RW
     - 0
     - the 1-2 pulse, as PI_PULSE

Bits that a register does not define read 0 and ignore writes. Memory words read back what was last written. A write to a kernel, boundary or pulse memory is a whole 32-bit word.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a kernel or boundary word is written while a readout reads that memory
     - the write completes. Each word that the readout reads is the old or the new one, and the order is free. The write is delayed by one cycle where it would meet a read of the same word.
   * - READOUT_LEN is written during a readout
     - the readout keeps the length taken at its accepting edge
   * - FREQ is written while a trigger is accepted
     - a write acknowledged before the accepting edge applies to the readout, and one whose ``csr_req`` rises after that edge does not. A write whose ``csr_req`` rose before the accepting edge and whose ``csr_ack`` rises after it may apply or not, so a write acknowledged after the acceptance can still apply. In rx, the write applies if it is taken into the tone's register at or before the third ``rx_clk`` edge after the accepting edge.
   * - FREQ is written during a readout
     - the readout keeps the value that it took when its sample 0 reached the tone
   * - a pulse-memory word is written while its line plays
     - the word is posted into the line's write slot and acknowledged at once, and written in the first cycle in which the line leaves its port 0 idle. The playing pulse uses the old word. A pulse that waits behind the playing one uses the old or the new word, and the order is free. A second write while the slot is full waits until the slot is written.
   * - a pulse memory is read while its line plays or has requests waiting, or a request reaches the idle line while a read waits to be issued
     - the pulse goes first, and the read waits for that one sequence at most. The line's requests that wait or arrive meanwhile start after its answer (Register port). It returns the word as last written.
   * - both qubits of a line request a pulse
     - served one after the other, as under Drive lines
   * - a pulse entry is written while its pulse plays
     - the request that the line has taken keeps the entries read then, so the pi pulse of a 1-2 then pi request keeps its entry too
   * - an access reaches a domain that stops or resets before replying
     - ``csr_err``. Whether a write in flight took effect is not defined.
   * - a trigger meets a stop request for rx_clk
     - a trigger accepted at or before the edge at which rx sees the request is drained like any other

Clock stops and domain resets
-----------------------------

Each of the three domains can stop at any time, unannounced, while the others run. rx_clk and tx_clk can also be stopped on request through CLOCK_CONTROL: the domain then refuses new work, finishes the readouts and records or the pulses and posted writes that it holds, and only then closes its clock gate. Its registers are served while it drains. STATUS shows the stop. Writing 0 opens the gate again.

A pause of a clock under 100 ns is not a stop, and its domain carries on. When a running partner has seen no edge of a clock for 133 ns (a monitor in rx), 130 ns (in tx) or 160 ns (in reg), it asserts that domain's reset. This happens at most 250 ns after the last edge. ``seq_meas_valid`` falls with the reset. The handshake outputs ``seq_trig_ready``, ``res_valid``, ``csr_ack`` and ``drv_valid`` change only at edges of their own clock, so that the neighbour and the block always count the same transfers. They fall at the first edge of the domain's clock after the finding, or at the second when the finding lands just before an edge, and the data outputs are 0 from the edge after (``drv_data`` and ``res_data``) or are valid only with their acknowledge (``csr_rdata``, ``csr_err``). During a stop the neighbour's clock is the stopped clock, so these outputs keep their values through the stop and fall at the first edge back. A transfer at that edge counts on both sides: a trigger taken there is queued and gets an abort record, a record taken there is not offered again, and an access acknowledged there is complete. The domain's root gate closes at the third or fourth edge of its own clock after the finding, counted from the return when the clock was stopped. A finding that comes while the domain is still held after an earlier reset, before it was released, leaves the gate as it is, open or closed, and the domain stays in reset. A stop of 145 ns or more always resets the domain when a partner runs through it, and one between 100 and 145 ns may. When the clock returns, the domain is released once every running partner has seen it run, and it then serves as after any domain reset. A domain stopped on request keeps its clock, and its monitors report a partner's stop as a running domain's do. The first clock to return after all three have stopped runs on alone.

The edges after a return are counted from 1. A domain that is reset for a stop has its handshake outputs low after its fourth edge back at the latest, and its data outputs at 0 one edge later. The reset is already in place at the return, and the domain takes no step, when a partner that ran through the stop reported it first. That is always the case for a stop of 165 ns or more while rx or tx runs, and of 225 ns or more while only reg runs. When the reset comes later, because the report came after the return or no partner watched the domain during its stop (its partners were stopped, in their own reset after a stop, or paused shortly before), the first and second edges back can be steps, with these outcomes.

A report that lands between the return and the third edge back asserts the domain reset at an arbitrary point of a cycle. No kept state is left torn by it (specification, Kept state at a domain reset). Every configuration word, pulse entry, posted write, record and handshake takes its step whole or not at all, and the rules of this document hold with one widening. At the edge that such a report reaches first, two port flip-flops can each take their old or new value, so ``drv_data``, ``res_data`` and ``csr_rdata`` can hold a word, or an undefined one, for one edge more after their handshake output has fallen. No transfer takes that word, since the handshake output is already low. What remains is the metastability of single flip-flops, whose estimate the specification gives.

.. list-table::
   :header-rows: 1

   * - port
     - outcome at the first and second edges back
   * - ``seq_trig_ready``
     - a trigger accepted at the first to fourth edge back yields an abort record
   * - ``seq_meas_valid``
     - can be high for one cycle for each completion seen at these edges. The rx reset then returns the named qubits to idle.
   * - ``drv_valid``, ``drv_data``
     - a pulse that its line took before the stop can show one or two more pairs, or its first one or two pairs, and then ends. It counts as cut off by the stop. A request that a line takes at or after the first edge back never plays, and completes as cut off.
   * - ``csr_ack``
     - can rise at the first or second edge back, only for the access that was in flight when ``reg_clk`` stopped and only if ``csr_req`` is still high at that edge. An access whose request fell during the stop is withdrawn at the first edge back. A host that was reset during the stop keeps ``csr_req`` low until the first edge back has passed.
   * - ``res_valid``, ``res_data``
     - a record can be offered. One taken at the second or third edge back counts as transferred and is not offered again. One not taken is offered again after the reset.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps
   * - ``rst_n``
     - everything, the configuration and counters included
     - memory contents
   * - rx domain
     - readouts in progress, points, classifier, reset sequencer state (the failed bits of RESET_STATUS are kept), re-measurement requests
     - configuration, the descriptor queue, the trigger port register and ``seq_trig_ready``, the result FIFO, the pulse handshakes
   * - tx domain
     - pulses in progress and waiting
     - pulse entries, posted writes, the pulse handshakes, the drive port registers
   * - reg domain
     - an access in progress (its answer and ``csr_ack`` are withdrawn), the record offered at the result port (withdrawn and offered again)
     - CLOCK_CONTROL, SCRATCH, counters, the result FIFO's records, the result and register port registers

After an rx reset, rx writes one abort record for each readout that it had accepted and not recorded, oldest first, before it accepts a trigger. A pulse is never replayed, and is cut short only when tx_clk stops while it is in flight or tx is reset. A pulse taken at one of the last two edges before a stop can therefore be cut off after a pair or two driven at the first edges back, while tx_clk runs. A posted pulse-memory write is never lost.

``rst_n`` must be low for at least 100 ns. It clears every flip-flop asynchronously and needs no clock edge, so this length only covers the spread of the reset trees. After ``rst_n`` rises, each domain leaves reset after 21 cycles of its own clock. A domain reset lasts at least 19 cycles of its own clock, and at least until each running domain's monitor has seen the clock run.

In the ``shift`` mode (``test_mode`` and ``scan_en`` high) every clock gate is open and every asynchronous reset follows ``rst_n``. While ``scan_en`` is high no memory is read or written, so the kernel, boundary and pulse memories keep their contents through a shift. A capture (``scan_en`` low with ``test_mode`` high) can still access them.

With ``test_mode`` high and ``scan_en`` low the clock gates also stay open and every reset follows ``rst_n``, so a clock stop or a requested stop resets no domain. The outputs of a stopped domain hold their values until its clock returns, and a pulse in flight when tx_clk stops plays to its end. After a stop, own-stop detection or a partner's finding lowers the domain's ``released`` at the third edge back and holds it low for at least 17 cycles while its logic runs on. ``seq_trig_ready`` can still be high at the first three edges back, and a trigger accepted there is served as any other. While ``released`` is low, ``seq_trig_ready`` is low, a record offered at the result port is withdrawn and offered again later, ``csr_ack`` does not rise, no access, pulse request or record is started or completed, and work that meets the window waits for it to end. STATUS still shows a stopped clock and a domain stopped on request.
