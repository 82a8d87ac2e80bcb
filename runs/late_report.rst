Late-report bench on release 1.2
================================

The late-report bench (``tests/late_report``) was run on the RTL of release 1.2, unchanged, at
commit be2bd58 of the bench, with ``make late-report`` for seeds 1 to 24 and with the same target
for seeds 101 to 300, the sweep that ``make soak`` adds. Each seed stops one clock so that a
partner's report lands in the last cycle of the stop or after the return, and models the first
gated edge after the report. The same seeds were run with ``+inject=0``, which leaves ``dut`` as
the RTL simulation has it at that edge.

.. list-table::
   :header-rows: 1

   * - seeds
     - torn edge modelled
     - passed
     - failed
     - wall time, two runs at a time
   * - 1 to 24
     - yes
     - 21
     - 3 (1, 5, 10)
     - 44 s
   * - 1 to 24
     - no (``+inject=0``)
     - 24
     - 0
     - 
   * - 101 to 300
     - yes
     - 172
     - 28
     - 323 s
   * - 101 to 300
     - no (``+inject=0``)
     - 200
     - 0
     - 333 s

Each run of the design keeps about two cores busy, so the target runs two seeds at a time and
takes about four cores. Every miss of the sweep traces back to a kept register that the window
left torn, as the specification's second table under Own-stop detection describes it, and the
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
------------------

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
