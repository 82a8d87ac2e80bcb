Closure, second round
=====================

The release layout of commit 2e61990 missed setup in tone 6's mixer by
0.137 ns and the insertion limits of rx and tx (4.543 and 4.097 ns at ss).
Its area budget (specification, chapter Floorplan, section Area budget)
shows why the tones strayed: the two west kernel columns carry two tone
channels each, 210,772 and 214,259 um2 routed against 173,194 um2 usable,
while the placer had moved tones up to 1.5 mm from their kernels, and the
north strip over K0 to K4 and the south strip held 17,044 and 51,983 um2
more than their usable share.

The runs below kept the band in tone segments with fences, on the RTL of
the tone bus (the tone channels hold their own configuration and answer
over a one-stage-per-tone bus, and the kernel word has one more register).
Each was judged at global route from the router's congestion report, drawn
by ``make congestion-image``. None routed globally without overflow, and
the one that was taken into detailed routing did not converge, so the
release floorplan stays. All runs used 8 threads, except where 4 or 6 are
named, and restarted from the stage that changed.

Fences
------

Each tone's registers carry its index in their names, and a numbered gate
joined a tone once every named or joined cell on its small nets (up to 12
pins) belonged to it. Eight rounds joined about 9,300 cells to each tone
and 9,900 to the classifier. The fences held global placement alone and
were removed after it.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - first global route
     - cause read from the map
   * - 1
     - eight tone fences in index order, kernels reordered to follow them,
       fence density 0.72
     - 38% of the die over 115%, 725% at the register gap, 36,413 gcell
       edges short of tracks
     - non-tone logic pushed into the strips and the register gap
   * - 2
     - register gap moved to the east end of the south row
     - 41%, 307% in the channel beside P1, 45,792 short
     - the classifier stretched along the south strip towards all tones
   * - 3
     - classifier fence between tones 3 and 4
     - 47%, 399% in the south strip, 49,243 short
     - port 0 registers of the kernels held in the band, their wires
       through the channels
   * - 4
     - kernel wrappers and port 0 registers left out of the fences, a
       22 um lane along each macro row
     - 24%, 420% at the register gap corner, 13,127 short
     - bridges, pulse players and register port filling the south strip
   * - 5, 6
     - fence density 0.78, then the strips held to 30%
     - 23% and 25%, 5,304 and 9,306 short
     - readback of every tone's registers to the rx bridge along the band
   * - 7
     - tone bus RTL
     - 21%, 176%, 1,011 short
     - east tones congested inside
   * - 8 to 12
     - band beside the classifier left open, densities 0.70 to 0.82, a
       lane of 45 to 70 um over the pulse macros for the players
     - 20% to 25%, 103 to 2,749 short
     - east tones congested inside, less with the wider lane
   * - 13, 14, 16
     - five west tones before the classifier and the boundary memory
       beside it, east density 0.64, routability-driven placement
     - 18% to 21%, no gcell edge short of tracks, still overflow at a fifth
       of met1 and met2 kept for pin access
     - horizontal overflow in two stripes across each east tone
       (``fence_congestion_all.png``)
   * - 17, 18, 20
     - lanes of 30 to 40 um over the pulse macros
     - 21% to 29%, 593 to 4,912 short
     - players pushed back into the south strip
   * - 19, 22, 25
     - only the five west tones and the classifier fenced, the east tones
       free
     - first and second routes within capacity, the incremental route after
       the repairs 23%, 171%, 25,640 tracks over 115%
       (``fence_congestion_west.png``)
     - 6,263 to 7,002 buffers from the setup repair at global route

The east fences lie over the pulse macros, where the band is 19 um lower
and a lane for the players takes another 48 to 70 um. A tone of the same
area is then wider and flatter, and its own horizontal wires, which the
west tones route over 332 um of height, have 263 um there. That is the
double stripe in each east tone of run 14. Fewer rows for the same cells
could not be made up by a lower density, because the band then ran out
before the east end, where the bridges, the result path and the register
port must stand.

Run 25 was routed in detail with the router's overflow allowed, to see
whether the overflow was only the global router's reserve. The detailed
router began at 193,424 violations and stood at 2,901 after 13 iterations
and 25 minutes, and the run was stopped. On the release floorplan with the
same RTL (4 threads) it began at 31,296 and was down to 317 after six
iterations.

The fenced runs did bring the clock trees down. The tree builder's
estimate at ss:

.. list-table::
   :header-rows: 1

   * - layout
     - rx (ns)
     - tx (ns)
     - reg (ns)
   * - release floorplan, rx gate free, tx and reg gates free (2e61990)
     - 3.99 to 4.10
     - 3.66 to 3.75
     - 2.35 to 2.37
   * - fences, all gates locked at their pins (run 13)
     - 3.21 to 3.36
     - 2.46 to 2.51
     - 1.36 to 1.38
   * - release floorplan, all gates locked at their pins (4 threads)
     - 4.13 to 4.22
     - 2.68 to 2.73
     - 1.40 to 1.41

On the release floorplan with every gate locked, the routed layout read
rx 4.866 ns of insertion at ss, over the 4.5 ns limit, and tx 3.082 ns.
Setup at ss read rx -0.367 ns at the ADC capture registers and tx -0.591 ns
on the tx bridge's readback. The flow keeps the tx and reg gates locked at
their pins and leaves the rx gate free, as in the release.

Kept layout
-----------

The release floorplan stays, with the new RTL, the tx and reg root gates
locked beside their pins with their ungated registers, and the rx gate
free. On that layout the placer filled the south strip under P1 and P2, and
the first global route stopped there (226% near (2401, 97) um, 1,933 gcell
edges short). A partial blockage that holds the south strip to 40% of its
rows during global placement took the first global route to 8% of the die
over the detailed router's capacity and no edge short. A trial of the same
flow on a die five rows taller, which the floorplan's sizing rule had given
the larger RTL, met the whole slack check at +0.195 ns of setup, but that
die is over the limit, so the frozen outline of 487 rows was restored.

On the frozen outline (release 1.1, commit 5761288) the three global routes
finished at 8% to 10% of the die over 115%, and the second route's report
still lists 1,526 gcell edges over the router's capacity (``congestion.png``,
drawn from the release layout). The detailed router ended at no violation,
but only after many passes of the incremental routes beside P3, and the
tx bridge's readback wires there came out long: sign-off read tx setup at
-0.536 ns and 71 slew pins, against +0.874 ns and none on the taller trial
die. Moving the slew repair of the held test nets from after detailed
routing to global route, to save those passes, stopped the last global
route with congestion at the same corner (186% near (3905, 469) um) and was
not kept.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (2e61990)
     - release 1.1 (5761288)
   * - setup at ss, rx / tx / reg (ns)
     - -0.137 / +1.007 / +4.416
     - +0.137 / -0.536 / +4.721
   * - insertion at ss, rx / tx / reg (ns)
     - 4.235 to 4.543 / 3.704 to 4.097 / 2.421 to 2.553
     - 3.633 to 3.912 / 2.645 to 3.064 / 1.659 to 1.759
   * - skew at ss, rx / tx / reg (ns)
     - 0.307 / 0.393 / 0.132
     - 0.279 / 0.418 / 0.100
   * - slew pins over 0.75 ns
     - 0
     - 71, up to 5.151 ns
   * - utilization placed / routed
     - 55.0% / 58.6%
     - 56.0% / 59.0%
   * - synthesized cells
     - 97,759
     - 98,114

Not checked: the cause of the long readback wires beside P3 was read from
the paths and the router's log, not from the routed wires themselves, and no
ECO on the routed database was tried on them.
