Late-report bench
=================

The late-report bench (``tests/late_report``) was run on the RTL of release 1.2 and on the RTL of
commit 3596250, in which every kept register steps only on a single decision flip-flop and takes
whole data, and the handshake outputs of the trigger, result, register and drive ports are kept
registers. That RTL is the one of commit 04c04f7 with the drain race at a requested rx stop (D1)
fixed. Each run used ``make late-report`` for seeds 1 to 24 and the same target for seeds 101 to
300, the sweep that ``make soak`` adds. Each seed stops one clock so that a partner's report lands
in the last cycle of the stop or after the return, and models the first gated edge after the
report. The same seeds were run with ``+inject=0``, which leaves ``dut`` as the RTL simulation has
it at that edge.

.. list-table::
   :header-rows: 1

   * - seeds
     - torn edge modelled
     - release 1.2, passed
     - release 1.2, failed
     - commit 3596250, passed
     - commit 3596250, failed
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
3596250 no invariant of the bench is broken, the testbench's own checks, which now state the new
port rules, miss nothing, and no RTL fault was found.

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

The kept list was brought to the RTL of commit 04c04f7 first, and holds for commit 3596250
unchanged. It names 275 kept registers, 115 of them settled, and 151 sources, against 180 kept
registers and 122 sources for release 1.2. The holding registers ``point_i`` and ``point_q`` left
it, because the rx domain reset clears them now, and the state registers of the handshake senders
and receivers and the reset sequencer's leak bits went with the RTL. The decision flip-flops, the
record stage, the kept port registers, the register crossings' request words,
``request_address`` and ``request_wdata`` of tx, the rx bridge's tone and boundary requests and
the tone bus stages came in. A settled register, such as a pulse entry or ``readout_len``, steps
only on a decision set an edge before, or on the pins, and must come out the same in all three
instances. None differed.

The runs below used the bench of commit aa4fdb2 or later. Commit 5de65d8 only moved the
testbench's note of a ``res_data`` word at a torn edge behind its own rule, and the torn runs of
seeds 1 to 24 and 101 to 300 passed again after it, in ``make ci-late`` and ``make ci-soak``. The
runs were held to three cores of the shared machine, two runs at a time, so their times are not
comparable with those of release 1.2, which had about two cores for each run.

.. list-table::
   :header-rows: 1

   * - seeds
     - torn edge modelled
     - passed
     - failed
     - wall time
   * - 1 to 24
     - yes
     - 24
     - 0
     - 52 s
   * - 1 to 24
     - no (``+inject=0``)
     - 24
     - 0
     - 55 s
   * - 101 to 300
     - yes
     - 200
     - 0
     - 439 s
   * - 101 to 300
     - no (``+inject=0``)
     - 200
     - 0
     - 410 s
   * - 1001 to 1060, ``+kind=config +clock=rx``
     - yes
     - 60
     - 0
     - 147 s
   * - 1001 to 1060, ``+kind=config +clock=tx``
     - yes
     - 60
     - 0
     - 147 s

``make ci-late`` took 58 s and ``make ci-soak``, the stop soak's 8 seeds of 150 iterations with
the sweep, 439 s. The stop soak had no miss.

Port checks
~~~~~~~~~~~

The bench of commit 8791ca7 judged the port registers by its own port rules (``port_reset``) and
left out of its verdict the testbench's misses that these rules explained. It printed each as
``LATE PORT``, and its ``port_ledger`` check required that every ``drv_data`` word with
``drv_valid`` low had been counted as a miss by the testbench. Since then the testbench's checks
of the outputs at a stop, of ``drv_data`` while ``drv_valid`` is low and of a trigger taken inside
an rx reset were brought to the new port rules, so that layer was removed.

On commit 3596250 seed 16 failed on ``port_ledger`` alone. Its tx stop was reported between the
second and third edges back, and at the third, the torn edge, ``drv_valid`` fell while
``drv_data`` took one more pair of the pulse that the reset cut off. The testbench now takes that
pair as the cut of the pulse and counts no miss, so the ledger found a line and no miss.

.. code-block:: text

   LATE window tx edge 3 back, 0 registers moved at 350228.202 ns (report at 350225.100 ns)
   BENCH FAIL 350238.2 ns 1 lines drive data with drv_valid low, and the testbench counted 0 misses

The ledger kept account of the explanation and judged no transfer, so it went with it. The
testbench's checks and ``port_reset`` judge the port itself. Without the layer six seeds of the
sweep missed a testbench check. The layer had set apart the misses of five of them, and left in
that of seed 262. In each, two port flip-flops of the torn domain took different values
at the torn edge, and a data output held a word at the edge after it.

.. list-table::
   :header-rows: 1

   * - seed
     - torn edge
     - flip-flops at the torn edge
     - testbench miss at the next edge
   * - 107
     - reg, 1st back
     - ``staged`` old (a local read's answer), ``csr_ack`` low
     - ``outputs_after_return``: ``csr_rdata`` 0x23838d42 with ``csr_ack`` low
   * - 170
     - reg, 1st back
     - as seed 107
     - ``outputs_after_return``: ``csr_rdata`` 0xd732dde1 with ``csr_ack`` low
   * - 109
     - tx, 2nd back
     - line 0 ``capture_valid`` old, ``drv_valid`` new
     - ``other``: ``drv_data`` of line 0 0x76f2f975add42517 with ``drv_valid`` low
   * - 133
     - tx, 1st back
     - line 1 ``capture_valid`` old, ``drv_valid`` new
     - ``other``: ``drv_data`` of line 1 undefined with ``drv_valid`` low
   * - 262
     - tx, 1st back
     - line 0 ``capture_valid`` old, ``drv_valid`` new
     - ``other``: ``drv_data`` of line 0 undefined with ``drv_valid`` low
   * - 292
     - tx, 1st back
     - line 2 ``capture_valid`` old, ``drv_valid`` new
     - ``other``: ``drv_data`` of line 2 0x5644207794145b1b with ``drv_valid`` low

The testbench counts the closing of a port from the return and cannot see a torn edge. At that
edge each decision flip-flop takes its old or new value on its own, as the specification's table
of kept registers allows, so ``drv_valid`` can fall while ``capture_valid`` keeps its old value
and selects one more word, and ``staged`` can keep an answer that holds ``csr_rdata`` one edge
longer. The undefined words come from the pulse memory, whose input registers the window had also
moved. No word was taken, since each valid was low, and every data output was 0 from the second
edge after the torn one, which ``port_reset`` requires. The interface document lets the
handshakes fall one edge later when a report lands just before an edge, and the bench's port
rules let the data follow an edge after that, so the misses come from the testbench's model and
not from the RTL. When the window moves a register, the bench now names the torn edge to the testbench, whose
checks then take the handshakes low from the edge after the torn one, the data 0 from the second
edge after it, and a ``drv_data`` or ``res_data`` word with its valid low at the edge after it.
A trigger taken inside an rx reset still needs exactly one abort record. The testbench's own runs
never name a torn edge, and sign-off's design and bench checks passed with the change.

.. list-table::
   :header-rows: 1

   * - bench
     - seeds 1 to 24, failed
     - seeds 101 to 300, failed
     - misses in the verdict
     - misses set apart
   * - commit 3596250, with the explanation layer
     - 1 (16)
     - 26
     - ``port_ledger`` 30, ``other`` 1
     - ``other`` 3, ``outputs_after_return`` 2
   * - the layer removed, torn edge not named
     - 0
     - 6 (107, 109, 133, 170, 262, 292)
     - ``other`` 4, ``outputs_after_return`` 2
     - none
   * - this record's bench
     - 0
     - 0
     - none
     - none

The second row is read from the testbench's misses in the logs of the first, which the layer did
not change, and was run for the six seeds. In the sweep the torn edge let ``drv_data`` hold a word
in seeds 109, 133, 262 and 292, and no ``res_data`` word needed it. As before, a trigger was taken
at the first or second gated edge of an rx reset in seeds 159, 234, 243 and 273, and each got
exactly one abort record.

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

Each new check was seen to fail on a scratch copy, none of which is kept, except the soak's case.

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
     - seeds 1, 4, 7 and 10 fail with ``port_reset`` misses and ``drv_data`` misses while
       ``drv_valid`` is low outside any reset, also with this record's bench
   * - ``settled``
     - ``port_open`` listed as settled
     - seeds 14 and 17 fail when it differs at the torn edge
   * - the testbench's port checks at a torn edge
     - the torn edge named one edge early
     - seeds 107, 109, 133, 170, 262 and 292 fail with the misses of the table above
   * - the soak's verdict miss
     - a copy of the testbench that never prints ``BENCH PASS`` (``tests/cases/verdict_dropped``),
       one seed of two iterations
     - the seed ends with status 0 and no miss. Before, ``make ci-soak`` passed it with
       ``soak: 0 passed, 1 failed``. Now the soak counts a ``verdict`` miss and ``make ci-soak``
       fails, which ``make ci-soak-case`` requires

Left unchecked
~~~~~~~~~~~~~~

The bench models the torn edge alone and takes a decision flip-flop as old or new, so the
metastability that the specification estimates is not simulated. Test mode and requested stops
are not run. The interface document's table gives a trigger accepted at the first, second or third
edge back, but after a report just before the third edge back ``seq_trig_ready`` can keep its old
value at that edge and take one more trigger at the fourth. The bench allows it, with an abort
record, and no run took one.

The interface document gives ``drv_data`` one cycle after a tx reset closes the drive port, and
``res_data`` as 0 from the edge after ``res_valid`` falls. At a torn edge the word can be held one
edge longer, since the select of each data output (``capture_valid``, ``port_open``) and its
handshake are separate decision flip-flops. The bench's port rules allow it and no transfer is
affected, but the document does not state it. The allowance for ``res_data`` at the torn edge was
never needed in these runs, so it is not shown.
