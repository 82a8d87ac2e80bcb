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
     - ``route.rst``, ``signoff_full.txt``
   * - mutants after the classifier fix (7b74644)
     - function
     - 
     - 
     - 
     - 
     - 
     - 
     - ``mutants.rst``
   * - clean rebuild, then congestion allowed (5414c45)
     - global route; detailed route stopped
     - not timed
     - 
     - 
     - 82, then 420 gcell edges short
     - 452 router violations after 24 passes
     - 57.1% placed
     - ``route_rebuild.rst``
