Runs
====

Each row is a run that decided something. Slack is at ss_100C_1v60 in the
functional mode unless a mode is named, and area is standard-cell area over
the core less macros and halos. The records beside this table give the
paths, the causes and the figures before and after.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - worst hold (ns)
     - overflow
     - DRC
     - area
     - record
   * - cell count at 4 to 10 tones
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 95,304 cells at 8 tones
     - ``cell_count.rst``
   * - placement at density 0.65
     - detailed placement
     - rx -1.31
     - -95.0
     - not run
     - not run
     - not run
     - 63.7%
     - ``placement.rst``
   * - placement at density 0.85, RTL of commit b07ee8a
     - detailed placement
     - rx -0.47
     - -4.5
     - not run
     - 143% peak (trial route)
     - not run
     - 56.6%
     - ``placement.rst``
   * - placement, accumulator flag copied (546ae27)
     - detailed placement
     - rx -0.32, tx +0.60, reg +4.93
     - -12.6
     - not run
     - not run
     - not run
     - 56.8%
     - ``placement.rst``
   * - first routed layout (e97a6cf)
     - GDS, whole sign-off
     - rx -0.225; shift recovery -4.765
     - -6.98
     - func +0.090 (ff); shift -0.247
     - 0 after detailed routing
     - 0 router; 23 npc.2 in the kit deck
     - 60.5%
     - ``route.rst``, ``signoff_first.txt``
   * - mutants after the classifier fix (7b74644)
     - function
     - 
     - 
     - 
     - 
     - 
     - 
     - ``mutants.rst``
   * - steps after a clock stop (fbb54c3 and after)
     - function, synthesis (97,388 cells)
     - 
     - 
     - 
     - 
     - 
     - 
     - ``stop_handling.rst``
   * - clean rebuild, then congestion allowed (5414c45)
     - global route; detailed route stopped
     - not timed
     - 
     - 
     - 82, then 420 gcell edges short
     - 452 router violations after 24 passes
     - 57.1% placed
     - ``route_rebuild.rst``
   * - south strip 70 um, three-slice multipliers (1b1d696)
     - GDS, whole sign-off
     - rx -0.033; recovery -0.083
     - -0.10
     - ff +0.095; shift met
     - 25 gcell edges short
     - 0 router; 21 npc.2 in the kit deck
     - 56.1%
     - ``closure.rst``
   * - rx clock control region (trial, not kept)
     - first global route stopped
     - rx +0.17 after the tree
     - 
     - 
     - GRT-0116 under P0
     - not run
     - 
     - ``closure.rst``
   * - tree clusters, port and SRAM buffers, maximum RC extraction
     - GDS, sign-off slack, electrical, antenna
     - rx +0.058
     - 0
     - +0.041
     - 1 gcell edge short
     - 0 router
     - 
     - ``closure.rst``
   * - slew aim 0.6 ns from placement on (trial, not kept)
     - GDS
     - rx -1.06, tx -1.04 (flow)
     - -94.7
     - 
     - 62 gcell edges short
     - 0 router
     - 
     - ``closure.rst``
   * - held test nets repaired for slew, layout of 1e4c469
     - GDS, whole sign-off
     - rx +0.045
     - 0
     - +0.082
     - 3 gcell edges short
     - 0 router; 0 in the kit deck
     - 56.7%
     - ``closure.rst``, ``signoff_full.txt``
   * - hand-off views of the layout of 1e4c469, scripts of 31fdf13
     - abstract, netlists, SPEF, timing models, read back
     - rx -0.077 (timer, ss SPEF)
     - -0.328
     - +0.097 at ff, minimum RC
     - 
     - 
     - 
     - ``handoff.rst``
   * - mutants after the SRAM gating in shift and the index changes (cc2d849)
     - function
     - 
     - 
     - 
     - 
     - 
     - 
     - ``mutants.rst``
   * - antennas and held-net slew against the kit's rules, RTL of 2d7f5d0 (f0d4293)
     - GDS, sign-off slack, electrical, antenna
     - -0.044 (P1 port 0 read, one endpoint)
     - 
     - 
     - 
     - 0 router
     - 
     - ``antenna_slew.rst``
   * - tone regions over the full height (trial, not kept)
     - global placement stopped (GPL-0301, 189%)
     - 
     - 
     - 
     - 
     - 
     - 
     - ``tone_placement.rst``
   * - tone band segments (trial, not kept)
     - detailed placement
     - rx -11.84 (placed)
     - 
     - 
     - 
     - 
     - 
     - ``tone_placement.rst``
   * - final RTL routed, north strip over K5 and P0 kept free (b6394de)
     - GDS, whole sign-off
     - rx -0.304 at 9 endpoints
     - -1.369
     - +0.081 (shift, ff)
     - 12% of the die over capacity, 0 gcell edges short
     - 0 router, 0 in the kit deck
     - 58.5%
     - ``closure2.rst``
   * - root clock gates locked, four trials on the placement of b6394de (not kept)
     - GDS (flow)
     - rx -0.17 to -3.38 (flow)
     - -0.75 to -43.91
     - +0.11
     - 13% of the die over capacity
     - 0 router
     - 
     - ``closure2.rst``
   * - north strip blockages and a wider north strip, three trials (not kept)
     - global route stopped
     - 
     - 
     - 
     - 20 to 27% of the die over, up to 208%
     - 
     - 
     - ``closure2.rst``
   * - routed repair price 10% of area for 1% of period
     - GDS (flow)
     - rx -0.16 (flow)
     - -0.49
     - +0.11
     - 12% of the die over capacity
     - 0 router
     - 
     - ``closure2.rst``
   * - stop soak with the cut request window of the bench
     - function
     - 
     - 
     - 
     - 
     - 
     - 
     - ``soak.rst``
   * - root gate enable check on afb3569, and with the synchronous gate close
     - function
     - 
     - 
     - 
     - 
     - 
     - 
     - ``root_gate.rst``
   * - mutant 106 on a scratch copy, against the RTL
     - function
     - 
     - 
     - 
     - 
     - 
     - 
     - ``mutants.rst``
   * - ECO slew margin on nets with slack (2c6f16c)
     - GDS, sign-off slack, electrical
     - rx -0.137 at 4 endpoints
     - -0.389
     - +0.081 (shift, ff)
     - 12% of the die over capacity
     - 0 router
     - 
     - ``closure2.rst``
   * - release run, clean clone of 2e61990
     - GDS, whole sign-off, own checks
     - rx -0.137 at 4 endpoints
     - -0.389
     - +0.081 (shift, ff)
     - 12% of the die over capacity, 0 gcell edges short
     - 0 router, 0 in the kit deck
     - 58.6%
     - ``release.rst``, ``signoff_full.txt``
   * - root gate assertion in the clock gate wrapper, on a scratch copy of a8d3013
     - function
     - 
     - 
     - 
     - 
     - 
     - 
     - ``root_gate.rst``
   * - soak with the cut request kept open over an rx reset, on ad528ca and fe7c282
     - function
     - 
     - 
     - 
     - 
     - 
     - 
     - ``soak.rst``
   * - mutants on the merged RTL (1fa9c74), default draw
     - function
     - 
     - 
     - 
     - 
     - 
     - 
     - ``mutants.rst``
   * - bench, coverage, mutants and stop soak on commit 6666e62
     - function
     - 
     - 
     - 
     - 
     - 
     - 
     - ``mutants.rst``, ``soak.rst``
   * - mutants on commit 6666e62, review draw with seed 2
     - function
     - 
     - 
     - 
     - 
     - 
     - 
     - ``mutants.rst``
   * - final stage on OpenROAD's extraction, release layout of 2e61990 timed again
     - final reports
     - rx -0.137 at 4 endpoints
     - -0.392
     - +0.097 (ff)
     - 
     - 
     - 
     - ``adc_capture.rst``
   * - tone fences, eight tones and the classifier, 17 variants on the tone bus RTL
     - global route
     - 
     - 
     - 
     - 18% to 47% of the die over 115%, 0 to 49,243 gcell edges short, none without overflow
     - 
     - 
     - ``closure3.rst``
   * - five west tones and the classifier fenced, routed with overflow allowed
     - detailed routing, stopped
     - rx -0.26 at global route
     - -2.38
     - +0.10
     - 23%, 171%
     - 2,901 after 13 iterations
     - 
     - ``closure3.rst``
   * - release floorplan, every root gate locked at its pin (4 threads)
     - final reports
     - rx -0.367, tx -0.591
     - -3.85
     - +0.113 (ff)
     - 16% to 18%, 0 to 2 edges short
     - 0
     - 
     - ``closure3.rst``
   * - release floorplan, tx and reg gates locked, south strip held to 40%, die five rows taller (over the limit)
     - final reports, then the slack and electrical checks
     - rx +0.234, tx +0.874 (flow); +0.195 (sign-off)
     - 0
     - +0.117 (sign-off)
     - 8%, no edge short
     - 0
     - 56.1%
     - ``closure3.rst``
   * - release 1.1, commit 5761288, ``make signoff``
     - sign-off
     - tx -0.536 at 5 endpoints
     - -1.45
     - +0.092 (ff)
     - 8% to 10%, 1,526 edges over
     - 0 router violations
     - 59.0%
     - ``release.rst``
   * - east end of release 1.1, detailed route stage rerun from the release's global route with snapshots (8 threads)
     - detailed route stage
     - -0.458 (flow, after the routed repair)
     - -11.27
     - +0.108
     - 1,526 edges over (the release's global route)
     - 5 shorts at P3's north-east corner, as in the release
     - 
     - ``east_end.rst``
   * - outline trials at the east end, global route only (seven outlines and two with held drive registers)
     - global route
     - -1.54 to -0.01 (global route)
     - 
     - 
     - 886 to 2,843 edges over, or failed
     - 
     - 
     - ``closure4.rst``
   * - release outline with the held nets repaired before the first route and the electrical stage (6 threads)
     - final reports
     - rx +0.124, tx -0.158
     - -0.158
     - +0.105 (ff)
     - release's global route
     - 0
     - 59.1%
     - ``closure4.rst``
   * - 136 um of rows east of P3, new stages, whole flow from the RTL (8 threads, 598 s to GDS)
     - GDS, own layout checks
     - rx +0.107, tx +0.998, reg +3.360 (flow)
     - 0
     - +0.110 (ff)
     - 1,117 edges over, none short
     - 0
     - 57.6%
     - ``closure4.rst``
   * - release 1.2, commit c15d810, ``make signoff``
     - sign-off: SIGNOFF PASS
     - rx +0.110, tx +1.000, reg +3.361
     - 0
     - +0.097 (ff)
     - 1,117 edges over, none short
     - 0 router violations, DRC and LVS pass
     - 57.6%
     - ``release.rst``
   * - late-report bench on the RTL of release 1.2 and of commit 3596250, seeds 1 to 24 and 101 to 300, with and without the torn edge
     - function
     - 
     - 
     - 
     - 
     - 
     - 
     - ``late_report.rst``
   * - release 1.2, commit 022097e, plain ``make signoff`` from a clean checkout, empty HOME
     - sign-off: SIGNOFF PASS, record passed
     - rx +0.110, tx +1.000, reg +3.361
     - 0
     - +0.097 (ff)
     - 1,117 edges over, none short
     - 0 router violations, DRC and LVS pass
     - 57.6%
     - ``release.rst``
   * - metastability of ``sdfrtp_1`` at ss and tt (ngspice)
     - characterization
     - 
     - 
     - 
     - 
     - 
     - 
     - ``metastability.rst``
   * - late-report change, release 1.2's flow
     - first global route failed
     - 
     - 
     - 
     - 792 nets across 676 tracks at the register gap
     - 
     - 
     - ``closure5.rst``
   * - late-report change, ungated blocks held, tx request words beside the bridge (trials 3 to 9)
     - second or last global route failed
     - 
     - 
     - 
     - 581 to 952 nets across 527 to 866 tracks
     - 
     - 
     - ``closure5.rst``
   * - late-report change, reg's block above the register gap, rx's at the middle of the band (trial 11)
     - electrical stage stopped
     - rx -0.10 (flow, after the ECO)
     - -0.68
     - +0.117 (flow)
     - 0, 7 and 28 edges short
     - 22 left by the electrical reroute
     - 
     - ``closure5.rst``
   * - late-report change, west tones' datapaths held to band segments (trial 13)
     - GDS; sign-off's timing and layout groups failed ``antenna`` on one SRAM input
     - tx +0.169 (sign-off)
     - 0
     - +0.102 (sign-off, ff)
     - 14% of the die over, no edge short
     - 0 router violations
     - 55.6% placed
     - ``closure5.rst``
   * - trial 13 with the open antenna check at SRAM inputs, commit 76b098a, ``signoff run --record`` on a rebuild from an empty folder
     - sign-off: SIGNOFF PASS, 28 passed
     - rx +0.199, tx +0.169, reg +4.266
     - 0
     - +0.102 (ff)
     - 14% of the die over, no edge short
     - 0 router violations, DRC and LVS pass
     - 57.2%
     - ``release.rst``
   * - release 1.3, commit 0f17e04, plain ``make signoff`` from a clean checkout, empty HOME
     - sign-off: SIGNOFF PASS, 30 passed, record passed
     - rx +0.199, tx +0.169, reg +4.266
     - 0
     - +0.102 (ff)
     - 14% of the die over, no edge short
     - 0 router violations, DRC and LVS pass
     - 57.2%
     - ``release.rst``
   * - release 1.3's layout rebuilt from 2fe3aa1, clock check on the final extraction of each corner
     - GDS, ``make check-clocks``
     - not timed again
     - 
     - 
     - 
     - 
     - 
     - ``clock_trees.rst``: tx skew 0.736 ns at ss, over 0.6
   * - tx trunk, tree estimates foretelling the slow extraction, RTL of 04ff9d1's parent
     - detailed route
     - not timed by sign-off
     - 
     - 
     - 
     - 
     - 
     - ``clock_trees.rst``: rx insertion 4.707 ns, over 4.5
   * - tx trunk on the platform's estimates, RTL of release 1.4 (layout of release 1.4)
     - GDS, sign-off slack, electrical and clocks, own checks
     - rx +0.298, tx +0.725, reg +4.002
     - 0
     - +0.111 (ff, shift)
     - 0 after detailed routing
     - 0 router violations
     - 57.7%
     - ``clock_trees.rst``, ``readback_and_labels.rst``
