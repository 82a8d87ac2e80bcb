Late-report bench
=================

The late-report bench (``tests/late_report``) was run on the RTL of release 1.2 and on the RTL of
commit 04c04f7, in which every kept register steps only on a single decision flip-flop and takes
whole data, and the handshake outputs of the trigger, result, register and drive ports are kept
registers. Each run used ``make late-report`` for seeds 1 to 24 and the same target for seeds 101
to 300, the sweep that ``make soak`` adds. Each seed stops one clock so that a partner's report
lands in the last cycle of the stop or after the return, and models the first gated edge after
the report. The same seeds were run with ``+inject=0``, which leaves ``dut`` as the RTL
simulation has it at that edge.

.. list-table::
   :header-rows: 1

   * - seeds
     - torn edge modelled
     - release 1.2, passed
     - release 1.2, failed
     - commit 04c04f7, passed
     - commit 04c04f7, failed
   * - 1 to 24
     - yes
     - 21
     - 3
     - 24
     - 0
   * - 1 to 24
     - no
     - 24
     - 0
     - 24
     - 0
   * - 101 to 300
     - yes
     - 172
     - 28
     - 200
     - 0
   * - 101 to 300
     - no
     - 200
     - 0
     - 200
     - 0

Every failure on release 1.2 came from a kept register that the window left torn. On commit
04c04f7 no invariant of the bench is broken, and no RTL fault was found. The testbench's own
checks of the port behaviour of release 1.2 still fire there, and the bench sets those misses
apart, as the second part of this record gives.

Release 1.2
-----------

The RTL of release 1.2 was run unchanged, at commit be2bd58 of the bench.

.. list-table::
   :header-rows: 1

   * - seeds
     - torn edge modelled
     - failed seeds
     - wall time, two runs at a time
   * - 1 to 24
     - yes
     - 1, 5, 10
     - 44 s
   * - 1 to 24
     - no (``+inject=0``)
     - none
     - 
   * - 101 to 300
     - yes
     - 28
     - 323 s
   * - 101 to 300
     - no (``+inject=0``)
     - none
     - 333 s

Each run of the design keeps about two cores busy, so the target runs two seeds at a time and
takes about four cores. Every miss of the sweep traces back to a kept register that the window
left torn, as the specification of release 1.2 describes it under Own-stop detection, and the
same stops without the torn edge pass. Misses by check in the sweep:

.. code-block:: text

     16 channel_stuck
      9 config_torn
      4 config_whole
     27 not_quiet
    126 other
      2 pulse_unrequested
    101 record
     12 record_missing

Most of the ``record`` and ``other`` misses follow from a first one, such as every later record
of a run whose descriptor read pointer moved without ``rec_valid``. The table gives each failing
seed with the stopped domain and torn edge, the time of the report, the kept registers that took
a twin's value or a mix (memory input registers aside), and the run's first miss.

.. list-table::
   :header-rows: 1

   * - seed
     - torn edge
     - report (ns)
     - kept registers moved
     - first miss
   * - 1
     - tx, 3rd back
     - 316,457.9
     - pulse entries (mixed bits), tx register crossing receiver state, ack, ack_reply
     - ``config_torn`` at 326,425.1 ns: EF_PULSE of qubit 6 reads 0x02fa, written 0x06da or 0x18a8
   * - 5
     - reg, 2nd back
     - 333,122.3
     - rx register crossing sender state
     - ``channel_stuck`` at 374,805.4 ns: READOUT_LEN still ends in ``csr_err`` 10 us after the stop
   * - 10
     - tx, 1st back
     - 337,611.4
     - tx register crossing receiver state
     - ``channel_stuck`` at 379,905.1 ns: PI_PULSE of qubit 6 still ends in ``csr_err``
   * - 103
     - tx, 1st back
     - 324,946.0
     - tx register crossing receiver state, ack_reply
     - ``channel_stuck`` at 367,425.1 ns, as seed 10
   * - 105
     - rx, 1st back
     - 347,002.3
     - rx register crossing receiver state
     - ``channel_stuck`` at 388,825.1 ns, as seed 5
   * - 112
     - tx, 2nd back
     - 343,344.1
     - pulse channel 1 receiver state and ack, pulse channel 4 receiver state
     - ``not_quiet`` at 393,285.1 ns: a pulse request never answered
   * - 130
     - tx, 3rd back
     - 328,918.9
     - tx register crossing receiver state, ack_aborted, ack_reply (mixed bits)
     - ``channel_stuck`` at 370,885.1 ns
   * - 131
     - reg, 2nd back
     - 338,322.3
     - tx register crossing sender state
     - ``channel_stuck`` at 380,358.4 ns
   * - 136
     - tx, 2nd back
     - 340,526.6
     - tx register crossing receiver state
     - ``channel_stuck`` at 383,445.1 ns
   * - 141
     - rx, 1st back
     - 330,362.3
     - request_open, rx register crossing receiver state (mixed bits)
     - ``channel_stuck`` at 372,085.1 ns
   * - 154
     - tx, 2nd back
     - 341,504.3
     - pulse channel 0 receiver state (mixed bits) and ack_aborted, pulse channel 1 receiver state
       (mixed bits)
     - ``not_quiet`` at 388,905.1 ns
   * - 168
     - rx, 1st back
     - 351,262.3
     - rx register crossing receiver state
     - ``channel_stuck`` at 392,865.1 ns
   * - 171
     - rx, 1st back
     - 342,102.3
     - rx register crossing receiver state, ack_aborted
     - ``channel_stuck`` at 383,685.1 ns
   * - 193
     - tx, 1st back
     - 338,864.6
     - pulse channels 0 and 4 receiver state and ack_aborted, tx register crossing receiver state
     - ``channel_stuck`` at 381,505.1 ns
   * - 196
     - tx, 3rd back
     - 329,941.0
     - pulse channels 2 and 3 receiver state
     - ``not_quiet`` at 377,945.1 ns
   * - 202
     - tx, 3rd back
     - 326,505.1
     - pulse channels 2, 3 and 5 receiver state, pulse channel 3 ack_aborted
     - ``not_quiet`` at 374,985.1 ns
   * - 214
     - tx, 2nd back
     - 330,885.1
     - slot_valid of line 1
     - ``config_whole`` at 642,765.1 ns: pulse memory 1 word 337 reads x, acknowledged 0xdf97ff9a
   * - 216
     - rx, 1st back
     - 340,792.3
     - descriptor read_pointer
     - ``record`` at 341,105.1 ns: record for trigger 27 carries tag 0x1c, expected 0x1b
   * - 228
     - rx, 2nd back
     - 339,612.3
     - rx register crossing receiver state, ack_aborted
     - ``channel_stuck`` at 381,125.1 ns
   * - 233
     - reg, 1st back
     - 325,479.3
     - rx register crossing sender state
     - ``channel_stuck`` at 367,183.9 ns
   * - 241
     - tx, 3rd back
     - 334,153.9
     - pulse entries (mixed bits), tx register crossing receiver ack, ack_aborted
     - ``config_torn`` at 335,045.1 ns: PI_PULSE of qubit 6 reads 0x1644, written 0x1e04 or 0x16d1
   * - 243
     - rx, 2nd back
     - 332,322.3
     - point_i or point_q of tones 1, 3, 5, 6 and 7, some in mixed bits, rx register crossing receiver
       state (mixed bits)
     - ``channel_stuck`` at 374,205.1 ns
   * - 255
     - rx, 2nd back
     - 338,442.3
     - rx register crossing receiver state and ack
     - ``config_whole`` at 705,305.1 ns: boundary word 149 reads x, acknowledged 0xa0b11bbd
   * - 258
     - rx, 1st back
     - 346,502.3
     - descriptor read_pointer, rec_data (mixed bits)
     - ``record`` at 346,805.1 ns: record for trigger 26 carries tag 0x1b, expected 0x1a
   * - 265
     - tx, 1st back
     - 335,504.9
     - pulse channel 4 receiver state and ack, tx register crossing receiver state
     - ``channel_stuck`` at 377,365.1 ns
   * - 276
     - rx, 1st back
     - 328,322.3
     - rx register crossing receiver state
     - ``channel_stuck`` at 369,965.1 ns
   * - 279
     - rx, 1st back
     - 328,262.3
     - request_open, rx register crossing receiver state
     - ``channel_stuck`` at 369,865.1 ns
   * - 280
     - tx, 2nd back
     - 331,949.7
     - pulse channel 5 receiver ack_aborted, tx register crossing receiver state
     - ``channel_stuck`` at 374,565.1 ns
   * - 289
     - tx, 1st back
     - 346,019.4
     - slot_valid of line 3
     - ``config_whole`` at 684,885.1 ns: pulse memory 3 word 0 reads 0x1bd52358, expected 0x5937009b
   * - 293
     - reg, 2nd back
     - 333,718.4
     - result FIFO read_pointer (mixed bits) and read_gray, tx register crossing sender req and
       req_data
     - ``record`` at 334,184.7 ns: record for trigger 22 carries tag 0x17, expected 0x16
   * - 298
     - tx, 1st back
     - 337,451.4
     - pulse channel 4 receiver state (mixed bits), tx register crossing receiver state (mixed bits),
       ack, ack_aborted
     - ``not_quiet`` at 387,685.1 ns

The failures fall into the rows of the specification's table as follows: a handshake receiver
torn (21 seeds), which stalls every later access or pulse request of its channel, or in seed 255
answers an access that the reset cut off as done, so that an acknowledged boundary write is lost,
a register crossing sender in REQUEST without ``req``
(5, 131, 233), pulse entries written in part (1, 241), a posted-write slot set from cleared
address and data or cleared without the memory write (214, 289), the descriptor read pointer
moved without ``rec_valid`` (216, 258), and the result FIFO read pointer moved in part (293).

Reach of the sweep
~~~~~~~~~~~~~~~~~~

Of the 200 runs, 192 modelled a window: 26 at reg's first edge back and 41 at its second, 23, 18
and 19 at rx's first to third, 26, 15 and 24 at tx's. The other 8 aimed at the cycle after the
third edge back, and every report there met the own-stop reset already in place. The learned aim
came out differently in the twins at the torn edge in 64 runs and the same in 69.

These kept registers never took another value in the twins than in ``dut`` at a torn edge, in
the sweep or in seeds 1 to 24: the failed bits, RESET_ENABLE, RETRY_LIMIT, CLOCK_CONTROL, the
descriptor entries and write pointer, the trigger tag, set and reset bits, the pulse channel
senders' ``req_data`` and receivers' ``ack_reply``, and the kernel and pulse memories' address and
data input registers. The descriptor entries, the trigger bits and the memory inputs take settled
values, so they stay whole by the specification. The failed-bit, RESET_ENABLE, RETRY_LIMIT and
CLOCK_CONTROL faults that the specification lists are not shown by this sweep, and neither a
configuration write that lands in another rx register.

Kept-state change
-----------------

The RTL of commit 04c04f7 was run at commit 8791ca7 of the bench. The kept list was brought to
that RTL first. It names 275 kept registers, 115 of them settled, and 151 sources, against 180
kept registers and 122 sources for release 1.2. The holding registers ``point_i`` and ``point_q``
left it, because the rx domain reset clears them now, and the state registers of the handshake
senders and receivers and the reset sequencer's leak bits went with the RTL. The decision flip-flops, the record stage, the
kept port registers, the register crossings' request words, ``request_address`` and
``request_wdata`` of tx, the rx bridge's tone and boundary requests and the tone bus stages came
in. A settled register, such as a pulse entry or ``readout_len``, steps only on a decision set an
edge before, or on the pins, and must come out the same in all three instances. None differed.

.. list-table::
   :header-rows: 1

   * - seeds
     - torn edge modelled
     - passed
     - failed
     - wall time, two runs at a time
   * - 1 to 24
     - yes
     - 24
     - 0
     - 61 s
   * - 1 to 24
     - no (``+inject=0``)
     - 24
     - 0
     - 61 s
   * - 101 to 300
     - yes
     - 200
     - 0
     - 481 s
   * - 101 to 300
     - no (``+inject=0``)
     - 200
     - 0
     - 470 s
   * - 1001 to 1060, ``+kind=config +clock=rx``
     - yes
     - 60
     - 0
     - 151 s
   * - 1001 to 1060, ``+kind=config +clock=tx``
     - yes
     - 60
     - 0
     - 168 s

The machine was shared with other jobs, so the times are not comparable with those of release
1.2. Each run kept about two cores busy.

Misses that the port rules explain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench's checks of the outputs at a stop, of ``drv_data`` while ``drv_valid`` is low and
of a trigger taken inside an rx reset state the port behaviour of release 1.2, which the new port
rules of the interface document contradict. The bench now judges the port registers by those
rules (check ``port_reset``), and a miss of an old check whose values the rules allow is printed
as ``LATE PORT`` and left out of the verdict. No ``port_reset`` miss occurred.

.. code-block:: text

   BENCH FAIL 344072.5 ns reg outputs not at reset at edge 4 after a 147.4 ns reg_clk stop found after the return: res_valid 0 res_data 0x11cf2214 csr_ack 0 csr_rdata 0x00000000 csr_err 0
   LATE PORT step_before_reset at 344072.5 ns: reg outputs after the return within the port rules: res_valid 0 res_data 0x11cf2214 csr_ack 0 csr_rdata 0x00000000 csr_err 0
   BENCH FAIL 351586.0 ns drv_data of line 0 is 0xxxxxxxxxxxxxxxxx while drv_valid is low
   LATE PORT other at 351586.0 ns: drv_data of line 0 in the cycle after drv_valid fell at a tx reset

.. list-table::
   :header-rows: 1

   * - check
     - what fired
     - 101 to 300, torn
     - 101 to 300, not torn
     - 1 to 24, torn
     - 1 to 24, not torn
   * - ``other``
     - ``drv_data`` nonzero, or undefined when the macro's output was not refreshed before the
       stop, in the cycle after ``drv_valid`` fell at a tx reset
     - 38
     - 46
     - 1
     - 3
   * - ``step_before_reset``
     - ``res_data`` or ``drv_data`` nonzero in the cycle after its valid fell at the reset, seen
       at the second to fourth edge back (reg 9, tx 10 in the torn sweep)
     - 19
     - 6
     - 1
     - 1
   * - ``outputs_after_return``
     - ``csr_ack`` or ``drv_valid`` held through a stop reported during the stop, seen at the
       first edge back
     - 2
     - 2
     - 0
     - 0

They fell in 37 seeds of the torn sweep, 34 of the sweep without it, and seed 16 of seeds 1 to
24. In seeds 159, 234, 243 and 273 a trigger was taken at the first or second gated edge of an rx
reset, by a ``seq_trig_ready`` that was high before the report, or that kept its old value at the
torn edge in seed 159. Each of these triggers got exactly one abort record, which the bench now
requires.

Reach
~~~~~

The stops are drawn as on release 1.2, so the sweep modelled the same 192 windows, and the 8
reports after the third edge back met the own-stop reset already in place. The learned aim came
out differently in the twins in 67 runs and the same in 66. A window moved no register in 49 runs,
and one to ten registers in the others.

The decisions of the write paths are rarely at a torn edge. In the sweep and seeds 1 to 24 these
took a twin's value at least once: ``config_write`` (once), ``entry_write``, ``slot_load``,
``write_issue``, ``local_write``, ``rec_valid``, ``record_staged``, ``seq_trig_ready``,
``res_valid``, ``csr_ack``, ``drv_valid``, ``capture_valid``, ``pulse_req``, and ``req``,
``serving``, ``staged`` and ``ack`` of the senders and receivers. The two runs of configuration
writes with rx or tx stops added ``freq_write`` (once) and ``boundary_write`` (3 times), and more
of ``entry_write``, ``slot_load`` and ``write_issue``. ``kernel_write``, the failed bits,
``pulse_kind``, ``csr_err`` and the tones' kernel access registers never took another value than
in ``dut``, so the race of a kernel write, of a failed bit's set or clear and of a staged error
answer is not shown.

Checks on bad inputs
~~~~~~~~~~~~~~~~~~~~

Each new check was seen to fail on a scratch copy, none of which is kept.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - outcome
   * - ``port_reset``
     - ``res_valid`` samples ``port_open`` in place of ``open_release_next``
     - seeds 6 and 9 of ``+clock=reg +kind=readouts`` fail: ``res_valid`` 1 at the gated edge after
       the torn one
   * - ``port_reset`` and ``other``
     - ``drv_data`` takes the memory data without the ``capture_valid`` select
     - seeds 1, 4, 7 and 10 fail, with ``drv_data`` misses while ``drv_valid`` is low outside
       any reset that the port rules do not explain
   * - ``settled``
     - ``port_open`` listed as settled
     - seeds 14 and 17 fail when it differs at the torn edge
   * - ``port_ledger``
     - the bench counts a line with ``drv_valid`` low as a ``drv_data`` miss
     - seed 1 fails at the first such edge

Left unchecked
~~~~~~~~~~~~~~

The bench models the torn edge alone and takes a decision flip-flop as old or new, so the
metastability that the specification estimates is not simulated. Test mode and requested stops
are not run. The interface document's table gives a trigger accepted at the first, second or third
edge back, but after a report just before the third edge back ``seq_trig_ready`` can keep its old
value at that edge and take one more trigger at the fourth. The bench allows it, with an abort
record, and no run took one.
