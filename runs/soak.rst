Stop soak
=========

The workload run of the testbench draws clock stops of 300 to 2,000 ns,
one clock at a time. The stop soak (``make soak``) is a separate run of the
same testbench, ``+test=stop_soak +seed=N +iterations=N``, that draws stops
from 100 ns up, overlapping stops of two and three clocks, and stops on
request overlapping unannounced stops. It is not one of the twelve sign-off
runs. ``make soak`` runs seeds 1 to 8 with 150 iterations each in 24 to
40 s on the simulator, writes one log a seed to ``build/soak``, prints
every miss and the misses by check, and fails unless every seed ends with
``BENCH PASS``.

Each iteration starts readouts of 32 samples back to back with active reset
on every qubit, pulses of 2 to 56 pairs, random ``res_ready`` and register
reads of each domain in the background. It then draws one scenario, waits
until every domain serves accesses again, drains every trigger and pulse and
reads RESET_COUNT. Half the stops fall in the band from 100 to 230 ns, a
third of those within 1.5 ns of 110, 133, 145, 160, 165 or 225 ns, and the
rest lie between 230 and 2,000 ns. In overlaps, each later stop begins two
times in three while the earlier ones are still stopped. An iteration with
a miss is followed by a chip reset, so that the next one starts clean.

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

The host drops its register access at a reg_clk stop of 120 ns or more and
keeps it through a shorter one. After a stop it raises its next request
only once it has seen ``csr_ack`` low at the second edge back, as the
interface document asks of a host that was reset during the stop.

Reading of a stop
-----------------

The soak judges a stop by the interface document (Clock stops and domain
resets, Register port) as it stands after the change of the absent counts,
and by the requirements. Edges are counted from 1 after the return. The
bench samples the outputs at each edge, so the step of edge n is seen at
the sample of edge n + 1.

* A stop must reset its domain when it lasts 165 ns or more and a partner's
  clock ran for 165 ns of it, and no chip reset came in the microsecond
  before it ("A stop of 165 ns or more always resets the domain when a
  partner runs through it").
* The reset is in place at the return when the stop lasts 165 ns or more
  and rx or tx watched it, or 225 ns or more and reg watched it. A partner
  watches when its clock ran from 1 us before the stop to the return with
  no run request in that time. A domain stopped on request keeps its clock
  and counts ("A domain stopped on request keeps its clock, and its
  monitors report a partner's stop as a running domain's do").
* Otherwise the first and second edges back can be steps, with the
  outcomes of the document's table, and a domain that is reset has its
  outputs at reset from the sample of edge 4 ("A domain that is reset for a
  stop has its outputs at their reset values after its third edge back at
  the latest").

.. list-table::
   :header-rows: 1

   * - check
     - miss
   * - ``outputs_after_return``
     - a reset in place at the return, but an output not at reset at the
       sample of edge 1
   * - ``step_before_reset``
     - a stop that must reset its domain, and an output not at reset or a
       transfer (a trigger accepted, a record taken) up to the 19th edge
       back, from edge 2 when the reset was in place and from edge 4
       otherwise
   * - ``window_outcome``
     - ``seq_meas_valid`` high at both the first and the second edge back
       of a stop that reset rx ("can be high for one cycle")
   * - ``ack_without_request``
     - with ``csr_req`` low since the stop, ``csr_ack`` rises at the second
       edge back or later, rises at the first edge back when no access was
       in flight at the stop or the reset was in place, or stays high at
       the second edge back ("can rise at the first edge back only, for
       the access that was in flight when ``reg_clk`` stopped, and falls at
       the next edge if ``csr_req`` is low")
   * - ``pulse_cut``
     - a pulse ends early although it was taken after the stop. A pulse in
       flight at the stop, or whose first pair shows at edges 1 to 3, was
       taken before it ("A request that a line takes at or after the first
       edge back never plays")
   * - ``pulse_unrequested``
     - a pulse matches no request in flight, which includes a replay
   * - ``record``, ``record_missing``
     - a record for no trigger, out of order or of the wrong kind, or a
       trigger left without one. A trigger accepted at edges 1 to 3 of a
       stop that must reset rx is owed an abort record
   * - ``reset_count``
     - RESET_COUNT moves by less than the number of stops that must reset
       the domain, or, in iterations without a stop request, by more than
       its stops of 100 ns or more
   * - ``stopped_access``
     - a read of a stopped domain gets no ``csr_err`` while its clock is
       still held, or takes more than 64 reg_clk cycles
   * - ``port_in_reset``
     - ``seq_trig_ready`` or ``drv_valid`` high while STATUS shows the
       domain stopped on request
   * - ``register_read``
     - a background read returns data other than the register holds

Each miss prints its check, iteration, scenario, time and report::

    SOAK MISS window_outcome in iteration 98, three clocks:  rx 165.6 ns at +0 ns, tx 258.0 ns at +136 ns, reg 111.1 ns at +144 ns, at 908350.0 ns: seq_meas_valid high at edges 1 and 2 after a 165.6 ns rx_clk stop, at 903036.5 ns, and every rx stop reset rx

and each seed ends with a summary by scenario and by check, then
``make soak`` gives the misses by check over all seeds and
``soak: N passed, M failed``.

Results
-------

The bench is commit 6884e9f of this branch. The stop handling change was
merged into a scratch copy of it to run on its RTL. Stops drawn on the
changed RTL at 2e1ca3d were rx 210 under 165 ns, 81 from 165 to 225 ns and 427
longer, tx 221, 92 and 382, reg 215, 112 and 407, and 336, 337 and 369 of
them were found in the stop. Every access to a stopped domain ended with
``csr_err`` within 22 reg_clk cycles.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``make soak``
     - iterations with misses
     - misses by check
   * - 2d7f5d0, before the change
     - 0 passed, 8 failed
     - 102 of 1,200
     - ``outputs_after_return`` 84, ``pulse_unrequested`` 24,
       ``ack_without_request`` 20, ``step_before_reset``, ``record``,
       ``register_read`` and ``other`` 1 each
   * - cc2d849, current main
     - 0 passed, 8 failed
     - 102 of 1,200
     - the same misses at the same times
   * - 2e1ca3d, the stop handling change
     - 1 passed, 7 failed
     - 9 of 1,200
     - ``pulse_unrequested`` 13, ``window_outcome`` 1
   * - ae81d81, the change with its fixes of the register port and of
       open pulse requests
     - 6 passed, 2 failed
     - 2 of 1,200
     - ``pulse_unrequested`` 2
   * - 2e1ca3d, tx's own-stop limits raised to 40 rx and 20 reg counts
     - 0 passed, 8 failed
     - 27 of 1,200
     - ``pulse_unrequested`` 18, ``reset_count`` 11,
       ``step_before_reset`` 8, ``pulse_cut`` 1

The last row is a copy of the changed RTL in which tx barely finds its own
stop, so that a partner's late report is its only reset. It was run to see
the checks of the third edge, RESET_COUNT and cut pulses fail on a bad
input. The RTL before the change shows the other checks failing.

By first miss of an iteration, on the RTL before the change:

.. list-table::
   :header-rows: 1

   * - first miss
     - iterations
     - example (seed, iteration, scenario, report)
   * - ``outputs_after_return``
     - 83
     - 1, 4, tx 1,900 ns with rx stopped on request inside it and reg
       577 ns: ``reg outputs not at reset at edge 1``
   * - ``ack_without_request``
     - 10
     - 1, 78, rx 617 ns, reg 145.9 ns at +691 ns, tx 478 ns at +750 ns:
       ``csr_ack rose at edge 2``
   * - ``pulse_unrequested``
     - 8
     - 3, 72, rx 225.1 ns, then tx 1,588 ns at +314 ns: line 2 plays a pi
       pulse of qubit 4 that matches no waiting request
   * - ``register_read``
     - 1
     - 8, 45, tx 1,916 ns, reg 160.8 ns at +1,108 ns, rx 133.3 ns at
       +1,209 ns: ``read of 0x0004 gave 0x00000020, expected 0xcb1765cc``

82 of the 84 ``outputs_after_return`` misses are reg stops in the two
request scenarios: rx or tx stopped on request withheld its findings and
the other was stopped, so nobody reset reg during its stop. The
``ack_without_request`` misses are ``csr_ack`` rising at edges 2 to 5 for a
dropped access, or at edge 1 where reg should have been reset in the stop.

On the changed RTL at 2e1ca3d:

.. list-table::
   :header-rows: 1

   * - first miss
     - iterations
     - example (seed, iteration, scenario, report)
   * - ``pulse_unrequested``
     - 8
     - 8, 92, rx 509 ns, then tx 1,391 ns at +425 ns: lines 0, 2 and 3 play
       the pi pulse where a 1-2 pulse waits, or the reverse, for requests
       made while tx_clk was stopped
   * - ``window_outcome``
     - 1
     - 5, 98, rx 165.6 ns, tx 258 ns at +136 ns, reg 111.1 ns at +144 ns:
       ``seq_meas_valid`` names qubit 3 at edge 1 and qubit 6 at edge 2,
       and rx was reset (its RESET_COUNT field moved, and abort records
       followed)

At ae81d81 two ``pulse_unrequested`` misses are left, both with an rx stop
followed by a long tx stop (seed 1, iteration 23: reg 554 ns, rx 224.1 ns at
+5 ns, tx 1,991 ns at +184 ns; seed 2, iteration 133: rx 177 ns, then tx
859 ns at +112 ns). In the second, trigger 1911 asks a pi pulse for qubit 5
just after tx returns, and line 2 plays the 1-2 pulse of qubit 5. No
``window_outcome`` miss came up there, but the fixes move every later
iteration, so the case of 2e1ca3d was not drawn again and is not shown
fixed.

The same bench before this change of its checks (commit 5c57315) gave
``soak: 0 passed, 8 failed`` on the changed RTL, with 29 iterations with
misses, first misses ``pulse_unrequested`` 10, ``outputs_after_return``
9, ``pulse_cut`` 9 and ``step_before_reset`` 1. All but the
``pulse_unrequested`` ones are outcomes that the interface document now
states: pulses that show their first one or two pairs at the first edges
back and then end, offers left from before the stop at edge 1, and steps
at edges 1 and 2 of stops that no partner reported in time.

Listed misses
-------------

* Pulses of the wrong kind (``pulse_unrequested``), on every RTL. At
  2d7f5d0 and 2e1ca3d every
  case has an rx stop and a tx stop, unannounced or on request, that
  overlap or follow each other, and all but two of the unannounced tx stops last
  0.5 to 2 us. After tx returns, a line plays the pi pulse of a qubit
  whose waiting request is a 1-2 pulse, or the reverse, for requests made
  while tx was stopped. Commit ae81d81 ends an open pulse request when rx
  sees its answer, and 2 misses of the class are left, against 13 at
  2e1ca3d. The cause of those two was not traced, in the RTL or in the
  bench's model of requests kept over a tx reset.
* Two re-measurement requests at the first edges back
  (``window_outcome``). The document's table allows ``seq_meas_valid``
  high for one cycle, and reads as one cycle in all. Either the RTL or
  that statement has to change.

Not covered
-----------

How long before a stop a partner's own stop or pause still keeps it from
watching is not stated ("paused shortly before"), so a partner counts as
watching only after 1 us of running. A stop watched by a partner that
returned less than 1 us earlier is judged as one found after the return.
Whether a stop under 165 ns, or one with no partner running for 165 ns of
it, resets the domain is read from RESET_COUNT at the end of the iteration
only, so such a stop is not held to the outputs at reset from edge 4, and a
reset that lands later in it is seen only by the pulse and record checks.
The bench cannot see when a line takes a request, so that a request taken
at the first edge back never plays is not checked apart from the pulse
scoreboard. Nothing checks when ``csr_ack`` held from before a reg_clk stop
falls, nor the record taken at the first edge back beyond the record
scoreboard. Pauses under 100 ns and chip resets are left to the sign-off
runs. A miss is counted against the stop in which it is seen. The own-stop
rule holds only while a partner's 8-bit count cannot wrap, which is why
stops end at 2,000 ns. The soak runs on the simulator only.
