Routing on a clean rebuild
==========================

A clean rebuild from commit 5414c45 (the RTL with the classifier's case on
the coefficient part) went through placement as before (utilization 57.1%)
and then stopped at the second global route::

    [WARNING GRT-1285] 441 nets must cross the edge of the area from (2504.7, 0.0) to (3174.0, 62.1) um, but at these settings the router counts 362 tracks across it, so the route can't finish. Macros there: u_tx_core.gen_line\[2\].u_memory.u_macro.
    [ERROR GRT-0116] Global routing finished with congestion.

The routed layout of ``route.rst`` had passed the same stage on the netlist
before that change, with 120 gcell edges over the adjusted capacity, so the
margin of the south strip under the pulse memories was already small.

A trial with ``-allow_congestion`` on the second route let it finish with
420 gcell edges short of free tracks, up to 176% near (2401, 55) um, and
detailed routing did not converge: 496 violations after 23 passes and 452
after 24, mostly shorts on met1 and met3, when the run was stopped.

The cause is the floorplan, not the router settings. The 62 um strip between
the south macro row and the die edge carries the port 0 nets of P1 to P3 and
the nets that pass the register gap. It needs a wider strip or fewer nets
along it, and the outline is still open for that until the RTL freeze.

.. list-table::
   :header-rows: 1

   * - run
     - second global route
     - detailed route
   * - ``route.rst`` (RTL of c282483)
     - 120 edges over, none short
     - 0 violations after 25 passes
   * - clean rebuild (5414c45)
     - GRT-0116, 82 edges short
     - not run
   * - clean rebuild, congestion allowed
     - 420 edges short
     - 452 violations after 24 passes, stopped

Until this is mended, ``make ci`` stops at detailed placement, and the routed
checks stand in ``make ci-route`` and ``make signoff``.
