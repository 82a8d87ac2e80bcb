Chip integration of parakou_rru
===============================

parakou_rru is delivered as a hard block of 4,002.0 by 1,335.5 um in sky130hd with its 13 SRAM macros inside. The chip holds four identical instances, one per readout feedline. Each instance takes its feedline's ADC samples at the west edge, drives its four drive lines at the east edge, exchanges triggers with the chip sequencer at the north edge and is served by the host interface at the south edge. No input, strap or view differs between instances, so the host tells them apart by its own address decoding (ID reads 0x7272_0408 in each).

Release 1.4 (commit 9566c13) is signed off: its ``make signoff`` from a clean clone ended SIGNOFF PASS in both modes at ss and ff, with every own check passing and one own check's miss listed (run record Release run). Against release 1.3 it keeps the outline, the pin placement and orders, the constraints and the macro placement. Its RTL bounds a pulse-memory readback by one pulse sequence and lets a readout's labels act only with its result record, and its tx_clk tree starts from a trunk at the centre of its sinks. Release 1.3 changed the RTL so that a late absent report leaves no kept register torn, and what that changes at the ports is given under Known limits. Unless the known limits below say otherwise, the figures of this document still come from runs on the routed layout of release 1.0, commit 2e61990, built from a clean clone by ``make signoff``, and are named as follows.

.. list-table::
   :header-rows: 1

   * - name used here
     - run
   * - sign-off run
     - the whole sign-off run on the layout of commit 2e61990 (``signoff run --record`` within ``make signoff``), SIGNOFF OPEN with 28 checks passed and the slack check open
   * - clock check
     - ``make check-clocks`` within the same ``make signoff``, at the slow and fast corners in both modes
   * - stitching report
     - the scan stitching stage's report of the same build (``scan_stitch.log``), read for the scan chains

Placement
---------

The outline is 4,002.0 by 1,335.52 um (5.34 mm2). The core lies 5.06 um inside the west and east edges and 5.44 um inside the south and north edges, and the block's cells and macros stay within it. Every instance is placed unrotated and unmirrored (R0), because each edge faces one neighbor. The north edge lies against the flux-bias block and the south edge against the host interface.

.. list-table::
   :header-rows: 1

   * - edge
     - neighbor
     - ports
     - pins, layer
     - pin span (um)
   * - west
     - ADC capture block
     - ``adc_i``, ``rx_clk``, ``adc_q``
     - 25, met3
     - y 666.06 to 698.70, ``rx_clk`` at y 682.38
   * - east
     - drive block
     - ``drv_valid``, ``drv_data``, ``tx_clk``
     - 261, met3
     - y 505.58 to 859.18, ``tx_clk`` at y 682.38
   * - north
     - flux-bias block, with the chip sequencer's trigger lines
     - ``seq_trig_*``, ``seq_meas_*``
     - 22, met2
     - x 3,204.13 to 3,223.45
   * - south
     - host interface
     - ``csr_*``, ``res_*``, ``reg_clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 154, met2
     - x 1,590.45 to 1,731.21, ``reg_clk`` at x 1,668.65

Pins sit on the outline at a pitch of 1.36 um on met3 and 0.92 um on met2, in the order of the pin order files (Hand-off views). The north pins lie in the 60 um gap between kernel memory K5 and pulse memory P0, and the south pins on the 193.1 um between the boundary memory and the place of P1 in release 1.1. Since release 1.2 the gap itself is 117.1 um wide, so 65 south pins (``csr_rdata[31:1]``, ``res_valid``, ``res_ready``, ``res_data``) face P1's south strip, with no change to their places. The chip must leave room outside each pin span for its wires to reach the pins on their own layer.

Signals route on met1 to met4 and the grid uses met5 for its straps only. The sign-off run found no net above met4 and no signal wire on met5. The chip places no cell inside the outline and routes nothing on met1 to met4 over it. Above the block only met5 is free for the chip, in the 24.0 um gaps between the block's straps. met5 is the kit's top metal, so nothing else is left above it.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. Each rail has 24 horizontal met5 straps, 3.2 um wide, which span the full width of the outline from x 0 to 4,002.0 um. ``VDD`` straps are centred at y = 59.84 + 54.4k um and ``VSS`` straps at y = 32.64 + 54.4k um (k = 0 to 23), so the rails alternate every 27.2 um and each has 76.8 um of met5 across the height. Below them lie met4 straps of 1.6 um every 27.2 um and the met1 rails, and the SRAM rings are joined from the met5 straps.

The grid is fed only at the west and east ends of its straps, 48 points per rail, listed in the power settings of the sign-off configuration (``signoff/parakou_rru.power.toml``, x = 1.0 and 4,001.0 um at each strap's height). The chip connects its grid to every strap at both ends, for example by continuing its own met5 straps at the same heights across the west and east edges.

.. list-table::
   :header-rows: 1

   * - figure (sign-off run)
     - VDD
     - VSS
   * - current over the workload's window
     - 188.8 mA
     - 188.8 mA
   * - fed at the west ends, at the east ends
     - 98.0 mA, 90.8 mA
     - 95.8 mA, 93.0 mA
   * - largest current at one feed point
     - 11.3 mA (west end, y 277.44)
     - 9.8 mA (west end, y 1,066.24)
   * - worst static IR drop
     - 1.57% (28.3 mV)
     - 1.53% (27.5 mV)
   * - average static IR drop
     - 18.1 mV
     - 17.2 mV

The current is the sign-off run's power of 339.8 mW at the typical corner (tt, 25 C, 1.80 V) divided by 1.80 V. The power is averaged over the window of sustained traffic in the testbench's ``workload`` run (249,105 to 285,505 ns), and the IR drop is solved with ideal supplies at the 48 feed points of each rail. The currents at the feed points are those of the end segments of the met5 straps in the IR solution, and the average drop is the solver's own figure. The SRAMs take 134.4 mW of the total, as their typical Liberty view and the assumed 5 mW per 256x32 and 7 mW per 512x32 macro give it, and the activity comes from a simulation without cell delays, so power, current and IR drop are estimates. Four instances draw 755.1 mA per rail. The current at the slow corner (1.60 V) has not been measured.

The specification's limit of 3% static drop per rail is shared between the chip and the block, since their drops add. The block takes 1.57% of VDD and 1.53% of VSS, so the chip's grid must hold its own static drop to the strap ends within 1.43% on VDD and 1.47% on VSS (25.7 and 26.5 mV at 1.80 V).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - entry
     - root gate (location in um)
     - stop request
   * - ``rx_clk``
     - 8.888 ns
     - forwarded by the ADC capture block with its data
     - west, mid-height
     - ``u_clock_reset_control.u_rx.u_root_gate.u_cell`` (1,778.82, 628.32)
     - CLOCK_CONTROL bit 0
   * - ``tx_clk``
     - 10.0 ns
     - the drive block's PLL
     - east, mid-height
     - ``u_clock_reset_control.u_tx.u_root_gate.u_cell`` (3,474.38, 530.40)
     - CLOCK_CONTROL bit 1
   * - ``reg_clk``
     - 20.0 ns
     - chip control
     - south, in the register pin gap
     - ``u_clock_reset_control.u_reg.u_root_gate.u_cell`` (2,478.94, 236.64)
     - none

The three clocks are asynchronous to each other and to the other instances. Each root gate is a clock gate cell (``sky130_fd_sc_hd__sdlclkp_2`` for ``rx_clk``, ``sky130_fd_sc_hd__sdlclkp_4`` for the others in the routed layout) whose enable register runs on the ungated clock, so the pin keeps its load while the gate is closed. The Gray counts and clock monitors also run on the ungated clock.

The block's trees are built inside it, so the chip balances its neighbors against the block's insertion delay. Every port budget except the ADC's counts from the mean clock arrival at the block's registers, the reference that the constraints take, and the neighbor's registers on that interface should see their clock at that time. The table gives the arrivals at the flip-flop clock pins of release 1.4 in the functional mode, read by ``make check-clocks`` on the final stage's extraction of each corner (the kit's maximum RC rules at ss and minimum rules at ff, as sign-off extracts them).

=========  ====================  ==========  ====================  ==========
clock      ss, flip-flops (ns)   ss, mean    ff, flip-flops (ns)   ff, mean
=========  ====================  ==========  ====================  ==========
rx_clk     3.953 to 4.299        4.138       1.424 to 1.594        1.545
tx_clk     3.415 to 3.772        3.627       1.233 to 1.341        1.317
reg_clk    1.645 to 1.728        1.683       0.607 to 0.650        0.623
=========  ====================  ==========  ====================  ==========

With the 26 macro clock pins the insertion delay at ss is 3.920 to 4.299 ns for ``rx_clk``, 3.415 to 3.772 ns for ``tx_clk`` and 1.645 to 1.728 ns for ``reg_clk``, with skews of 0.379, 0.357 and 0.084 ns, and at ff 1.424 to 1.594, 1.233 to 1.341 and 0.607 to 0.650 ns. The arrivals are the same in the shift mode.

``rx_clk`` is source-synchronous with ``adc_i`` and ``adc_q``. Their budget counts from the rising edge of ``rx_clk`` at its pin. The samples must be valid at the pins within 4.0 ns of that edge and stay valid until the next one. The chip routes ``rx_clk`` and the 24 data bits from the ADC capture block as one matched group to hold that relation at the block's pins. Inside, the capture registers' hold is met against the tree's own insertion delay.

A stop of ``rx_clk`` or ``tx_clk`` is requested by writing 1 to its bit of CLOCK_CONTROL (0x0002) and a run by writing 0. STATUS (0x0001) shows whether each clock runs, whether its domain serves accesses and whether it is stopped on request. ``reg_clk`` cannot be stopped on request. The clock monitors also close a root gate, ``reg_clk``'s included, when they find its clock stopped (The stop contract).

Reset and test
--------------

.. list-table::
   :header-rows: 1

   * - input
     - functional mode
     - shift mode
   * - ``rst_n``
     - chip reset, asynchronous, active low, bounded by 8.888 ns to every reset synchronizer
     - driven by the tester like a scan input, 20 ns budget, reaches every asynchronous reset directly
   * - ``scan_en``
     - held at 0
     - 1, scan flip-flops take ``SCD`` and every SRAM is deselected
   * - ``test_mode``
     - held at 0
     - 1, every clock gate is open and every asynchronous reset follows ``rst_n``

``rst_n`` must be low for at least 100 ns. It clears every flip-flop, the configuration included, and keeps the memory contents. After it rises, each domain leaves reset after 21 cycles of its own clock (186.6 ns on ``rx_clk``, 210 ns on ``tx_clk``, 420 ns on ``reg_clk``). A domain reset that follows a clock stop lasts at least 19 cycles of its own clock (168.9, 190 and 380 ns) and at least until every running domain's monitor has seen the clock run again. The sign-off run met recovery and removal on every asynchronous reset pin in both modes at every corner.

The block has 16 scan chains. Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``, stays within one clock domain and shifts on that domain's clock pin. The lengths below are those of the stitching report. They add up to the 16,730 flip-flops of the routed netlist, and per clock to the flip-flop clock pins that the sign-off run times on each clock (14,642 on ``rx_clk``, 1,517 on ``tx_clk`` and 571 on ``reg_clk``). ``make scan-sim`` on the netlist written from the routed layout passed all 16 chains at these lengths and found every SRAM deselected through the shift.

=========  =========  ====================================
chains     clock      flip-flops per chain
=========  =========  ====================================
0 to 7     rx_clk     1,217 each, 1,216 in chains 0 and 6
8 to 11    rx_clk     1,218, 1,223, 1,228, 1,239
12, 13     tx_clk     774, 743
14, 15     reg_clk    260, 311
=========  =========  ====================================

In shift every clock runs at 40 ns (25 MHz), so a full load of the longest chain takes 1,239 cycles, 49.6 us. The chains do not cross domains, and the three shift clocks need no phase relation. ``scan_in`` and ``scan_out`` have 20 ns each way, counted from the mean arrival at the port registers of the chain's clock, the functional ports keep their functional budgets (the ADC's then counts from the mean arrival too), and setup uncertainty is 1.2 ns. In the functional mode ``scan_in`` must be held still and ``scan_out`` is not read, so both are bounded only by 8.888 ns.

While ``scan_en`` is 1 every SRAM is deselected, with ``csb0``, ``csb1`` and ``web0`` held high by the memory wrappers, so no memory is read or written and the kernel, boundary and pulse memories keep their contents through a shift. A capture cycle (``scan_en`` 0, ``test_mode`` 1) can still access them.

Interfaces
----------

Each input is driven by a ``sky130_fd_sc_hd__buf_2`` and each output loaded with 15 fF in both modes, and the chip's real drivers and loads are timed with the hand-off models. Every port has a buffer at its pin and a register beside it. A budget is the time given to the neighbor outside the block, with a minimum of 0 ns each way, and the slacks show what remains inside the block (sign-off run, functional mode).

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget
     - register beside the pins
     - setup slack at ss, hold slack at ff
   * - ``adc_i``, ``adc_q``
     - rx_clk
     - in 4.0 ns, from ``rx_clk`` at its pin
     - ``u_rx_core.u_adc_capture.port_i``, ``port_q``
     - 0.125, 0.425 ns
   * - ``seq_trig_*`` in, ``seq_trig_ready``, ``seq_meas_*`` out
     - rx_clk
     - 4.4 ns each way
     - ``u_rx_core.u_readout_controller`` (trigger registers, ``seq_trig_ready``), ``u_rx_core.u_reset_sequencer`` (``seq_meas_*``)
     - 0.289 in and 1.205 out, 0.206 ns
   * - ``drv_valid``, ``drv_data``
     - tx_clk
     - out 4.5 ns
     - ``u_tx_core.gen_line[l].u_player.drv_valid``, ``drv_data``
     - 3.308, 0.252 ns
   * - ``csr_*``
     - reg_clk
     - 9 ns each way
     - ``u_register_port`` (``req_q``, ``we_q``, ``addr_q``, ``wdata_q``, ``csr_ack``, ``csr_err``, ``csr_rdata``)
     - 5.564, 0.108 ns
   * - ``res_valid``, ``res_data`` out, ``res_ready`` in
     - reg_clk
     - 9 ns each way
     - ``u_result_port`` (``res_valid``, ``res_data``), ``u_result_fifo`` read pointer for ``res_ready``
     - 4.416, 0.353 ns

The handshakes are given in full in the interface document (Interface of parakou_rru, sections Triggers, Drive lines, Results and Register port).

* Trigger (north). A trigger is accepted at a rising edge of ``rx_clk`` at which ``seq_trig_valid`` and ``seq_trig_ready`` are both high, and tag, set and reset flag are taken with it. Among other conditions, ``seq_trig_ready`` is low while rx is in reset, draining, writing abort records or out of result credits.
* Re-measurement (north). ``seq_meas_valid`` is high for one cycle with ``seq_meas_qubits`` and has no ready. The chip sequencer answers with a later trigger.
* Drive samples (east). ``drv_valid[l]`` is high for exactly the cycles of a pulse on line ``l``, and ``drv_data[64*l+63 : 64*l]`` carries two complex samples, zero while not valid. There is no back-pressure.
* Register port (south). An access is a four-phase handshake on ``reg_clk``. The host holds ``csr_req`` and its fields until ``csr_ack`` rises with ``csr_rdata`` and ``csr_err``, and the block holds those until ``csr_req`` falls.
* Results (south). A record moves at a rising edge of ``reg_clk`` at which ``res_valid`` and ``res_ready`` are both high, and ``res_data`` holds while it waits.

The stop contract
-----------------

Any clock can stop at any time while the others run, for example during an ADC recalibration or a relock of the drive PLL. The behaviour below is that of the parakou_rru specification (Clock monitors, Resets) and the interface document (Clock stops and domain resets). A pause under 100 ns is not a stop and the domain carries on. A stop of 145 ns or more always resets the domain when a partner runs through it, and one between 100 and 145 ns may. A running partner finds the stop after 133 ns without an edge (a monitor in rx), 130 ns (in tx) or 160 ns (in reg), closes the domain's root gate and asserts its domain reset. This happens at most 250 ns after the last edge. ``seq_meas_valid`` falls with the reset. The handshake outputs ``seq_trig_ready``, ``res_valid``, ``csr_ack`` and ``drv_valid`` change only at edges of their own clock, so the neighbour and the block always count the same transfers: they keep their values while the clock is stopped and fall at its first edge back, or at the first or second edge after a report that lands after the return. A transfer at that edge counts on both sides. A trigger taken there gets an abort record, a record taken there is not offered again, and an access acknowledged there is complete. ``drv_data`` can show one more pair or an undefined word in the cycle after ``drv_valid`` falls, and ``csr_rdata`` and ``csr_err`` are valid only while ``csr_ack`` is high. When the clock returns, the domain leaves reset after the lengths under Reset and test and then serves as after any domain reset. A stop requested through CLOCK_CONTROL first drains the domain and then closes its gate. The ADC capture block drives only inputs and sees no change, and its samples are ignored while rx is in reset.

.. list-table::
   :header-rows: 1

   * - event
     - north (chip sequencer)
     - east (drive block)
     - south (host)
   * - ``rx_clk`` stops
     - triggers and re-measurement requests stop. Each readout accepted and not yet recorded gets one abort record, oldest first, when rx leaves reset, and ``seq_trig_ready`` stays low until they are written
     - pulses already playing run to their end. No pulse is replayed
     - records already in the result FIFO are still offered. An access to an rx register or memory returns ``csr_err`` within 64 ``reg_clk`` cycles
   * - ``rx_clk`` stop requested
     - ``seq_trig_ready`` falls, the open readouts finish and their result records are written, then rx stops without abort records
     - as above
     - as above once stopped, and STATUS shows rx stopped on request
   * - ``tx_clk`` stops
     - triggers and results continue at full rate. A qubit whose pulse was cut off is named by ``seq_meas_valid``
     - a playing pulse is cut short and ``drv_valid`` falls. No pulse is replayed
     - an access to a pulse entry or pulse memory returns ``csr_err`` within 64 ``reg_clk`` cycles. A posted pulse-memory write is kept
   * - ``tx_clk`` stop requested
     - a pulse request that reaches tx after the request ends as cut off and its qubit is named by ``seq_meas_valid``
     - the pulses in progress and the posted writes finish, then tx stops
     - as above once stopped, and STATUS shows tx stopped on request
   * - ``reg_clk`` stops
     - triggers continue at full rate until the 16 records of the result FIFO are spoken for, then ``seq_trig_ready`` stays low
     - unaffected
     - ``csr_ack`` and ``res_valid`` keep their values through the stop and fall at the first edge back, and an access in progress is cleared. No record is dropped. One taken at the first edge back is not offered again, and one not taken is offered again

The sign-off run's testbench stopped and restarted each clock at least 23 times in its ``workload`` run, and an access to a stopped domain ended in 20 ``reg_clk`` cycles against the limit of 64.

Known limits
------------

* In release 1.4 setup at ss in the functional mode is met with +0.298 ns on rx, +0.725 ns on tx and +4.002 ns on reg, hold at ff with +0.111 ns, and no pin is over a slew, capacitance or fanout limit at ss, tt or ff (sign-off run of release 1.4). The worst rx and tx paths end at SRAM read captures, so those two figures are estimates. Release 1.3 had +0.199, +0.169 and +4.266 ns, and release 1.2 +0.110, +1.000 and +3.361 ns.
* Release 1.3's clock check read its wires on the flow platform's generic RC rules. Read on the kit's maximum rules, as sign-off extracts the slow corner, that layout had 0.736 ns of ``tx_clk`` skew, over the 0.6 ns limit (run record Clock trees on the slow corner's extraction). Release 1.4 gives ``tx_clk`` a trunk buffer at the centre of its gated sinks and checks on the final extraction of each corner, and every tree is within its limits (table above). The chip should balance against the release that it takes.
* The ADC capture registers stay on the full ``rx_clk`` tree. The ADC budget counts from ``rx_clk`` at its pin, so their hold is met against the tree's whole insertion delay with delay cells on each bit, and setup at ss keeps only 0.125 ns (sign-off run). Clocking them from an early tap near the west pin needs an RTL stage and was not made (ADC capture paths, Decision).
* The SRAMs have a typical view only. Their timing at ss and ff is that view derated by 10%, so the hand-off models are estimates wherever a path meets a macro, and power and IR drop are estimates as given under Power. Scaled by 2.10 at ss instead, the slow-to-typical clock-to-output ratio of the kit's own flip-flop, the tx read captures still meet (+0.312 ns) and K6's port 0 readback capture misses by 0.074 ns, a listed miss of ``make check-sram-derate``.
* A stop that a partner reports only after the clock has returned asserts the domain reset at once, at an arbitrary point of the cycle, while the gated clock still runs. Since release 1.3 no kept register is torn by it: each steps whole or not at all on a single decision flip-flop, and the port handshake outputs change only at clock edges (parakou_rru specification, Kept state at a domain reset). Against release 1.2, the ports change as follows: ``seq_trig_ready``, ``res_valid``, ``csr_ack`` and ``drv_valid`` fall at clock edges rather than at the report, keep their values during a stop and fall at the first edge back, ``drv_data`` can hold for one cycle after ``drv_valid`` falls at a tx reset, ``csr_rdata`` and ``csr_err`` are valid only with ``csr_ack``, POINT_I and POINT_Q read 0 after an rx reset, records reach the result FIFO one ``rx_clk`` cycle later, and register accesses served in rx or tx take one more cycle of that domain. What remains is the metastability of the decision flip-flops. The specification gives its mean time between failures from their resolution times on the routed layout: at one late report per second at ss, 10^1.0 years in rx, 10^8.1 in tx and 10^17.5 in reg, lower bounds since every path counts. The rate of late reports at the chip sets the real figure.
* When the reset of a stopped domain comes after its return, because the report came late or no partner watched the domain during its stop, the first and second edges back can be steps, with the outcomes that the interface document gives (Interface of parakou_rru, Clock stops and domain resets). A domain that stops while its partners are stopped is reset at its third edge back.

Hand-off views
--------------

``make handoff`` writes the views of the routed layout under ``build/handoff/``, and ``make gds`` writes the layout itself. The views of release 1.4 were written from the layout of commit 9566c13 and read back without a failure, and the pin orders regenerated from that layout equal the committed ones (Hand-off views of the routed layout). The pin order files are generated from the routed layout and kept in ``doc/pins/``, one per edge, giving each pin's name, layer and centre in the order of the edge.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``build/flow/parakou_rru.gds``, with the SRAM layouts merged
   * - abstract
     - ``parakou_rru.lef``, met1 to met4 blocked over the outline and the met5 straps as the ``VDD`` and ``VSS`` pins
   * - timing models
     - ``parakou_rru_func_ss.lib``, ``parakou_rru_func_ff.lib``, ``parakou_rru_shift_ss.lib``, ``parakou_rru_shift_ff.lib``
   * - netlists
     - ``parakou_rru.v`` without power pins, ``parakou_rru.pwr.v`` with them
   * - parasitics
     - ``parakou_rru.ss.spef`` (maximum RC), ``parakou_rru.ff.spef`` (minimum RC)
   * - constraints
     - ``parakou_rru_func.sdc``, ``parakou_rru_shift.sdc``, at the block's boundary
   * - pin orders
     - ``doc/pins/west.txt``, ``east.txt``, ``north.txt``, ``south.txt``
   * - routed database
     - ``build/flow/final.def`` and ``eco.odb``, written by ``make route``
