Closure, fourth round
=====================

Release 1.1 missed setup on tx by 0.536 ns and left 71 pins over the slew
limit and 12 over capacitance, all on wires that went round P3
(``east_end.rst``). That record found two causes. The global route of the
release had the channel between P2 and P3 and the east strip beside P3 over
capacity (974 of its 1,526 congested gcell edges), so a dozen nets already
had guides round P3. The slew repair of the held test nets, which ran after
the first detailed route with every net free, buffered 22 functional nets at
the east end, and its incremental route sent them round P3 for 2.6 to
4.3 mm. This round changes the floorplan at the east end and the flow after
the global route, and adds a stage that reroutes what still went round.

East side of P3
---------------

The south row had 193 um of slack beyond its spaces, all in the register pin
gap between B and P1. Moving some of it to the east end was judged at the
global route on the netlist of release 1.1, with the placement and the tree
rebuilt each time. The south pins kept their centre unless the table says
otherwise.

.. list-table::
   :header-rows: 1

   * - register gap, P2 to P3 channel, rows east of P3 (um)
     - second global route
     - worst setup at the global route (ns)
   * - 193, 60, 60 (release 1.1)
     - 1,526 edges over, 123 short after the hold repair, worst at P3's north-east corner
     - -0.69 (tx, ``drv_data[248]``)
   * - 73, 100, 140
     - failed: 636 nets across 546 tracks in the strip under P1
     - 
   * - 117, 86, 110
     - 1,303 edges over, 4 short, worst in the register gap at the south pins
     - -0.65 (rx)
   * - 143, 70, 100
     - failed: 820 nets across 704 tracks round K7 and B
     - 
   * - 117, 60, 136
     - 1,117 edges over, none short, worst beside P0 at the line 0 pins
     - -1.54 (rx, tone 5's mixer)
   * - 117, 86, 110, south pins centred in the gap
     - 886 edges over
     - -0.01
   * - 117, 60, 136, south pins centred in the gap
     - 2,843 edges over, 22 short, worst at the south-east corner of B
     - -0.94

The placement moves far for small changes of the outline, so the rows of
the table are single draws and not a trend. Two more trials held the 260
drive registers beside their pins during global placement. With the release
outline the global route then failed at 297% at P3's north-east corner,
since the registers pulled the read data of P2 and P3 past it, and with the
117, 86, 110 outline it failed in the register gap. Holding them was
dropped. A first idea, a capture stage for the pulse read data at the
macros, was dropped after the bench failed on it, because the SRAM wrapper
already registers both ports at the macro pins.

The outline with 136 um of rows east of P3 was taken, because it emptied
the east end and kept the pins, and it was the one run to the end. Its
global route read rx 1.54 ns short at tone 5's mixer, which the routed
repair recovered (below).

Held test nets
--------------

The slew repair of the held test nets now runs on the global routes, before
the first detailed route, on the trees of ``scan_en`` and ``test_mode``
alone with every other net held. The first detailed route then takes its
buffers and no incremental route follows it. The eco stage's rounds for the
held nets are unchanged.

Electrical stage
----------------

A new stage after the eco stage (``flow/electrical.tcl``) counts, with the
case analysis of the held nets lifted, the nets with a pin over a slew,
capacitance or fanout limit and the nets whose wire is over twice their
pins' half-perimeter plus 200 um. It routes those nets again under a length
bound, repairs the ones still over a limit with every other net held, and
routes the changes, for up to three rounds. It was first run on the eco
database of release 1.1. Its first round rerouted 43 nets and left no pin
over a limit, but the detailed route did not close in that crowded corner
(573 violations after 6 rounds, 271 after the antenna repair), so the
stage now retries a route that does not close, drops the length bounds on
the third try, and stops with an error if violations remain.

Runs to the final reports
-------------------------

The first two runs start from the global routes of the table above, on the
netlist of release 1.1, with the new detailed route, eco and electrical
stages (8 and 6 threads). The third is the whole flow from the RTL on a
clean build folder of the merged scripts, 8 threads, and gave the same
figures as the first, as the flow repeats exactly at one thread count.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (its flow)
     - release outline, new stages
     - 136 um east of P3, new stages
   * - setup at ss, rx / tx / reg (flow)
     - +0.137 / -0.537 / +4.72
     - +0.124 / -0.158 / +4.683
     - +0.107 / +0.998 / +3.360
   * - hold at ff, rx / tx / reg (flow)
     - +0.110 / +0.170 / +0.092
     - +0.112 / +0.168 / +0.105
     - +0.110 / +0.155 / +0.117
   * - pins over slew or capacitance, detoured nets
     - 83, 36
     - 0, 0
     - 0, 0
   * - routed utilization
     - 59.0%
     - 59.1% (over 59%)
     - 57.6% (56.2% placed)
   * - from the global route to the final reports
     - about 77 minutes
     - 743 s
     - 427 s

The held-net repair alone removed the detours and the electrical misses on
the release outline, but left tx 0.158 ns short at one endpoint and the
routed utilization over its bound. The wider east side was kept.

The whole flow took 598 s to the GDS. The stages ended at these times after
the start of ``make``:

.. list-table::
   :header-rows: 1

   * - stage
     - ended at
     - took
   * - synthesis to scan swap
     - 10 s
     - 10 s
   * - global placement, scan stitch, detailed placement
     - 32 s
     - 22 s
   * - clock tree
     - 76 s
     - 44 s
   * - global route with the hold and antenna repairs
     - 144 s
     - 68 s
   * - detailed route stage (held nets, first route, routed repair)
     - 309 s
     - 165 s
   * - eco stage
     - 371 s
     - 62 s
   * - electrical stage (2 nets rerouted)
     - 396 s
     - 25 s
   * - final reports with the extraction at both corners
     - 555 s
     - 159 s
   * - GDS merge
     - 598 s
     - 43 s

On that layout ``make check-clocks`` passed in both modes at both corners
(at ss rx 3.603 to 3.937 ns, skew 0.334; tx 2.270 to 2.690 ns, skew 0.420;
reg 1.491 to 1.623 ns, skew 0.132), and ``make check-floorplan`` and
``make check-utilization`` passed. The east zones of ``make area-budget``
read, for that layout against release 1.1 (``east_end.rst``):

.. list-table::
   :header-rows: 1

   * - zone
     - met4 demand, release 1.1
     - edges over, release 1.1
     - met4 demand, 136 um east of P3
     - edges over, 136 um east of P3
   * - east strip beside P3
     - 97%
     - 442
     - 86% (a wider strip)
     - 404
   * - channel P2 to P3
     - 122%
     - 532
     - 49%
     - 0
   * - band over P1 to P3
     - 30%
     - 204
     - 24%
     - 28

The east strip beside P3 still asks more than the global router's
adjusted capacity at 404 gcell edges, so the aim of no such edge at the
east end is not met. None is short of free tracks, the first detailed route
reached no violation at its sixth iteration, after 92 s, and no net went
round P3 (``east_end_congestion.png`` before, and
``east_end_congestion_after.png`` after, drawn over the same window).

What was not done
-----------------

The readback of the tx bridge keeps its four-way multiplexer: with the
wider east side the path from ``memory_hit`` to ``bus_rdata`` met with
about a nanosecond to spare, and no register stage per line was added. The
pulse macros' port 0 wires got no planned route. The block of reg_clk's
ungated registers, held beside its pin, now reaches P1's halo, and
legalization moved 21 of its 170 registers by up to 56 um (finding F1).
