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

The host drops its register access at a reg_clk stop of the bench's
certain-reset length or more (120 ns here, 145 ns with the stop handling
change merged) and keeps it through a shorter one. It raises its next
request after the first edge back.

Reading of a stop
-----------------

The soak judges a stop by the interface document (Clock stops and domain
resets, Drive lines, Register port) as it stands after the change of the
absent counts, and by the requirements. Edges are counted from 1 after the
return. The bench samples the outputs at each edge, so the step of edge n
is seen at the sample of edge n + 1.

* A stop must reset its domain when it lasts 145 ns or more and a partner's
  clock ran through it, or for 165 ns of it in pieces, with no chip reset in
  the microsecond before it ("A stop of 145 ns or more always resets the
  domain when a partner runs through it").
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
* A pulse starts when its line takes the request and drives its first pair
  at the third edge after that, so a pulse whose first pair shows at the
  samples of edges 1 to 4 was taken before the stop and may be cut ("A
  pulse starts at the ``tx_clk`` edge at which its line takes the
  request").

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
     - ``csr_ack`` rises although ``csr_req`` was low at the edge that
       raised it or at the one before, at any time and after a reg_clk stop
       in particular ("A request that falls before ``csr_ack`` rises is
       withdrawn at the first edge that samples it low: ``csr_ack`` never
       rises for it")
   * - ``ack_early``
     - ``csr_ack`` rises at the second edge that samples ``csr_req`` high,
       although an access starts at that edge and ``csr_ack`` rises one
       edge after it is done. The first case of a run is a miss, and the
       rest are counted
   * - ``pulse_cut``
     - a pulse ends early although it was taken after the last edge before
       a stop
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

    SOAK MISS outputs_after_return in iteration 2, stop, then request: tx 1700 ns, rx requested at +300 ns, then  reg 193.6 ns at +84 ns, at 367437.7 ns: reg outputs not at reset at edge 1 after a 193.6 ns reg_clk stop found in the stop: res_valid 0 res_data 0x117f2050 csr_ack 1 csr_rdata 0x00000000 csr_err 0

and each seed ends with a summary by scenario and by check, then
``make soak`` gives the misses by check over all seeds and
``soak: N passed, M failed``.

Results
-------

The bench is commit a0c2820 of this branch. The stop handling change was
merged into a scratch copy of it to run on its RTL, whose last RTL commit
is ae81d81 (branch head ebef06a). On that RTL the stops drawn were rx 118
under 145 ns, 176 from 145 to 225 ns and 419 longer, tx 125, 164 and 398,
reg 128, 217 and 406, and 354, 336 and 380 of them were found in the stop.
318 stops began with both partners stopped. Every access to a stopped
domain ended with ``csr_err`` within 24 reg_clk cycles. ``make soak`` took
26 to 40 s.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``make soak``
     - iterations with misses
     - misses by check
   * - 2d7f5d0, before the change
     - 0 passed, 8 failed
     - 100 of 1,200
     - ``outputs_after_return`` 66, ``ack_without_request`` 25,
       ``pulse_unrequested`` 20, ``ack_early`` 8 (one a seed, 8,141
       accesses in all)
   * - ae81d81, the change with its fixes
     - 6 passed, 2 failed
     - 2 of 1,200
     - ``pulse_unrequested`` 2
   * - ae81d81, tx's own-stop limits raised to 40 rx and 20 reg counts
     - 1 passed, 7 failed
     - 24 of 1,200
     - ``reset_count`` 22, ``step_before_reset`` 17,
       ``pulse_unrequested`` 2
   * - ae81d81, every pulse segment ended one pair early (seed 1, 5
       iterations)
     - 0 passed, 1 failed
     - 
     - ``other`` 92, ``pulse_cut`` 33, ``pulse_unrequested`` 10
   * - ffb5e83 (ae81d81 merged with main), bench before the change of its
       cut-request window
     - 6 passed, 2 failed
     - 2 of 1,200
     - ``pulse_unrequested`` 2
   * - ffb5e83, bench with the cut-request window
     - 8 passed, 0 failed
     - 0 of 1,200
     - 
   * - ffb5e83 with a cut pulse replayed after tx's release, bench with the
       window
     - 0 passed, 8 failed
     - 273 of 1,200
     - ``pulse_unrequested`` 554

The last two rows are copies of the changed RTL, run to see the checks of
the third edge, RESET_COUNT and cut pulses fail on a bad input. In the
first of them tx barely finds its own stop, so that a partner's report,
which can come after the return, is its only reset. The RTL before the
change shows the other checks failing. Current main (RTL cc2d849, with the
classifier index and SRAM select changes) gave the same misses at the same
times as 2d7f5d0.

By first miss of an iteration, on the RTL before the change:

.. list-table::
   :header-rows: 1

   * - first miss
     - iterations
     - example (seed, iteration, scenario, report)
   * - ``outputs_after_return``
     - 65
     - 1, 2, tx 1,700 ns with rx stopped on request inside it and reg
       193.6 ns: ``reg outputs not at reset at edge 1``
   * - ``ack_without_request``
     - 21
     - 2, 30, tx 204.1 ns, reg 127.2 ns at +172 ns, rx 224.7 ns at
       +181 ns: ``csr_ack`` rose at the first edge back with ``csr_req``
       low at it
   * - ``ack_early``
     - 8
     - every seed's first access
   * - ``pulse_unrequested``
     - 6
     - 4, 28, rx 160.4 ns, then tx 846 ns at +65 ns: line 2 plays a pi
       pulse of qubit 5 that matches no waiting request

All 66 ``outputs_after_return`` misses are reg stops in the two request
scenarios: rx or tx stopped on request withheld its findings and the other
was stopped, so nobody reset reg during its stop. The
``ack_without_request`` misses are ``csr_ack`` raised at edges 1 to 5
after a reg_clk stop (15 of them at edge 1) for an access whose request
had fallen during it.

On the changed RTL the two misses were ``pulse_unrequested`` in the
scenario with an unannounced tx stop of 2 us and rx stopped on request
inside it (seed 1, iteration 77, and seed 4, iteration 65). Both came from
the bench. In seed 4, line 2 took qubit 4's 1-2 and pi pulse of trigger 910
and drove it from 702863.8 ns. tx_clk stopped at 703183.8 ns and tx was
reset at 703339.7 ns, which cut the pulse off. rx was stopped on request
and reset at 703988.5 ns with the request still open. tx_clk returned at
705183.8 ns, tx was released at 705413.8 ns, and the pulse channel
answered the request as aborted at the first gated edge, 705423.8 ns. rx
saw the answer at 705437.3 ns, and the sequencer's open request fell at
705455.0 ns. The leaked label of trigger 916 reached the sequencer at
705428.4 ns, before the answer, and was not acted on, as the interface
document states (Active reset). Trigger 917 labelled qubit 4 excited at
705712.8 ns and started the pi pulse that the bench flagged at
705793.8 ns. The bench had ended the request when the line went idle at
tx's first edge back and taken the label of trigger 916 as a 1-2 and pi
request. Seed 1 is the same sequence for qubit 0 and triggers 1078, 1083
and 1084 (tx released at 759005.7 ns, the leaked label at 758996.4 ns, the
answer seen at 759031.9 ns).

The bench now gives such a request a window. When a request that was open
over an rx reset ends as cut off, a label that the bench decides for its
qubit within the next 600 ns may or may not start a pulse, so the qubit is
followed loosely with one pulse of the label's kind allowed, until its next
re-measurement. 600 ns is the bench's existing window for a label that
meets the end of such a request, and it covers the 254 and 256 ns from
tx's return to the answer seen by rx in the two cases. It was used for 61 labels in the eight seeds. To see the check
still fail, the pulse channel's receiver in a scratch copy of the RTL
served a request that tx's reset had cut off again after the release,
instead of answering it as aborted. Every seed failed with replayed
pulses, 93 of the misses in the scenario of the two above.

The change was judged on its way as well. At 2e1ca3d, the first commit
of the change, the bench as of commit 6884e9f (which read a certain reset
from 165 ns and allowed ``csr_ack`` at the first edge back, as the
document then said) gave ``soak: 1 passed, 7 failed``: ``pulse_unrequested``
13 in 8 iterations and ``window_outcome`` 1 (seed 5, iteration 98, rx
165.6 ns, tx 258 ns at +136 ns, reg 111.1 ns at +144 ns: ``seq_meas_valid``
named qubit 3 at edge 1 and qubit 6 at edge 2, and rx was reset). Commit
ae81d81 ends an open pulse request when rx sees its answer, and most of the
wrong pulses went. No ``window_outcome`` miss came up later, but the fixes
move every later iteration, so that case was not drawn again and is not
shown fixed. The soak before this change of its checks (commit 5c57315)
gave ``soak: 0 passed, 8 failed`` on 2e1ca3d, with 29 iterations with
misses, first misses ``pulse_unrequested`` 10, ``outputs_after_return``
9, ``pulse_cut`` 9 and ``step_before_reset`` 1. All but the
``pulse_unrequested`` ones are outcomes that the interface document now
states: pulses taken before the stop that show a pair or two at the first
edges back and then end, offers left from before the stop at edge 1, and
steps at edges 1 and 2 of stops that no partner reported in time.

Window after a cut request
--------------------------

The window is now derived from the interface document's bound on the answer
to a request that a tx reset cut off (Active reset). While rx_clk and
reg_clk run, reg sees tx's count move within four ``reg_clk`` cycles, tx
sees that within three of its own cycles, the release follows 17 cycles
later and the answer one cycle after it, which gives 290 ns after
tx_clk's first edge back. rx ends the request within five ``rx_clk``
cycles more, 334.4 ns after that edge. The bench ends a cut request when
the line goes idle, at tx_clk's first edge back or later, so the window
runs 334.4 ns from there.

``make soak`` (seeds 1 to 8, 150 iterations each) on the RTL of commit
afb3569:

.. list-table::
   :header-rows: 1

   * - window
     - ``make soak``
     - misses
     - labels inside the window
   * - 600 ns, as before
     - 8 passed, 0 failed
     - 0
     - 61
   * - 334.4 ns, from the bound
     - 8 passed, 0 failed
     - 0
     - 28
   * - 200 ns
     - 8 passed, 0 failed
     - 0
     - 20
   * - 30 ns (seeds 1 and 4)
     - 0 passed, 2 failed
     - ``pulse_unrequested`` 2
     - 
   * - none
     - 6 passed, 2 failed
     - ``pulse_unrequested`` 2
     - 

The misses without a window, or with 30 ns, are the two cases traced
above (seed 1, iteration 77, at 759365.7 ns, and seed 4, iteration 65, at
705793.8 ns). In both the bench decides the label 31 to 43 ns after tx_clk's
first edge back, because it decides at a readout's last sample, about 17
``rx_clk`` cycles before the label reaches the sequencer. The soak therefore
shows only that the window must be longer than about 43 ns, and a window of
200 ns, well under the bound, also passes. The bound holds while rx_clk and
reg_clk run. A stop of either near tx's return can delay tx's release
beyond it, and no iteration of the eight seeds drew such a case with a cut
request.

The synchronous gate close (commits 931b300 and fe7c282), merged into a
scratch copy of commit 3366ba9, gave ``soak: 5 passed, 3 failed`` with the
334.4 ns window and ``6 passed, 2 failed`` with 600 ns, all
``pulse_unrequested``. The two misses common to both (seed 5, iteration 138,
and seed 8, iteration 53) do not depend on the window and were not traced.
The third (seed 7, iteration 113, a 2 us tx_clk stop with rx stopped on
request inside it) is a pulse 370 ns after tx_clk's first edge back that
the 600 ns window allows. The bound assumes a running rx, and here rx was in
its reset after the requested stop, where the interface document gives the
answer as seen within two ``rx_clk`` cycles after the rx domain reset ends.
The bench does not yet extend the window to that point, so this miss is the
bench's.

Open request over an rx reset
-----------------------------

On the RTL of commit ad528ca (the synchronous gate close with the open
level), its own bench gave two ``not_quiet`` misses in seed 2, iteration 143 (tx_clk stopped for 2,000 ns,
rx stop requested 300 ns in). Line 2 started a pulse that the bench matched
to qubit 4, which it followed loosely, and the tx stop cut that pulse off.
At rx's reset for the requested stop the line had not yet gone idle, and
the bench took qubit 4 as exactly idle. The label of trigger 2030, decided
before tx_clk returned, then became a pi request in the bench. The
interface document (Active reset) keeps the cut request open until rx sees
tx's answer, so the design rightly ignored that label, and the bench waited
for a pulse that never came.

At an rx reset the bench now keeps a qubit open while its pulse is still on
its line or was cut less than the answer bound ago, 290 ns for tx plus five
``rx_clk`` cycles (334.4 ns), counted from the end of the pulse. This holds
for a loose qubit and for one with an exact request, and such a qubit is
followed loosely from the reset, so a label before the answer may or may
not start a pulse. The bound on a request's end while rx is in reset (two
``rx_clk`` cycles after the reset ends) needs no window of its own, since
the qubit stays loose past it.

The 600 ns window for a label that a stale request blocked, in the end of
a stale pulse, is older and was not derived or changed here.

A window case on the gate close
-------------------------------

The earlier record left one case open: seed 7, iteration 113, on the RTL
of commit fe7c282 with the bench of commit 3366ba9 (``soak: 5 passed, 3
failed``, all ``pulse_unrequested``), taken there for a window that did not
reach past rx's reset. A trace of the sequencer of qubit 5 in a scratch
copy shows otherwise:

.. list-table::
   :header-rows: 1

   * - time (ns)
     - event
   * - 1,049,489.2
     - tx_clk's last edge before a 2,000 ns stop
   * - 1,049,541.5
     - leaked label of trigger 1621 at the sequencer, request sent at
       1,049,550.4 while tx_clk is stopped
   * - 1,050,456.9
     - rx domain reset for the requested stop, request still open
   * - 1,051,052.4
     - rx released again
   * - 1,051,490.1
     - tx_clk's first edge back
   * - 1,051,532.4
     - the channel's request level falls, so tx has answered 42 ns after
       its first edge back
   * - 1,051,585.7
     - excited label of trigger 1625 at the sequencer, a pi request for
       qubit 5, which plays from 1,051,860.1 ns

rx was out of reset 438 ns before tx_clk returned, so the bound of
334.4 ns applies. tx answered within five ``tx_clk`` cycles of
its return, before any release could follow, while the interface document
has the request open until tx has been released after its reset and has
answered it. On that RTL the receiver's kept state is qualified with
``released`` alone, which stays high through a stop because it changes only
on the stopped clock. Commit 8e5bf88 added the open level, which a finding
clears at once, for the same early answer in seeds 5 and 8, and on the RTL
of this branch the case does not come up.
The bench's reading was right, so the window was not widened. The same
bench, with the change above, still fails on the RTL of fe7c282 (``soak: 0
passed, 3 failed`` for seeds 5, 7 and 8, 3 ``pulse_unrequested``), which
shows the check failing on a bad input. Seeds 5 and 8 were not traced
here, and the message of commit 8e5bf88 gives them the same cause.

Assertions in the soak
----------------------

A failed assertion of the design prints no ``SOAK MISS`` line and leaves
the verdict line alone, so ``make soak`` now also fails a seed when the
simulator ends with a nonzero status and adds a miss of check
``assertion``. With the root gate assertion on the RTL of commit a8d3013,
every seed failed this way (183 to 212 failed assertions a seed) while each
verdict line read ``BENCH PASS``.

``make soak`` (seeds 1 to 8, 150 iterations each):

.. list-table::
   :header-rows: 1

   * - RTL
     - bench
     - ``make soak``
     - misses
   * - ad528ca
     - ad528ca
     - 1 passed, 1 failed (seeds 2 and 7 only)
     - ``not_quiet`` 2
   * - ad528ca
     - ad528ca with the open request over an rx reset
     - 8 passed, 0 failed
     - 
   * - fe7c282
     - this branch
     - 0 passed, 3 failed (seeds 5, 7, 8 only)
     - ``pulse_unrequested`` 3
   * - a8d3013 with the root gate assertion
     - a8d3013, with this soak target
     - 0 passed, 8 failed
     - ``assertion`` 8
   * - this branch before the change (1fa9c74)
     - 1fa9c74
     - 8 passed, 0 failed
     - 
   * - this branch
     - this branch
     - 8 passed, 0 failed
     - 

On this branch (commit 6666e62) the stops drawn were rx 108 under 145 ns,
172 from 145 to 225 ns and 409 longer, tx 133, 161 and 393, reg 142, 204
and 410, and 345, 339 and 391 of them were found in the stop. 299 stops
began with both partners stopped, and ``make soak`` took 24 s.

The seed 2 case is not drawn on the RTL of this branch, where the tone bus
moves every later iteration, so the change is shown on the RTL of ad528ca
only. The soak ran on the simulator with one thread.

Listed misses
-------------

* Pulses of the wrong kind (``pulse_unrequested``): 20 on 2d7f5d0 and 2
  on ae81d81. The two on ae81d81 were the bench's model of a request cut
  off by a tx reset, as traced above, and the soak gives none with the
  bench's window.
* Two re-measurement requests at the first edges back (``window_outcome``)
  on 2e1ca3d. The document's table allows ``seq_meas_valid`` high for one
  cycle, and reads as one cycle in all. The case was not drawn again on
  ae81d81, and either the RTL or that statement may still have to change.

Not covered
-----------

How long before a stop a partner's own stop or pause still keeps it from
watching is not stated ("paused shortly before"), so a partner counts as
watching only after 1 us of running. A stop watched by a partner that
returned less than 1 us earlier is judged as one found after the return.
Whether a stop under 145 ns, or one that no partner ran through, resets
the domain is read from RESET_COUNT at the end of the iteration only, so
such a stop is not held to the outputs at reset from edge 4, and a reset
that lands later in it is seen only by the pulse and record checks. The
bench cannot see when a line takes a request. It dates the take three
edges before the first pair, so that a request taken at the first edge
back never plays is not checked apart from the pulse scoreboard. A label
inside the cut-request window is allowed one pulse of its kind whether or
not the sequencer acted on it. Nothing
checks when ``csr_ack`` held from before a reg_clk stop falls, whether a
withdrawn write took effect, nor the record taken at the first edge back
beyond the record scoreboard. A report that lands between the return and
the third edge back, which the specification gives as a known limit,
resets the domain at an arbitrary point of the cycle. The RTL gate has no
setup or hold window, so the soak cannot show a runt edge from it. Pauses
under 100 ns and chip resets are left to the sign-off runs. A miss is
counted against the stop in which it is seen. The own-stop rule holds only
while a partner's 8-bit count cannot wrap, which is why stops end at
2,000 ns. The soak runs on the simulator only.
