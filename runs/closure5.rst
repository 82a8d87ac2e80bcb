Closure, fifth round: the late-report change
============================================

The specification (Own-stop detection) lists the kept registers that a late
report could leave torn and the fix each needs. The change that builds those
fixes was written, reviewed (findings N1 to N6 in the design review) and
verified in simulation. Its layout missed in the first twelve trials of this
round and closed in the thirteenth, once the tone channels of the two west
columns were held to band segments for global placement (finding C11). This
record gives what the change did in simulation, why the first trials failed
and what closed it.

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

These figures of the change were taken in simulation before the layout
closed, on the branch that built it. The release run's figures are in
``release.rst``.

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

Trial 13: the west tones held to band segments
----------------------------------------------

Each west column holds a kernel in both rows, so four tones (0 and 6 beside
K0 and K6, 1 and 7 beside K1 and K7) need the band of two columns. The tone
bus runs from the rx bridge through tones 7, 6, 5 and on to 0, so tone 6's
bus stage is tied to tone 5 at the east end of the kernel row, and its
datapath followed that pull whenever the band let it.

Global placement now holds the datapath of each of these four tones to a
segment of 120,000 um2 of the west band, in its kernel's order, the north
tone above the band's middle and the south one below, with the west 60 um
left to the ADC inputs. Synthesis numbers the gates, so the gates are
labelled by connectivity: every named register seeds its tone's label or
none, and a gate takes a tone's label when every labelled cell on its nets
of up to 12 pins carries that label alone. Nine rounds labelled 8,761 to
8,857 cells per tone. The tone's access side (the bus stage, frequency word,
oscillator phase and kernel write port, about 500 registers) stays free,
since it serves the strip beyond the kernel. The segments are dropped after
global placement, so repair, the tree and legalization see no fence.

Two variants before it were read at the global route and dropped:

.. list-table::
   :header-rows: 1

   * - variant
     - global route
     - cause
   * - registers only seeded in the segments, free placement after an initial placement from the seeds
     - not run
     - the timing-driven placement moved tones 6 and 7 to 1,450 and 1,589 um again
   * - whole tones held, the strips beyond their kernels included
     - failed, up to 382% over K1, 501 nets across 474 tracks under K6 and K7
     - the tones filled the strips to the placement density
   * - whole tones held to the band alone
     - failed, 181% in tone 1's segment, 490 nets across 376 tracks over K0 and K1
     - the access side, drawn into the band, crossed the kernels to their write ports

Medians along the band of each tone's registers after global placement,
against its kernel:

.. list-table::
   :header-rows: 1

   * - tone, kernel centre (um)
     - trial 11, median x (um)
     - trial 13, median x (um)
   * - 0, 245
     - 257
     - 359
   * - 6, 245
     - 1,231
     - 369
   * - 1, 785
     - 583
     - 967
   * - 7, 785
     - 1,377
     - 990
   * - 2, 1,325
     - 1,014
     - 1,492
   * - 3, 1,864
     - 2,059
     - 2,594
   * - 4, 2,404
     - 2,617
     - 2,834
   * - 5, 2,944
     - 3,034
     - 3,031

Trial 13's flow ran on 8 threads from trial 11's synthesis and floorplan.
Slack is at ss in the functional mode, in ns:

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.2 (commit 022097e)
     - trial 11
     - trial 13
   * - placement, ideal clocks
     - -1.66
     - -0.94
     - -1.10 (total -10.36)
   * - global route
     - -1.54, 10% of the die over, no edge short
     - -1.86, 0, 7 and 28 edges short in the three routes
     - -0.29, 14% of the die over, no edge short in any route
   * - detailed route, before and after the routed repair
     - 
     - -0.59, -0.14
     - -0.40, +0.20
   * - ECO and electrical stage
     - 
     - -0.10, 229 pins at a limit, 22 router violations left
     - +0.20, 0 pins over a limit, 48 detoured nets rebuilt in one round, 0 violations
   * - flow's final report, rx, tx, reg
     - +0.110, +1.000, +3.361 (sign-off)
     - 
     - +0.217, +0.169, +4.398

The worst paths at the global route were tone 3's kernel products
(``u_kernel_i.product1_mid``, -0.25 ns) and tone 1's oscillator
(``fine_cosine``, -0.24 ns); tone 3 is now the widest tone (2,047 to 3,690
um). After routing, tx sets the worst setup slack, where release 1.2 had rx.
The congestion map (``congestion.png``) shows two crowded columns across the
band, at K3 and K4 and under P0's west end, with no edge short.

Sign-off's timing and layout groups on trial 13 passed every check but
``antenna``. One net, ``u_rx_core.g_tone[7].u_tone_channel.access_data[22]``,
reached K7's ``din0[22]``, a met4 pin, through a met3 jog between two met4
pieces, and sign-off's OpenROAD ``check_antennas`` read the pin alone
against all of that met4 (side area ratio 1,643 for 400), while the router's
own check passed it. The electrical stage now reads every net into a macro
input with OpenROAD's check (749 nets, about 40 s) and gives a flagged pin a
buffer beside the macro, then routes the change and reads the nets again.
On trial 13's layout it flagged that one net and left none after one buffer.
Run on trial 13's final DEF alone, the same check flags the net.

The release run of this layout is described in ``release.rst``.

Trials 1 to 12 in short
-----------------------

The change was routable with reg's and rx's ungated registers held, but
not closed in trials 1 to 12. The cause lay in the floorplan: the tone
channels were not held to band segments (C11), the register gap carries the
south pins' nets and the reg logic, and the strip under P1 carries the pins
that face it (F2). Release 1.2's layout had met +0.110 ns with the same
floorplan because its placement happened to keep tone 6 beside K6, and a
placement that moved that far for a netlist of 0.2% fewer cells had no
margin.
