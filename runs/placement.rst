First placement
===============

These runs took the full RTL at 8 tones from synthesis through detailed
placement with ``make place``, then ``make check-floorplan`` and
``make early``. Timing is at ss_100C_1v60 with the functional constraints, so
scan flip-flops, 5% derates and setup uncertainty are in, and clocks are still
ideal.

Floorplan
---------

On the last RTL the die is 4002.0 by 1283.8 um (5.14 mm2). The core is 3991.9
by 1273.0 um, and its band between the macro rows is 308.7 um high. The north
pin gap is 60 um wide and the south register gap 193.1 um. The 15,149
flip-flops bring the cell area after the scan swap to 996,200 um2.

The band was first sized for 56% from the synthesized area with the scan
swap. Timing-driven placement then added 13.7% of cell area in buffers and
sizes, and the check read::

    utilization: 1167838 um2 of cells and taps over 1832194 um2, 63.7%
    FAIL utilization: 1 problems

The floorplan now sizes the band for the placed area, taken as 8% above the
synthesized area after the scan swap. Placement adds 9.5% at the density
below, repair adds about 1,500 buffers, and the check reads 56.8%.

Placement density
-----------------

At a target density of 0.65 the placer spread the tone channels' multipliers
through the SRAM channels into the north strip. The worst rx path climbed from
the band at y = 817 um to y = 1235 um and back. A density of 0.85 keeps each
channel in the band. These figures are from the RTL before the accumulator
change below.

.. list-table::
   :header-rows: 1

   * - density
     - rx WNS (ns)
     - rx TNS (ns)
     - failing rx endpoints
     - added area
     - trial global route
   * - 0.65
     - -1.31
     - -95.0
     - 256
     - 14.7%
     - not run
   * - 0.75
     - -0.83
     - -13.6
     - 67
     - 10.5%
     - not run
   * - 0.85
     - -0.47
     - -4.5
     - 44
     - 10.2%
     - up to 143%, 3,225 tracks over 115%
   * - 0.92
     - -0.21
     - -3.4
     - 56
     - 9.6%
     - up to 166%, 11,350 tracks over 115%

The density of 0.92 gained another 0.26 ns but more than tripled the crowded
tracks, so the flow keeps 0.85. The trial global route is no stage of the
flow. On the final placement it reads up to 145% in the south strip beside
the register gap, with 1,324 tracks over 115%.

Scan chains
-----------

The first check found four synchronizer first stages, on chains 12 and 15,
that fed another flip-flop besides their second stage. Timing-driven placement
had put inverters on the nets between first and second stages, so the
stitcher no longer saw the pairs and placed them apart::

    chain 12: synchronizer stage u_clock_reset_control.u_tx.g_gate.u_sync_stop_request.first_stage$_DFF_PP0_ feeds rebuffer2095, u_tx_register_crossing.bus_addr\[7\]$_DFFE_PP_

The nets from first stages are now marked dont_touch before placement and
repair, and every chain passes. The 16 chains hold 1,086 to 1,115 flip-flops
on rx_clk, 744 and 779 on tx_clk, and 246 and 297 on reg_clk.

Timing
------

The accumulators of the tone channels missed rx by 0.47 ns, since the
first-sample flag needed 2.2 ns of buffering to reach all 80 bits. The RTL now
registers four copies of the flag. A later RTL let the clock monitors assert a
partner's reset synchronizers directly, and synthesis then missed every clock
by over 1 ns, because the constraints did not yet bound those paths. Before
synthesis the asynchronous pins are named RESET and SET, so the constraints
now look for those names besides RESET_B and SET_B. The last run below is on
that RTL, with 95,178 cells and 15,149 flip-flops, and reads 56.8%.

.. list-table::
   :header-rows: 1

   * - clock
     - period (ns)
     - WNS before (ns)
     - WNS after (ns)
     - TNS after (ns)
     - failing endpoints after
   * - rx_clk
     - 8.888
     - -0.47
     - -0.32
     - -12.6
     - 111
   * - tx_clk
     - 10.0
     - 1.03
     - 0.60
     - 0
     - 0
   * - reg_clk
     - 20.0
     - 4.73
     - 4.93
     - 0
     - 0

Every failing rx endpoint lies in ``tone_channel``. The phase accumulator
(``phase``, -0.32 ns) adds the 32-bit frequency word in one cycle. The first
stage of ``sum_of_products`` (``product1_low``, ``product1_high`` and
``product0_low`` of the mixers and kernels, down to -0.29 ns) multiplies 16 by
8 or 9 bits and propagates the carry in one cycle. The accumulators
(``sum_q``, -0.28 ns) are the third group. Both of the first two are long
paths of the RTL::

    Startpoint: u_rx_core.g_tone[2].u_tone_channel.readout_freq[0]
    Endpoint: u_rx_core.g_tone[2].u_tone_channel.phase[31]
    -0.317   slack (VIOLATED)

An intermediate RTL also missed tx by 0.38 ns in ``clock_monitor`` and
``domain_control``, where the partner's Gray count was turned into binary,
differenced and compared, and the result enabled the reset count in the same
cycle. That path stayed within about 40 um, so placement could not shorten
it. It meets on the last RTL.

Sign-off before routing
-----------------------

``make early`` passes lock, sdc, constrained, exceptions and the taps in both
modes. The first run failed sdc in shift mode, since the functional ports had
delays there with no budget. Without those delays, constrained failed on 87
inputs and 337 outputs. The functional ports now keep their budgets in shift
mode, and the sign-off configuration lists them for that mode.

A trial run of the crossings and structure checks on the placed netlist found
the stop status levels unlisted, which now have their entry, and then passed.
Hold, clock trees, routing and the fast corner were not run at this stage.
