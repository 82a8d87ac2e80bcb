Tone placement
==============

On the layout of commit 1e4c469 the placer had spread the tone channels
along the whole band. Medians of each tone's registers along the strip,
against the centre of its kernel:

.. list-table::
   :header-rows: 1

   * - tone
     - kernel centre (um)
     - registers, median (um)
     - registers, 10% to 90% (um)
   * - 0
     - 245
     - 654
     - 506 to 1048
   * - 6
     - 245
     - 354
     - 219 to 1389
   * - 1
     - 785
     - 960
     - 811 to 1187
   * - 7
     - 785
     - 2776
     - 1808 to 3051, 466 registers in the south strip
   * - 2
     - 1325
     - 1387
     - 1164 to 1610
   * - 3
     - 1864
     - 2196
     - 1841 to 2507
   * - 4
     - 2404
     - 2869
     - 2245 to 3157
   * - 5
     - 2944
     - 3404
     - 2543 to 3649

A tone channel needs about 95,000 um2 of cells, or about 500 um of band at
56%, while a kernel column is 540 um wide and the two west columns hold two
kernels each. Both trials below kept the tones in the order of their kernels,
north before south in a column, in equal segments of the kernels' span
(5 to 3184 um), so that no tone lies more than 580 um from its kernel and the
rx sinks end at the last kernel.

Trial 1: regions over the full height
-------------------------------------

Each tone's registers (1,266 each, found by name) were put in an inclusive
region of its segment over the whole core height. Global placement stopped at
once::

    [ERROR GPL-0301] Utilization 188.952 % exceeds 100% in region top-level.

The placer keeps every cell that is not a member out of all regions, so the
rest of the design (the classifier, the bridges, the pulse players and the
ungrouped gates of the tones themselves, since synthesis numbers the gates)
had only the band east of 3184 um and the strips there.

Trial 2: band segments with the tones' gates
--------------------------------------------

The regions were cut to the band, with the strips, the channels, the west
60 um and the band east of the kernels left to the other units. Each tone
took in its gates as well: every named register seeds a label (its tone, or
"other"), and a numbered gate joins a tone when all its nets of up to 12
pins reach that tone alone. Nine rounds labelled 9,316 to 9,515 cells per
tone and left 1,651 gates between units. A tone then filled 69% of its
segment before repair. Before each legalization, buffers and gates added by
repair and the tree joined the group that their small nets reached (5,001 at
detailed placement).

.. list-table::
   :header-rows: 1

   * - figure at detailed placement, ss, ideal clocks
     - free placement
     - band segments
   * - worst setup
     - -1.24 ns
     - -11.84 ns
   * - total negative slack
     - -105.9 ns
     - -202.5 ns
   * - worst endpoints
     - tone channels
     - ``u_rx_bridge.bus_rdata``, ``u_readout_controller.freq``

The bridge's readback of every tone's configuration and the readout
controller's per-tone settings fan in from all eight segments to logic that
the regions had pushed into the strips and the east end. The bridge path
through the regions took 19.8 ns. Routing was not tried. The placements are
in ``placement_free.png`` and ``placement_regions.png``.

Neither trial was kept. Making the segments work would need the bridge and
controller registers of each tone inside its segment, which is an RTL change
after the freeze, or a region type that the placer does not offer. The
routed timing margin was sought instead in the extraction and the repair
margins (``antenna_slew.rst`` and ``runs/README.rst``).
