Closure, fifth round: the late-report change
============================================

The specification (Own-stop detection) lists the kept registers that a late
report can leave torn and the fix each needs. A change that builds those
fixes was written, reviewed (findings N1 to N6 in the design review) and
verified in simulation, but its layout did not close in this round, so it is
not merged and the RTL of this commit is that of release 1.2. This record
gives what the change did in simulation and why its layout failed.

The change
----------

Every kept register of more than one flip-flop stepped on a single kept
decision flip-flop that sampled the qualifier, one edge before the step, and
took its data from registers that no domain reset clears. Records were
staged, decided one edge later and written into the FIFO with the descriptor
pointer's step one edge after that. The handshake outputs of the trigger,
result, register and drive ports became kept flip-flops that sample the open
level and the D input of ``released``, so that they change only at edges.
Pointers that step by one counted in Gray code, the holding registers were
cleared by the rx domain reset, and the tx request words were held beside the
bridge for the table and the players.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 RTL
     - the change
   * - cells, registers (synthesis, 8 threads)
     - 98,127, 17,707
     - 97,893, 17,663
   * - ``make late-report``, seeds 1 to 24
     - 21 pass, 3 fail (seeds 1, 5, 10)
     - 24 pass
   * - late-report sweep, seeds 101 to 300
     - 172 pass, 28 fail
     - 200 pass
   * - sign-off bench, 12 runs
     - pass, 55 s
     - pass with its checks brought to the new port rules, 62 to 64 s
   * - coverage, lines and branches
     - 99.7%, 99.5%
     - 99.72%, 99.52%
   * - mutants, default draw
     - 29 of 30, 17 of 20
     - 28 of 30, 16 of 20 (survivors 25, 26, 90, 91, 92, 106)
   * - stop soak, 8 seeds of 150 iterations
     - no miss
     - no miss
   * - Murphi, the four runs of ``make model``
     - pass
     - pass, with the kept port levels modelled (pulses 408 s, records 376 s)
   * - feedback latency, stopped access (``workload``)
     - 203.5 ns, 20 cycles
     - 211 ns, 23 cycles

The figures of the change come from simulation only. Its late-report runs
were made with the bench's kept-register list brought to its registers, and
its bench with checks of the new port rules, neither of which is in this
commit.

Layout trials
-------------

Each trial rebuilt the design from synthesis with the floorplan and placement
named, on 8 threads. The first trial used release 1.2's flow unchanged. The
register gap is the column between the boundary memory and P1, 117 um wide,
and the strip under P1 holds the south pins that face it (finding F2).

.. list-table::
   :header-rows: 1

   * - trial
     - change against the one before
     - global route
     - cause read from the placement
   * - 1
     - release 1.2's flow
     - first route failed: 792 nets across 676 tracks round the boundary memory and the register gap, 623 gcell edges short
     - the register port and both crossings' senders drifted 300 to 500 um east, under P1
   * - 2
     - registers of the register port, result port and senders held in a region over the gap and 100 um beside it
     - first route failed: 1,280 nets across 876 tracks at the region
     - the region drew their loads into the gap
   * - 3
     - trial 1 with the tx request words held beside the bridge (RTL)
     - first route 5 edges short; second route failed: 581 nets across 527 tracks in the strip under P1
     - reg's ungated block, held at its pin, and the register port filled that strip
   * - 4
     - reg's ungated block moved into the gap above the strip (F1)
     - second route failed: 795 nets across 695 tracks at P3 and the east strip
     - rx's ungated registers had gone to the east end beside the partner counts
   * - 5
     - trial 4 with the south strip held to 25% in global placement
     - second route failed in the register gap, 887 nets across 676 tracks
     - logic pushed out of the strip filled the gap
   * - 6, 7
     - trials 3 and 4 with routability-driven global placement
     - the same routes as trials 3 and 4
     - the placer's routability pass did not start
   * - 8
     - trial 4 with rx's ungated registers held at the middle of the band
     - first route like release 1.2 (10% of the die over, 10 edges short); last incremental route failed in the register gap, 770 nets across 676 tracks
     - reg's block in the gap added its nets to the gap's
   * - 9
     - trial 8 with the register gap held to half its rows
     - first route failed at the east end, 952 nets across 866 tracks
     - the gap's logic moved east
   * - 10
     - trial 8 with reg's block in the band above the gap
     - passed; detailed route closed at 0 violations; setup -2.62 ns after routing, -0.99 ns after the repairs
     - tone 7's oscillator and mixer paths, tone 7 spread 600 um east of K7
   * - 11
     - trial 10 on the final RTL of the change
     - passed (0, 7 and 28 edges short in the three routes); detailed route closed
     - setup -0.59 ns after routing, -0.14 ns after the routed repair, -0.10 ns after the ECO, 229 pins at or over a limit; the electrical stage found 90 nets over a limit and 76 detoured nets, and its three reroutes left 26, 22 and 22 violations, so the flow stopped
   * - 12
     - trial 11 with global placement at density 0.92
     - second route failed: 785 nets across 712 tracks round K7 and the boundary memory
     - tones 6 and 7 still spread east

Trial 11's worst paths at the global route were all in tone 7, the mixer
results at -1.86 ns. The tones of the south kernels spread east in every trial,
since the west two columns hold four kernels and their four tones need about
2.3 columns of band at the placement density:

.. list-table::
   :header-rows: 1

   * - tone, kernel centre (um)
     - release 1.2, median x (um)
     - trial 11, median x (um)
   * - 0, 245
     - 469
     - 257
   * - 6, 245
     - 280
     - 1,224
   * - 7, 785
     - 1,160
     - 1,376
   * - 2, 1,325
     - 1,559
     - 1,015

What it leaves
--------------

The change is routable with reg's and rx's ungated registers held, but not
closed: rx misses setup by about 0.1 ns after the ECO and the last electrical
repair does not route clean. Release 1.2's layout met +0.110 ns with the same
floorplan because its placement happened to keep tone 6 beside K6. A
placement that moves this far for a netlist of 0.2% fewer cells has no
margin. The cause lies in the floorplan: the tone channels are not held to
band segments (C11), the register gap carries the south pins' nets and the
reg logic, and the strip under P1 carries the pins that face it (F2). Holding
the tones to segments now needs no RTL change, since each tone answers over
its own tone bus (C12), but needs the tones' gates labelled by connectivity,
because synthesis numbers them. That was not tried in this round.
