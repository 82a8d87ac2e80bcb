East end of release 1.1
=======================

The release 1.1 layout (commit 5761288, run record Release run) missed
setup at ss by 0.536 ns at five tx endpoints, and the electrical check
failed at 71 pins over the 0.75 ns slew limit and 12 pins over their
capacitance limit. Every one of those pins and the long wires of every
failing path lie at the east end, round P3. This record reads that layout
to find which wires went round P3, in which step of the flow, and what
stands in the channels and strips there. Nothing in the flow or the RTL
was changed.

What was read
-------------

The release build's stage databases after the global route, the detailed
route stage and the eco stage were read with the place-and-route tool, and
its final DEF, guides and congestion report with the project's scripts.
For each net the routed length is the length of its routed wires, the
global route length is that of its guides as the router reports it (one
gcell added per wire), and the half-perimeter is that of its pin centres.

The detailed route stage runs four steps on one database: the first
detailed route, the held test nets' slew repair with an incremental global
and detailed route, the routed timing repair, and antennas with fill. To
split it, a copy of the stage script that also wrote the database after
the first two steps and after the timing repair was run in a separate build
folder from the release's own global route database, with the same 8
threads. The router repeats exactly only at the same thread count. The
rerun reproduced the release exactly: its log gives the same 635 violation
counts as the release's, and its detailed route DEF and DRC report are
byte for byte those of the release. It took 45 minutes.

The nets are those of the five failing paths in the sign-off timing report
(setup, functional mode, ss), from the launching register's output to the
endpoint, with the clock network left out (84 nets), and those with a pin
in the sign-off electrical reports or in the flow's own reports after the
eco stage and at the end (41 nets, 8 of them also on a path), 117 in all.
Sign-off also lists 211 pins of the kernel and pulse macros against the
kit's 0.04 ns slew limit on address and mask pins, which no cell meets. Those
pins are left out here.

Nets that went round P3
-----------------------

A net is counted as a detour where its routed length is more than twice
its half-perimeter and at least 500 um longer. 36 of the 117 nets are
detours. 35 of them have pins at x 3,860 um or more, in the east strip
beside P3 or at P3's north-east corner. The other, net11465, is a six-pin
net of the tx bridge from the strip under P2 and P3 to the band. Their wires
run down the channel between P2 and P3, along the strip under P3 and up the
east strip (``east_end_layout.png``, ``east_end_congestion.png``). In both
pictures the nets of the failing paths are yellow. The other nets over slew
or capacitance are green over the layout and white over the congestion map,
where blue to red marks the overflow of the global route.

.. list-table::
   :header-rows: 1

   * - step that made the detour
     - detours
     - on a failing path
     - over slew or capacitance
     - guide against routed length
   * - global route, wired by the first detailed route
     - 11
     - 3
     - 10
     - guides of 2.2 to 3.5 mm, routes of 2.0 to 3.1 mm
   * - held test nets' slew repair (nets it made)
     - 22
     - 5
     - 22
     - guides of 159 to 331 um for 20 of them, routes of 2.6 to 4.3 mm
   * - eco stage's incremental routes
     - 1
     - 1
     - 1
     - guide of 200 um, route of 2,479 um
   * - eco stage (nets it made)
     - 2
     - 0
     - 2
     - guides of 2.1 and 2.2 mm for 0.9 mm of pins

The 11 nets of the first row existed at the global route, 8 of them with
127 to 219 um of half-perimeter there, and the global route already went
round P3 (net37439, 127 um of pins, a guide of 3,478 um). The first
detailed route followed the guides.

The 22 nets of the second row were made by the held test nets' slew
repair. It runs the design repair with the case analysis of ``scan_en``
and ``test_mode`` lifted, so it buffers every net over the limit and not
only the held ones: 33 of the 117 nets come from it (``load_slew438xx``,
``load_slew439xx``, ``wire439xx``). The incremental global route gave 20 of
the 22 short guides, but the incremental detailed route wired them round
P3, 7.9 to 18.9 times their guide. In the release run that route took
884 s and left 20 violations, which three more calls of the router at the
start of the timing repair brought to 5, against 97 s and none for the
first detailed route. On these wires the timing repair then read setup
at -1.715 ns (-23.1 ns in all) with 90 pins at or over their limits, and it
kept the rounds that reached -0.470 and -0.458 ns.

The routed timing repair of the detailed route stage made none of the 117
nets and no detour. Between the snapshots before and after it, no net of
the 117 changed by more than 21 um. The antenna and fill step then moved
net43316 from 158 to 237 um, and the eco stage took it to 2,479 um. The
stage ended with 5 shorts on met2 and met4, all within 5 um of P3's
north-east corner (x 3,926 to 3,931 um, y 500 to 508 um), where the router
found more nets than tracks. The eco stage's routes cleared them. Its
held-net round added no cell and routed nothing (its log reads 0 rounds
routed), so its changes, net43316 and the three nets that it made among
them, came from its two routed repairs.

Each failing path crosses at least one detour:

.. list-table::
   :header-rows: 1

   * - endpoint (slack)
     - detoured nets on the path, routed length (half-perimeter)
   * - ``bus_rdata[30]`` (-0.536 ns)
     - net43763 2,656 um (181), held nets; net43316 2,479 um (141), eco
   * - ``drained`` (-0.466 ns)
     - net43630 2,649 um (224) and net43705 2,763 um (171), held nets
   * - ``bus_rdata[9]`` (-0.437 ns)
     - net41942 2,364 um (539), global route; net43723 2,357 um (421), held nets
   * - ``bus_rdata[11]`` (-0.008 ns)
     - net11465 2,040 um (660), net41942, net34276 2,769 um (1,162), global route
   * - ``p1_rdata[2]`` of line 2 (-0.003 ns)
     - net43682 2,606 um (222), held nets

All 117 nets, longest first, in um. The pins column is the half-perimeter
in the final layout. The guide is that of the global route, or of the
incremental global route of the step that made the net. Routed lengths
are given after the first detailed route, after the held nets' route, at
the end of the detailed route stage and in the final layout. The last
column names the step that made a detour. No other net is longer than 1.9
times its half-perimeter.

.. csv-table::
   :header: net, driver, listed for, pins, guide, first route, held nets, stage end, final, detour

   ``net43638``, "``load_slew43865/X``", slew cap, 249, 304, , 4301, 4302, 4302, held nets
   ``net43664``, "``load_slew43891/X``", slew, 229, 242, , 4241, 4237, 4237, held nets
   ``net43707``, "``load_slew43934/X``", slew, 303, 248, , 3175, 3179, 3179, held nets
   ``net43673``, "``load_slew43900/X``", slew cap, 169, 255, , 3177, 3177, 3177, held nets
   ``net37439``, "``wire37556/X``", slew, 164, 3478, 3121, 3137, 3134, 3136, global route
   ``net43761``, "``wire43988/X``", slew cap, 103, 166, , 3126, 3122, 3129, held nets
   ``net36644``, "``load_slew36643/X``", slew, 1158, 3422, 3019, 3042, 3042, 3042, global route
   ``net43013``, "``rebuffer43130/Y``", slew, 179, 3450, 3050, 3039, 3039, 3039, global route
   ``net43701``, "``load_slew43928/X``", slew cap, 190, 269, , 2919, 2927, 2919, held nets
   ``net36758``, "``load_slew36757/X``", slew, 147, 3202, 2884, 2917, 2917, 2917, global route
   ``net43757``, "``wire43984/X``", slew, 179, 269, , 2895, 2902, 2902, held nets
   ``net43686``, "``load_slew43913/X``", slew cap, 151, 193, , 2868, 2868, 2868, held nets
   ``net43646``, "``load_slew43873/X``", slew cap, 478, 159, , 2854, 2854, 2856, held nets
   ``net43666``, "``load_slew43893/X``", slew cap, 325, 255, , 2798, 2797, 2797, held nets
   ``net43670``, "``load_slew43897/X``", slew cap, 126, 324, , 2781, 2781, 2785, held nets
   ``net43643``, "``load_slew43870/X``", slew cap, 184, 297, , 2791, 2784, 2784, held nets
   ``net34276``, "``rebuffer34275/Y``", path slew, 1162, 2546, 2390, 2769, 2769, 2769, global route
   ``net43705``, "``load_slew43932/X``", path slew, 171, 283, , 2770, 2764, 2763, held nets
   ``net43679``, "``load_slew43906/X``", slew cap, 187, 2953, , 2760, 2760, 2755, held nets
   ``net43645``, "``load_slew43872/X``", slew cap, 130, 159, , 2747, 2747, 2747, held nets
   ``net36501``, "``load_slew36500/X``", slew, 131, 2953, 2653, 2692, 2688, 2688, global route
   ``net30189``, "``rebuffer30188/Y``", slew, 170, 2967, 2630, 2669, 2668, 2670, global route
   ``net43763``, "``wire43990/X``", path slew, 181, 317, , 2657, 2658, 2656, held nets
   ``net43630``, "``load_slew43857/X``", path slew, 224, 248, , 2647, 2649, 2649, held nets
   ``net43729``, "``load_slew43956/X``", slew, 219, 193, , 2630, 2631, 2637, held nets
   ``net43725``, "``load_slew43952/X``", slew, 208, 290, , 2622, 2628, 2623, held nets
   ``net43684``, "``load_slew43911/X``", slew cap, 279, 331, , 2611, 2611, 2611, held nets
   ``net43682``, "``load_slew43909/X``", path slew, 222, 276, , 2587, 2604, 2606, held nets
   ``net43041``, "``rebuffer43158/Y``", slew, 165, 2877, 2556, 2557, 2558, 2558, global route
   ``net36416``, "``load_slew36415/X``", slew, 268, 2698, 2497, 2532, 2544, 2533, global route
   ``net43316``, "``rebuffer43433/Y``", path slew, 141, 200, 140, 161, 237, 2479, eco
   ``net41942``, "``rebuffer42059/Y``", path slew, 539, 2450, 2218, 2365, 2364, 2364, global route
   ``net43723``, "``load_slew43950/X``", path slew, 421, 2367, , 2338, 2357, 2357, held nets
   ``net129254``, "``load_slew129704/X``", slew, 932, 2160, , , , 2231, eco (made)
   ``net11465``, "``rebuffer11465/Y``", path, 660, 2215, 2039, 2039, 2040, 2040, global route
   ``net28241``, "``load_slew28240/X``", slew cap, 1467, 4234, 329, 3924, 3925, 1981, 
   ``net53489``, "``load_slew53932/X``", slew, 890, 2098, , , , 1845, eco (made)
   ``net43681``, "``load_slew43908/X``", slew, 965, 242, , 3150, 3150, 1573, 
   ``net129376``, "``wire129854/X``", slew, 1093, 1442, , , , 1434, 
   ``net37119``, "``load_slew37236/X``", slew, 1111, 2932, 2689, 2826, 2825, 1417, 
   ``net43669``, "``load_slew43896/X``", slew, 1149, 2877, , 2750, 2750, 1378, 
   ``net43627``, "``load_slew43854/X``", slew, 505, 448, , 952, 952, 951, 
   ``net19634``, "``rebuffer19634/Y``", path, 529, 711, 608, 608, 608, 608, 
   ``net11972``, "``rebuffer11972/Y``", path, 488, 738, 560, 560, 560, 560, 
   ``net42407``, "``rebuffer42524/Y``", path, 254, 580, 462, 464, 464, 463, 
   ``net42988``, "``rebuffer43105/Y``", path, 398, 469, 431, 431, 431, 431, 
   ``net43745``, "``load_slew43972/X``", path, 381, 442, , 398, 390, 392, 
   ``net2652``, "``rebuffer2652/Y``", path, 315, 352, 335, 335, 335, 334, 
   ``net21790``, "``rebuffer21790/X``", path, 301, 359, 326, 326, 326, 325, 
   ``net19635``, "``rebuffer19635/Y``", path, 321, 345, 319, 319, 319, 319, 
   ``net2653``, "``rebuffer2653/Y``", path, 254, 338, 294, 294, 294, 295, 
   ``net42406``, "``rebuffer42523/Y``", path, 243, 442, 287, 287, 287, 287, 
   ``net43034``, "``rebuffer43151/X``", path, 254, 407, 281, 281, 281, 281, 
   ``net40914``, "``rebuffer41031/Y``", path, 261, 331, 262, 262, 280, 280, 
   ``net42982``, "``rebuffer43099/Y``", path, 174, 338, 224, 250, 250, 256, 
   ``net41944``, "``rebuffer42061/Y``", path, 227, 373, 255, 255, 255, 255, 
   ``net20936``, "``rebuffer20936/Y``", path, 240, 338, 256, 256, 251, 251, 
   ``net43727``, "``load_slew43954/X``", path, 171, 276, , 232, 232, 232, 
   ``net40618``, "``rebuffer40735/Y``", path, 205, 2539, 2401, 237, 230, 224, 
   ``net41825``, "``rebuffer41942/Y``", path, 218, 228, 219, 219, 223, 223, 
   ``net41905``, "``rebuffer42022/Y``", path, 204, 269, 223, 223, 223, 223, 
   ``net43342``, "``rebuffer43459/X``", path, 209, 269, 216, 216, 220, 220, 
   ``net11341``, "``rebuffer11341/Y``", path, 150, 2622, 2510, 211, 215, 215, 
   ``net37210``, "``load_slew37327/X``", path, 163, 2456, 2309, 200, 207, 208, 
   ``net43631``, "``load_slew43858/X``", path, 179, 269, , 198, 195, 204, 
   ``net43706``, "``load_slew43933/X``", path, 133, 207, , 186, 198, 198, 
   ``net43722``, "``load_slew43949/X``", path, 156, 221, , 190, 192, 192, 
   ``net41904``, "``rebuffer42021/Y``", path, 185, 242, 188, 188, 188, 188, 
   ``net43317``, "``rebuffer43434/Y``", path, 172, 262, 186, 185, 185, 185, 
   ``net34275``, "``rebuffer34274/Y``", path, 161, 235, 165, 184, 184, 184, 
   ``net43728``, "``load_slew43955/X``", path, 147, 207, , 179, 179, 179, 
   ``net43683``, "``load_slew43910/X``", path, 103, 166, , 155, 158, 154, 
   ``net43724``, "``load_slew43951/X``", path, 102, 138, , 144, 145, 145, 
   ``net43520``, "``load_slew43637/X``", path, 81, 124, 78, 80, 80, 80, 
   ``u_tx_core.u_bridge.memory_hit``, "``u_tx_core.u_bridge.memory_hit$_DFFE_PP0P_/Q``", path, 76, 110, 73, 73, 73, 76, 
   ``_000163_``, "``u_tx_core.gen_line[2].u_memory.u_macro/dout1[2]``", path, 61, 76, 62, 62, 62, 62, 
   ``_019922_``, "``_105405_/X``", path, 50, 69, 43, 43, 52, 52, 
   ``_080438_``, "``_161405_/Y``", path, 47, 69, 47, 47, 47, 47, 
   ``net15038``, "``rebuffer15038/Y``", path, 42, 62, 42, 42, 42, 45, 
   ``net41947``, "``rebuffer42064/Y``", path, 30, 97, 38, 38, 38, 38, 
   ``_020242_``, "``_105725_/Y``", path, 30, 48, 7, 7, 28, 28, 
   ``net41946``, "``rebuffer42063/Y``", path, 13, 28, 21, 21, 21, 21, 
   ``_038092_``, "``_122860_/X``", path, 19, 48, 6, 6, 20, 20, 
   ``_039977_``, "``_124636_/Y``", path, 21, 21, 16, 16, 20, 20, 
   ``_058500_``, "``_141883_/X``", path, 16, 28, 19, 19, 19, 19, 
   ``_038094_``, "``_122862_/Y``", path, 12, 28, 12, 12, 15, 15, 
   ``_019830_``, "``_105315_/X``", path, 12, 28, 15, 15, 13, 13, 
   ``net37552``, "``rebuffer37669/Y``", path, 13, 21, 9, 9, 12, 12, 
   ``_019919_``, "``_105402_/Y``", path, 10, 0, 11, 11, 11, 11, 
   ``_080411_``, "``_161378_/Y``", path, 11, 28, 1, 1, 10, 10, 
   ``_057386_``, "``_140831_/X``", path, 8, 14, 10, 10, 9, 9, 
   ``_058501_``, "``_141884_/X``", path, 9, 14, 8, 8, 8, 9, 
   ``net43551``, "``load_slew43668/X``", path, 8, 3008, 2656, 7, 9, 9, 
   ``_038093_``, "``_122861_/X``", path, 8, 14, 4, 4, 8, 8, 
   ``_058498_``, "``_141881_/Y``", path, 9, 14, 8, 8, 8, 8, 
   ``_072194_``, "``_154091_/Y``", path, 6, 0, 2, 2, 8, 8, 
   ``_082223_``, "``_163016_/X``", path, 9, 28, 8, 8, 8, 8, 
   ``_058497_``, "``_141880_/Y``", path, 7, 14, 7, 7, 7, 7, 
   ``_080338_``, "``_161306_/Y``", path, 8, 14, 5, 6, 6, 6, 
   ``_058496_``, "``_141879_/Y``", path, 7, 0, 6, 6, 6, 6, 
   ``net17788``, "``rebuffer17788/X``", path, 4, 14, 7, 7, 6, 6, 
   ``_020241_``, "``_105724_/X``", path, 7, 28, 5, 5, 5, 5, 
   ``net43341``, "``rebuffer43458/X``", path, 5, 2104, 1975, 6, 6, 5, 
   ``_071637_``, "``_153584_/X``", path, 7, 14, 5, 5, 5, 5, 
   ``net41906``, "``rebuffer42023/Y``", path, 7, 14, 4, 4, 4, 4, 
   ``net40913``, "``rebuffer41030/Y``", path, 3, 14, 3, 3, 4, 4, 
   ``net41826``, "``rebuffer41943/Y``", path, 3, 0, 2, 2, 4, 4, 
   ``_058499_``, "``_141882_/Y``", path, 3, 14, 3, 3, 3, 3, 
   ``net43033``, "``rebuffer43150/X``", path, 4, 14, 3, 3, 3, 3, 
   ``net11467``, "``rebuffer11467/Y``", path, 5, 0, 2, 2, 3, 3, 
   ``net43521``, "``load_slew43638/X``", path, 9, 14, 3, 4, 4, 3, 
   ``_003552_``, "``_089828_/Y``", path, 4, 41, 2, 2, 2, 2, 
   ``net40617``, "``rebuffer40734/Y``", path, 4, 14, 2, 2, 2, 2, 
   ``_080342_``, "``_161310_/Y``", path, 6, 28, 2, 2, 2, 2, 
   ``u_tx_core.gen_line[3].u_player.active``, "``u_tx_core.gen_line[3].u_player.active$_DFFE_PP0P_/Q``", path, 3, 28, 2, 2, 1, 1, 
   ``u_tx_core.u_bridge.line[0]``, "``u_tx_core.u_bridge.line[0]$_DFFE_PP0P_/Q``", path, 2, 0, 1, 1, 1, 1, 
   ``_039303_``, "``_124004_/X``", path, 1, 41, 1, 1, 1, 1, 

The worst slew pin, ``load_slew43866/A`` (5.151 ns), is the end of
net43638: 249 um of pins, a guide of 304 um and 4,302 um of wire. The pin
with the most capacitance, ``wire43988/X`` (685.5 fF), drives
net43761: 103 um of pins, a guide of 166 um and 3,129 um of wire.

Zones of the east end
---------------------

``scripts/area_budget.py`` now also splits the east end into zones found
from the macro outlines. The east strip lies east of P3 and P0 and is cut at
P3's top and P0's bottom. The channels lie between the pulse macros from
their bottom to their top edge. The strip under P1 to P3 runs from the core's
bottom to the macros, and the band over them from their top to the north
row. The rest of the core closes the list. Cell area is given for the
release's detailed placement and routed layout. Beside it is the global
route's demand from the guides, as track length on each layer, against the
track length that the zone holds at the layer's pitch outside the macros
(the grid's straps are not deducted), and the gcell edges that the
congestion report lists as over capacity, with their overflow in tracks.

.. list-table::
   :header-rows: 1

   * - zone
     - room for cells (um2)
     - cells placed
     - cells routed
     - met1 guide / tracks (um)
     - met2
     - met3
     - met4
     - edges over
     - overflow
   * - east strip beside P3
     - 30,719
     - 10,361 (34%)
     - 13,265 (43%)
     - 16,722 / 111,524 (15%)
     - 58,127 / 82,431 (71%)
     - 16,938 / 55,762 (30%)
     - 39,994 / 41,215 (97%)
     - 442
     - 987
   * - east strip beside the band
     - 24,774
     - 19,858 (80%)
     - 21,762 (88%)
     - 15,915 / 78,754 (20%)
     - 34,141 / 58,210 (59%)
     - 18,955 / 39,377 (48%)
     - 23,719 / 29,105 (81%)
     - 112
     - 230
   * - east strip beside the north row
     - 28,634
     - 4,461 (16%)
     - 4,837 (17%)
     - 2,917 / 104,950 (3%)
     - 21,905 / 77,572 (28%)
     - 2,970 / 52,475 (6%)
     - 9,966 / 38,786 (26%)
     - 2
     - 2
   * - channel P1 to P2
     - 16,662
     - 383 (2%)
     - 412 (2%)
     - 242 / 73,507 (0%)
     - 9,160 / 54,331 (17%)
     - 612 / 36,754 (2%)
     - 5,460 / 27,166 (20%)
     - 0
     - 0
   * - channel P2 to P3
     - 16,662
     - 837 (5%)
     - 1,588 (10%)
     - 3,322 / 73,507 (5%)
     - 45,178 / 54,331 (83%)
     - 5,231 / 36,754 (14%)
     - 33,267 / 27,166 (122%)
     - 532
     - 1,101
   * - strip under P1 to P3
     - 158,118
     - 39,429 (25%)
     - 40,088 (25%)
     - 253,146 / 561,211 (45%)
     - 70,238 / 414,808 (17%)
     - 193,072 / 280,605 (69%)
     - 10,887 / 207,404 (5%)
     - 58
     - 83
   * - band over P1 to P3
     - 745,011
     - 497,193 (67%)
     - 531,524 (71%)
     - 672,733 / 2,273,044 (30%)
     - 619,657 / 1,680,076 (37%)
     - 820,546 / 1,136,522 (72%)
     - 253,783 / 840,038 (30%)
     - 204
     - 271
   * - rest of the core
     - 1,169,927
     - 653,357 (56%)
     - 679,443 (58%)
     - 887,611 / 4,047,574 (22%)
     - 947,873 / 2,991,685 (32%)
     - 990,951 / 2,023,787 (49%)
     - 411,213 / 1,495,843 (27%)
     - 176
     - 221

The channel between P2 and P3 holds 1,588 um2 of cells in 16,662 um2, yet
its guides ask 122% of the met4 tracks and 83% of the met2 tracks, and 532 of
the congestion report's 1,526 edges lie there. The east strip beside P3
asks 97% of met4 and has 442 edges. Between them they hold 974 of the
1,526 edges and 2,088 of the 2,895 tracks of overflow. The channel between
P1 and P2 has none.

The router's own gcell grid reads the same. In the channel between P2 and
P3, met2 is at 114% of its capacity and 532 of its 540 gcells are over on
met2. In the gcells from x 3,870 um and y 430 to 540 um, at P3's corner,
met1 to met4 stand at 90%, 108%, 80% and 93%. Note that the grid gives met4
11 tracks per 6.9 um gcell, where the met4 pitch of 0.92 um gives 7.5. The
global route may therefore count more met4 room than the detailed router
has. This was not followed further.

What stands at the hot spot
---------------------------

The macro pins that face the two zones:

.. list-table::
   :header-rows: 1

   * - zone
     - pins
   * - channel P2 to P3
     - P3 port 0 address and controls (``addr0[2..8]``, ``csb0``,
       ``web0``) and ``clk0`` on P3's west edge; P2 port 1 address
       (``addr1[2..6]``, ``csb1``) on P2's east edge
   * - east strip beside P3
     - P3 port 1 address ``addr1[2..6]`` (y 156 to 185 um) and ``csb1``
       (y 484 um) on P3's east edge
   * - P3's north-east corner, on the top edge
     - ``addr1[0]``, ``addr1[1]`` (x 3,836 to 3,842 um) and ``clk1``
       (x 3,898 um), with ``dout1`` along the rest of the top edge

Port 0 data (``din0``, ``dout0``, ``wmask0``) of P2 and P3 lies on their
south edges and faces the strip under them, not the hot spot.

Cells in the two zones, by unit, in the routed layout (um2):

.. list-table::
   :header-rows: 1

   * - unit
     - east strip beside P3
     - channel P2 to P3
     - east strip beside the band
   * - tone 4
     - 
     - 
     - 31
   * - tone 5
     - 
     - 8
     - 8,054
   * - register port and crossings
     - 
     - 18
     - 
   * - pulse request crossings
     - 
     - 40
     - 
   * - tx bridge and pulse table
     - 739
     - 523
     - 215
   * - pulse player 0
     - 125
     - 71
     - 1,657
   * - pulse player 1
     - 2,343
     - 221
     - 4,003
   * - pulse player 2
     - 3,867
     - 230
     - 1,625
   * - pulse player 3
     - 4,975
     - 149
     - 1,172
   * - clock and reset control
     - 483
     - 125
     - 4,144
   * - clock tree
     - 251
     - 11
     - 450
   * - taps
     - 480
     - 191
     - 410

The nets with routed wire in each zone, by kind. A net is put in the first
kind that fits, following it through buffers and inverters to its source
and its loads: port 0 data of P2 and P3, addresses and controls of the pulse
macros, the tx clock gate block (the tx root gate and its ungated
registers), drive data to the east pins (from the drive output registers on),
port 1 data of a pulse macro, bridge readback (the fan-in of the
``bus_rdata`` registers and their outputs), port 0 data of P0 and P1, the fan-in of the drive
output registers (player to drive registers), bridge write data, address
and controls, player control, the held test nets, clock monitors and the
clock tree.

.. list-table::
   :header-rows: 1

   * - kind
     - channel P2 to P3, nets
     - wire (mm)
     - east strip beside P3, nets
     - wire (mm)
   * - port 0 data of P2 and P3
     - 0
     - 0.0
     - 36
     - 4.6
   * - addresses and controls of the pulse macros
     - 44
     - 7.5
     - 32
     - 3.2
   * - tx clock gate block
     - 20
     - 3.3
     - 75
     - 11.1
   * - drive data to the east pins
     - 7
     - 2.7
     - 550
     - 39.7
   * - port 1 data (bridge readback)
     - 2
     - 0.9
     - 27
     - 2.2
   * - bridge readback
     - 97
     - 26.4
     - 362
     - 45.3
   * - port 0 data of P0 and P1
     - 2
     - 0.5
     - 14
     - 2.9
   * - player to drive registers
     - 6
     - 2.7
     - 123
     - 13.3
   * - bridge write data, address and controls
     - 76
     - 19.4
     - 16
     - 1.6
   * - player control
     - 33
     - 8.0
     - 4
     - 1.0
   * - held test nets
     - 16
     - 2.5
     - 4
     - 0.4
   * - clock monitors
     - 0
     - 0.0
     - 2
     - 0.5
   * - other
     - 55
     - 9.3
     - 35
     - 3.9
   * - total
     - 358
     - 83.3
     - 1280
     - 129.5

.. list-table::
   :header-rows: 1

   * - unit of the net's source
     - channel P2 to P3
     - east strip beside P3
   * - pulse player 3
     - 64
     - 512
   * - pulse player 2
     - 58
     - 371
   * - pulse player 1
     - 48
     - 200
   * - tx bridge and pulse table
     - 126
     - 33
   * - clock and reset control
     - 33
     - 85
   * - pulse player 0
     - 6
     - 54
   * - port scan_en
     - 6
     - 20
   * - register port and crossings
     - 17
     - 5

Where the tx cells stand in the routed layout:

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - x (um)
     - y (um)
     - zones
   * - tx root gate (``u_clock_reset_control.u_tx.u_root_gate``)
     - 1
     - 3,984
     - 684
     - east strip beside the band, 18 um west of the ``tx_clk`` pin (y 682.4)
   * - its ungated registers
     - 137
     - 3,889 to 3,983
     - 646 to 711
     - 81 in the east strip beside the band, 56 in the band
   * - drive output registers, line 0 (pins at y 772 to 859)
     - 65
     - 3,959 to 3,991
     - 812 to 956
     - 52 beside the north row, 13 beside the band
   * - line 1 (pins at y 684 to 771)
     - 65
     - 3,366 to 3,991, median 3,978
     - 385 to 839, median 719
     - 49 beside the band, 14 beside P3, 2 in the band
   * - line 2 (pins at y 594 to 681)
     - 65
     - 3,943 to 3,989
     - 341 to 583
     - 52 beside P3, 13 beside the band
   * - line 3 (pins at y 506 to 593)
     - 65
     - 3,952 to 3,991
     - 208 to 409
     - all 65 beside P3
   * - tx bridge registers and named cells (``u_tx_core.u_bridge.*``)
     - 85
     - 1,992 to 3,946, median 3,158
     - 18 to 586, median 50
     - 64 under P1 to P3, 18 in the band, 2 beside P3, 1 in the channel P2 to P3
   * - of them the ``bus_rdata`` registers
     - 32
     - 3,223 to 3,946, median 3,412
     - 37 to 540, median 61
     - 19 under P1 to P3, 11 in the band, 2 beside P3
   * - all cells of the unit tx bridge and pulse table
     - 2,006
     - 1,991 to 3,991, median 3,476
     - 18 to 1,068, median 573
     - 1,589 in the band, 283 under P1 to P3, 59 in the channel P2 to P3, 55 beside P3
   * - ``p1_rdata`` registers, line 1 (P1)
     - 32
     - 3,899 to 3,983
     - 428 to 796
     - 26 beside the band, 5 beside P3
   * - ``p1_rdata`` registers, line 2 (P2)
     - 32
     - 2,799 to 3,973, median 3,946
     - 407 to 521
     - 18 beside P3, 10 in the band, 4 beside the band
   * - ``p1_rdata`` registers, line 3 (P3)
     - 32
     - 3,395 to 3,778
     - 518 to 529
     - all 32 in the band, over P3's port 1 data pins

The tx root gate and its 137 ungated registers stand in front of the drive
pins of lines 1 and 2, beside the ``tx_clk`` pin, and the drive output
registers of lines 2 and 3 stand below their pins. Those of line 3 stand
100 to 385 um under its pins, all beside P3. The drive nets and the nets
of the players that feed the drive registers make up 673 of the 1,280
nets in the east strip beside P3. The ``p1_rdata`` registers of line 1
stand in the east strip, 1.6 to 2.1 mm east of P1's port 1 data pins, and
most of those of line 2 about 1 mm east of P2's. The ``bus_rdata``
registers stand under P2 and P3 and in the band over them. Bridge readback
nets are 97 of the 358 nets in the channel between P2 and P3 and 362 of
the 1,280 in the east strip beside P3.

Not done
--------

* The eco stage was not rerun, so its first routed repair and its slew
  margin repair were not told apart. Its one detour (net43316) and the
  nets that it made are given to the two repairs together.
* No change to the floorplan, the placement or the flow was tried, so the
  record names what stands at the corner but shows no layout without the
  detours.
* The track capacity of the zone table does not deduct the power straps,
  and the global route's demand counts one track per guide, not the wire
  widths.
* The kinds of net were assigned by the rules above. 55 nets in the
  channel between P2 and P3 and 35 in the east strip beside P3 fit none of
  them and are listed as other.
* The pictures were drawn from the release's final DEF and global route,
  not from the rerun's databases. The layout picture came from a scratch
  copy of ``scripts/layout_image.tcl`` that highlights the nets.
* The net lengths, the snapshots' queries and the rules for the kinds of
  net ran from scratch scripts outside the project, so the net table and
  the crossing counts cannot be regenerated from the repository alone. The
  zone tables can (``make area-budget``, or ``scripts/area_budget.py`` with
  the release's files as stages).
