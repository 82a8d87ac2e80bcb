First routed layout
===================

This run took the placed design (95,178 cells after synthesis, 15,149
flip-flops, 13 SRAMs) through the clock trees, global and detailed routing,
fill and the GDS with ``make gds``, and then ran the whole sign-off on the
routed layout. The flow times both corners from the clock tree on. The
layout is not signed off.

Stages
------

Each stage reads the database of the one before and writes its own database
and DEF under ``build/flow``. The times are wall times on 8 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - time
     - result
   * - clock tree
     - ``flow/clock_tree.tcl``
     - 85 s
     - three trees, 1,807 clock buffers, setup and hold repaired at both
       corners
   * - global route
     - ``flow/global_route.tcl``
     - 54 s
     - two full routes, 120 gcell edges over the adjusted capacity and none
       short of free tracks
   * - detailed route
     - ``flow/detail_route.tcl``
     - 152 s
     - 0 router violations, 0 antenna violations by the router's check,
       fill
   * - final views
     - ``flow/final.tcl``
     - 4 s
     - ``final.def``, ``final.v``, ``final.spef``, reports at both corners
   * - GDS
     - ``scripts/def_to_gds.py``
     - 55 s
     - ``parakou_rru.gds``, 209 MB

Clock trees
-----------

Placement had pulled all three root gates to their enable registers in the
south strip, near x = 2,800 um. The clock stage first puts each gate back
beside its pin: rx_clk on the west edge, tx_clk on the east edge and reg_clk
in the south gap. A clkbuf_16 trunk buffer then takes the gated rx clock to
the centre of its 12,959 gated sinks, at (1,781, 603) um, and the trees are
built below it. The first settings gave trees far over the insertion limits,
and the library's own clock cells and slew aim gave the shortest trees:

.. list-table::
   :header-rows: 1

   * - tree settings
     - rx insertion (ns)
     - tx insertion (ns)
     - reg insertion (ns)
   * - clkbuf_4 to 16, sink slew 0.2 ns, skew 0.3 ns
     - 6.27 to 6.50
     - 4.81 to 5.09
     - 3.05 to 3.07
   * - clkbuf_8 and 16, sink slew 0.25 ns, skew 0.3 ns
     - 5.15 to 5.70
     - 3.39 to 3.71
     - 3.11 to 3.19
   * - library cells and slew, skew 0.4 ns (kept)
     - 3.80 to 3.88
     - 3.10 to 3.17
     - 2.42 to 2.44

These are the tree builder's figures at the slow corner. On the routed
layout, ``make check-clocks`` reads every register and macro clock pin with
extracted wires. Insertion is the late arrival of the rising edge, and skew is
the spread of those arrivals in each domain:

.. list-table::
   :header-rows: 1

   * - domain
     - limit (ns)
     - clock pins
     - slow insertion (ns)
     - slow skew (ns)
     - fast insertion (ns)
     - fast skew (ns)
   * - rx_clk
     - 4.5
     - 13,095 (18 of macros)
     - 3.725 to 4.172
     - 0.447
     - 1.488 to 1.717
     - 0.229
   * - tx_clk
     - 4.0
     - 1,525 (8 of macros)
     - 2.587 to 2.757
     - 0.170
     - 0.985 to 1.109
     - 0.123
   * - reg_clk
     - 4.0
     - 537
     - 2.651 to 2.754
     - 0.103
     - 1.043 to 1.083
     - 0.039

Shift mode reads the same figures, since its clock gates are open. The SDC
sets no slew limit on clock paths, so the check reports none. With a limit of
0.15 ns added to a copy of the SDC, the walk covered 18,779 tree pins and
found the worst slew of 0.398 ns at the slow corner. The check failed, as it
must, with the rx insertion limit set to 2 ns (``make check-clocks-case``)::

    FAIL func slow rx_clk insertion: 1 problems
        insertion 4.172 ns at u_rx_core.g_tone[4].u_tone_channel.u_mixer_q.product0_high[17]$_DFF_P_/CLK is over 2.000 ns

Routing
-------

The router uses met1 to met4, with clocks on met3 and met4, and met5 holds
only the grid. Global routing decided the stage. The first settings kept
back 45% of met1 and 35% of met2 and repaired setup on the first routes.
Setup repair added about 7,800 buffers, and the second route then failed::

    [WARNING GRT-1285] 2255 nets must cross the edge of the area from (1552.5, 0.0) to (1980.3, 1283.8) um, but at these settings the router counts 2091 tracks across it

That cut runs through K2, K3 and B and past the register gap. Other trials
failed in the south strip under P1, where 410 nets cross 62 um with 325
tracks, or routed with detours that left slews up to 9.9 ns. The kept
settings reserve 20% of met1 and met2 and none of met3 and met4. Slew and
hold are repaired on the first route, the nets are routed again from the
start, and setup is repaired with few cells at a time on the second route.

.. list-table::
   :header-rows: 1

   * - route
     - gcell edges over adjusted capacity
     - edges short of free tracks
   * - first full route
     - 341 (418 tracks)
     - 0
   * - second full route
     - 120 (152 tracks)
     - 0
   * - incremental update after setup repair
     - 5,697 tracks
     - 688

Incremental routing counts the overflow of the routes it keeps, so the last
update reports 688 crowded edges, worst at (1,532, 69) um beside the register
gap. Detailed routing went from 52,151 violations in its first pass to none
in 25 passes, and the router's antenna and wiring checks found nothing.
Sign-off's own antenna check found 8 nets on met4 into SRAM address pins
over the side-area ratio (6,760.8 against 3,204.0 on P0 ``addr0[5]``), which
the place-and-route tool's check does not count.

Utilization
-----------

``make check-utilization`` reuses the figure of the floorplan check, cell and
tap area over the core less the macros and their halos::

    utilization: 1200137 um2 of cells and taps over 1984205 um2, 60.5%
    FAIL utilization: 60.5% is outside 56% +-3

Placement read 58.8% before the trees. The clock buffers, hold buffers,
repair buffers and diodes added 1.7 points. Against a target of 50% +-1
(``make check-utilization-case``) the check fails, as it must.

Timing
------

The flow's own figures on extracted wires, functional mode:

.. list-table::
   :header-rows: 1

   * - corner
     - clock
     - WNS (ns)
     - TNS (ns)
     - failing endpoints
     - worst hold (ns)
   * - slow
     - rx_clk
     - -0.394
     - -29.10
     - 283
     - 0.412
   * - slow
     - tx_clk
     - 0.281
     - 0
     - 0
     - 0.604
   * - slow
     - reg_clk
     - 5.003
     - 0
     - 0
     - 0.520
   * - fast
     - rx_clk
     - 2.679
     - 0
     - 0
     - 0.116
   * - fast
     - tx_clk
     - 2.812
     - 0
     - 0
     - 0.143
   * - fast
     - reg_clk
     - 8.554
     - 0
     - 0
     - 0.147

Sign-off, with its own extraction, reads each mode at three corners:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ns)
     - hold WNS (ns)
   * - func
     - ss_100C_1v60
     - -0.225 (97 endpoints, -6.98 in all)
     - 0.357
   * - func
     - tt_025C_1v80
     - 2.264
     - 0.159
   * - func
     - ff_n40C_1v95
     - 2.834
     - 0.090
   * - shift
     - ss_100C_1v60
     - -4.765 (recovery, 1,755 endpoints)
     - -0.247
   * - shift
     - tt_025C_1v80
     - 1.321
     - -0.169
   * - shift
     - ff_n40C_1v95
     - 3.950
     - -0.127

Sign-off's clock check passed with a latency of 3.99 ns, a skew of 0.380 ns
and a clock-pin slew of 125 ps at the typical corner.

Every failing setup endpoint lies in ``tone_channel``, in the first stage of
``sum_of_products`` (``product0_low``, ``product1_low`` of the mixers and
kernels), which multiplies 16 by 8 or 9 bits and propagates the carry in one
cycle. This is a long path of the RTL, as at placement::

    setup/func/ss_100C_1v60: -0.2252 ns, u_rx_core.g_tone[4].u_tone_channel.u_mixer_q.result[8]$_DFF_P_/Q to u_rx_core.g_tone[4].u_tone_channel.u_kernel_i.product1_low[17]$_DFF_P_/D; 97 of 30880 endpoints miss

In shift mode ``rst_n`` reaches every reset pin through the test muxes, and
the SDC bounds that path at 8.888 ns. The functional reset trees take about
7 ns from their synchronizers, so the pin adds the rest::

    recovery/shift/ss_100C_1v60: -4.7646 ns (at least 0), rst_n to u_register_port.csr_rdata[20]$_DFFE_PP0P_/RESET_B; 1755 of 3706 endpoints miss

The flow repairs the functional mode only. A second run gave the stages
both modes as scenes of their own. It left shift recovery at -5.72 ns and
took rx setup from -0.39 to -1.12 ns and tx to -0.37 ns, so the repairs
went back to the functional mode, and the final reports keep both modes.
Shift hold from ``scan_in`` (-0.247 ns) has the same cause.

Sign-off
--------

The whole sign-off ran in about 46 minutes and ended ``SIGNOFF FAIL``.
``runs/signoff_first.txt`` holds its lines. The layout checks passed for
placement, grid, macros, routing (0 router violations, no opens or shorts),
LVS, clocks, sdc, constrained and exceptions. The misses of the layout are:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - slack
     - -0.225 ns func setup, -4.765 ns shift recovery, -0.247 ns shift hold
     - sum_of_products in one cycle, rst_n through the test muxes, shift mode
       not repaired
   * - electrical
     - 1.029 ns slew at 4 pins, 21 outputs without a buffer
     - the tool's extraction saw no slew over 0.75 ns
   * - antenna
     - 8 nets into SRAM address pins on met4
     - side-area ratio, which the tool's check leaves out
   * - drc
     - 23 markers of npc.2
     - o21ai_0 beside and2_0 after repair

Every legalization now pads o21ai_0 as well as conb_1. Buffering every
output in the clock stage fixed the unbuffered ports in a trial, but rx
read -1.44 ns at global route against -0.40 ns before, so it was not kept.
Neither change has been through a sign-off run.

Power, IR drop, gate-level simulation, the goals and the bench could not be
judged, because the testbench did not build while it was being changed
(``RESET_ENTRY_EDGES`` undefined), and five tests fail on the RTL. No IR drop
figure exists yet. The grid passed its connectivity check. Every miss has a
row in ``signoff/pending``.

Not checked
-----------

``make ci-flow`` and ``make signoff`` were written but not run end to end.
``make equivalence`` on ``final.v`` ended without an answer (exit 2) twice,
after 1,689 s and, with the unset registers free to start as the reset
chooses, after 1,483 s. Both times 272 registers of the reference
(``_7838_`` and ``_8311_``, 128 bits each) found no partner. The sign-off
equivalence check passed on the same netlist. The scan flush and the four-state check were run on the placed netlist only (``make scan-sim``, ``make xcheck-sim``), not yet on the routed one.
