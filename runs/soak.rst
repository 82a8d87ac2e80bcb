Stop soak
=========

The workload run of the testbench draws clock stops of 300 to 2,000 ns,
one clock at a time. The stop soak (``make soak``) is a separate run of the
same testbench, ``+test=stop_soak +seed=N +iterations=N``, that draws stops
from 100 ns up, overlapping stops of two and three clocks, and stops on
request overlapping unannounced stops. It is not one of the twelve sign-off
runs. ``make soak`` runs seeds 1 to 8 with 150 iterations each in about
42 s on the simulator, writes one log a seed to ``build/soak`` and fails
unless every seed ends with ``BENCH PASS``.

Each iteration starts readouts of 32 samples back to back with active reset
on every qubit, pulses of 2 to 56 pairs, random ``res_ready`` and register
reads of each domain in the background. It then draws one scenario, waits
until every domain serves accesses again, drains every trigger and pulse and
reads RESET_COUNT. Half the stops fall in the band from 100 to 145 ns, a
third of those within 1.5 ns of 107, 110, 120, 133 or 140 ns, and the rest
lie between 145 and 2,000 ns. In overlaps, each later stop begins two times
in three while the earlier ones are still stopped. An iteration with a miss
is followed by a chip reset, so that the next one starts clean.

.. list-table::
   :header-rows: 1

   * - scenario
     - stops
   * - rx, tx or reg alone
     - one stop
   * - two clocks, three clocks
     - the clocks in random order and offsets, each gap drawn alone
   * - request, then stops
     - rx or tx stopped on request, then one to three unannounced stops of
       the other domain, reg and the requested clock's own pin, then the
       run request
   * - stop, then request
     - an unannounced stop of rx or tx for 1.5 to 2 us, inside which the
       other domain is stopped on request, reg_clk may stop, and the run
       is requested

Checks
------

The soak uses the bench's scoreboards: the record scoreboard (one result or
abort record a trigger, in order, with tag, set and labels), the pulse
checker (each pulse matches a request in flight, with its pairs), the
re-measurement checker and the register shadow. It reads a stop more
strictly than the sign-off runs, from the interface document (Clock stops
and domain resets, Register port) and the specification (Clock monitors,
Resets).

.. list-table::
   :header-rows: 1

   * - check
     - miss
   * - ``step_before_reset``
     - after a stop that must reset the domain, a transfer (a trigger
       accepted, a record taken) or an output that changed, from the first
       edge back to the 19th
   * - ``outputs_after_return``
     - in the same window, an offer left from before the stop
       (``seq_trig_ready``, ``seq_meas_valid``, ``drv_valid``,
       ``res_valid`` or ``csr_ack`` high)
   * - ``ack_without_request``
     - ``csr_ack`` rises within 40 edges of a reg_clk stop of 120 ns or
       more, with ``csr_req`` low since the stop
   * - ``pulse_cut``
     - a pulse ends early although tx_clk did not stop during it
   * - ``pulse_unrequested``
     - a pulse matches no request in flight, which includes a replay
   * - ``record``, ``record_missing``
     - a record for no trigger, out of order or of the wrong kind, or a
       trigger left without one
   * - ``reset_count``
     - RESET_COUNT moves by less than the number of stops that must reset
       the domain, or outside the band rule for a single stop
   * - ``stopped_access``
     - a read of a stopped domain gets no ``csr_err`` while its clock is
       still held, or takes more than 64 reg_clk cycles
   * - ``port_in_reset``
     - ``seq_trig_ready`` or ``drv_valid`` high while STATUS shows the
       domain stopped on request
   * - ``register_read``
     - a background read returns data other than the register holds

A stop must reset its domain when it lasts 120 ns or more and a partner ran
through it having run for 1 us before it, or when a partner's clock ran for
200 ns of it, which gives the domain its own-stop finding. Below 120 ns the
host keeps a register request through a reg_clk pause, since the port may
carry on. Each miss prints its check, iteration, scenario and time::

    BENCH FAIL 192289.0 ns tx outputs not at reset at edge 1 after a 126.7 ns tx_clk stop: drv_valid 0x4
    SOAK MISS outputs_after_return in iteration 2, tx alone:  tx 126.7 ns at +0 ns, at 192289.0 ns

and each seed ends with a summary by scenario and by check::

    SOAK check ack_without_request: 3 misses in 3 iterations, first miss of 3 of them; first in iteration 2 (three clocks:  rx 504.0 ns at +0 ns, tx 138.8 ns at +102 ns, reg 133.0 ns at +192 ns) at 188617.1 ns: csr_ack rose at edge 5 after a 133.0 ns reg_clk stop, with csr_req low since the stop
    SOAK 150 iterations, 17 with misses, 37 misses
    BENCH FAIL 37 errors in test stop_soak

Results on the current RTL
--------------------------

On RTL 2d7f5d0 ``make soak`` fails: ``soak: 0 passed, 8 failed``. Of
1,200 iterations, 124 have misses, 244 misses in all. The stops drawn were
rx 152 under 120 ns, 155 from 120 to 140 ns and 375 longer, tx 147, 137
and 408, reg 177, 151 and 420, and 319 stops began while both partners were
stopped. Every access to a stopped domain ended with ``csr_err`` within 23
reg_clk cycles.

.. list-table::
   :header-rows: 1

   * - scenario
     - iterations
     - with misses
   * - rx alone
     - 140
     - 3
   * - tx alone
     - 156
     - 12
   * - reg alone
     - 143
     - 5
   * - two clocks
     - 201
     - 37
   * - three clocks
     - 206
     - 26
   * - request, then stops
     - 226
     - 18
   * - stop, then request
     - 128
     - 23

The first miss of an iteration is its cause, and later misses in it mostly
follow from it. By first miss:

.. list-table::
   :header-rows: 1

   * - first miss
     - iterations
     - example (seed, iteration, scenario, report)
   * - ``outputs_after_return``
     - 69
     - 3, 2, tx 126.7 ns alone: ``drv_valid 0x4`` at edge 1, then the pulse
       plays on at edge 2
   * - ``step_before_reset``
     - 20
     - 3, 39, tx 132.8 ns, then reg 120.2 ns at +100 ns: ``reg steps at
       edge 1 ... res_valid 1 ..., a record is taken``
   * - ``ack_without_request``
     - 15
     - 3, 66, tx 1,500 ns with rx stopped on request inside it, then reg
       133.1 ns: ``csr_ack rose at edge 2``
   * - ``pulse_unrequested``
     - 6
     - 3, 13, rx 1,600 ns with tx stopped on request inside it and reg
       844 ns: line 0 plays the 1-2 pulse of qubit 1, whose waiting request
       is a pi pulse
   * - ``reset_count``
     - 5
     - 8, 93, rx 1,003 ns, then tx 120.8 ns at +648 ns: ``RESET_COUNT
       field 1 moved by 0 over 1 stops that must reset tx``
   * - ``pulse_cut``
     - 4
     - 3, 43, tx 110.9 ns alone: ``pulse of qubit 4 on line 2 cut after 1
       of 30 pairs while tx_clk ran, started 0.0 ns after tx_clk returned``
   * - ``other``
     - 4
     - 5, 57, tx 380 ns, then rx 133.5 ns at +176 ns: ``seq_meas_qubits
       names qubit 3, which has no pulse in flight``
   * - ``register_read``
     - 1
     - 2, 62, rx stopped on request, tx 111.3 ns, reg 123.2 ns: ``read of
       0x1002 gave 0x00002440, expected 0x00000003``

The misses fall into four groups.

* Band stops. A stop of 120 to about 140 ns with both partners running is
  found after the return, so the domain offers or takes its first steps,
  as the specification says. Pulses that start at the first edge back after
  a tx stop of 110 to 120 ns are cut at the second pair, and a reg_clk stop
  of 120 to 160 ns raises ``csr_ack`` for the dropped access at edges 2 to
  7. Of the 20 ``ack_without_request`` misses, 15 follow such a stop and 5
  a longer one that began while rx or tx was stopped.
* Stops with a partner stopped. A stop of 120 to 135 ns of rx or tx that
  overlaps a stop of the other of the two is judged by reg's monitor alone,
  whose threshold is 120 ns at 20 ns steps, and in 23 iterations the domain
  was never reset (``reset_count``). The bench then
  expected aborts and dropped requests, which gives the ``other``,
  ``record`` and ``not_quiet`` misses that follow in those iterations.
* Stops inside stopped partners. A domain that stops while its partners
  are stopped or in reset is reset by its own-stop finding at the third
  edge back, and takes steps before it (a trigger accepted, a record taken,
  ``csr_ack`` for the dropped access), as the workload once showed.
* Pulses of the wrong kind. Five of the six ``pulse_unrequested``
  iterations have an unannounced rx stop of 1.5 us or more with tx stopped
  on request and reg_clk stopped inside it, and the sixth has tx and reg
  stopping inside a long rx stop. A line later plays the 1-2 pulse of a
  qubit whose waiting request, from a record that labels it excited, is a
  pi pulse, or the pi pulse alone where a 1-2 pulse is waiting. The cause
  in the RTL was not traced.

Not covered
-----------

Pauses under 100 ns and chip resets are left to the sign-off runs. A miss
is counted against the stop in which it is seen, so a late miss of an
earlier stop in the same iteration is named after the later one. The
own-stop rule of 200 ns holds only while a partner's 8-bit count cannot
wrap, which is why stops end at 2,000 ns. The soak runs on the simulator
only, and its results under the sign-off's Verilator build were not
compared. No scenario drives the clock of a domain that is draining on
request.
