Closure on the final RTL
========================

The RTL of the stop handling change (commit ae1694c, with the classifier
index and SRAM select changes) is larger than the first routed layout's, and
its first clean build stopped at global route. The runs below took it to a
routed layout and then worked on the misses that the whole sign-off run of
commit b6394de left: setup in the functional mode at ss, one slew pin and
the insertion delays of rx and tx in ``make check-clocks``. All runs used
8 threads, and each restarted from the stage that changed.

Routing the final RTL
---------------------

The first global route on the final RTL stopped with congestion in the
north strip over K5 and P0, where the placer had put about 1,800 cells of
tone 5 and line 0 and 725 nets had to cross 596 tracks.

A soft blockage keeps that strip free from the west edge of K5 to the
core's end, so that it carries the port 0 wires of both macros and the
trigger pins. SRAM input buffers, which the flow had placed on every input
net over 120 um, now go only on nets over 300 um, and the SRAM read capture
registers stand beside their data pins. A hook that priced repairs by the
routing they need was tried and dropped, since it made global routing worse.
The layout then routed with 12% of the die over the detailed router's
capacity and no gcell edge short of tracks.

The whole sign-off run on this layout (commit b6394de, ``signoff_full.txt``)
ended SIGNOFF OPEN with 27 checks passed:

* setup, functional mode, ss: -0.304 ns at 9 endpoints, all in tone 6's
  mixer (``product1_low`` to ``sum_low``). Nine cells of that mixer lie in
  the north strip above K0, 430 um from the rest, so the path crosses the
  kernel twice.
* slew: 0.776 ns at one pin (``load_slew38328/A``), on a scan input of the
  same mixer.
* ``make check-clocks``: rx 4.542 ns at ss against 4.5 ns, tx 4.096 ns
  against 4.0 ns.

Clock roots
-----------

The flow places each domain's root clock gate beside its clock pin before
the tree is built. The tree builder then moves a gate that is left free to
its loads. On the layout of commit b6394de the rx gate stood 1,800 um from
its pin at the rx trunk buffer, behind a ``clkinv_2`` at the end of the pin's
wire, and the tx gate 500 um from its pin behind a ``buf_2``. Sign-off's
report of the worst rx path shows the cost ahead of the trunk::

    0.2600    0.2600 ^ rx_clk (in)
    0.4433    0.7033 v clkbuf_0_rx_clk/Y (sky130_fd_sc_hd__clkinv_16)
    0.4799    1.1832 ^ clkbuf_leaf_0_rx_clk/Y (sky130_fd_sc_hd__clkinv_2)
    0.3863    1.5695 ^ u_clock_reset_control.u_rx.u_root_gate.u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_2)
    0.4755    2.0450 ^ rx_clock_trunk29113/X (sky130_fd_sc_hd__clkbuf_16)

The tree builder's latency estimates on the placement of commit b6394de:

.. list-table::
   :header-rows: 1

   * - clock roots
     - rx (ns)
     - tx (ns)
     - reg (ns)
   * - gates free, rx trunk buffer at the centre of its sinks (b6394de)
     - 3.99 to 4.10
     - 3.66 to 3.75
     - 2.35 to 2.37
   * - rx gate locked beside the trunk buffer at the centre, tx and reg
       gates locked beside their pins
     - 3.94 to 4.01
     - 2.48 to 2.51
     - 2.39 to 2.42
   * - gates locked beside their pins, a chain of five clkbuf_16 from the
       rx gate to the centre
     - 4.79 to 4.86
     - 2.48 to 2.51
     - 2.38 to 2.41
   * - gates locked beside their pins, no rx trunk
     - 3.76 to 3.88
     - 2.48 to 2.51
     - 2.39 to 2.42

The chain was slower because rx's ungated registers (clock monitors,
heartbeat and reset synchronizers, 136 in all) lie in the south strip near
x = 3,100 um, and the builder balances the gated tree against them.

Each change of the tree, however, moved routed setup by far more than the
tree's estimate. The north strip over K0 to K4 is 53 um high and carries
the port 0 wires of five kernels, the kernel write data from the rx bridge
and about 4,000 cells, and global routing put 12 to 13% of the die over the
detailed router's capacity there, up to 136% near (2042, 1283) um. A small
change upstream moves which nets the detailed router sends on detours of
up to 2 mm through that strip, and those decide setup and slew. Routed
figures of the flow's final stage on the placement of commit b6394de (rx at
ss, functional mode):

.. list-table::
   :header-rows: 1

   * - run
     - routed rx WNS (ns)
     - TNS (ns)
     - slew pins
     - worst endpoint
   * - b6394de
     - -0.293
     - -2.40
     - 0 (sign-off: 1 at 0.776 ns)
     - tone 6 mixer ``sum_low``
   * - all gates locked at their pins, routed repair price 10%
     - -0.17
     - -0.75
     - 33, up to 2.13 ns
     - slew on the rx bridge's kernel write data, routed 1,973 um for
       170 um
   * - all gates locked at their pins, default price
     - -0.50
     - -1.79
     - 0
     - tone 4 kernel read ``p0_rdata``
   * - tx gate locked at its pin, rx gate locked at the centre, price 10%
     - -1.19
     - -19.95
     - 0
     - tone 6 mixer, tone 4 and 5 kernel reads
   * - tx gate locked at its pin, rx and reg free, price 10%
     - -3.38
     - -43.91
     - 0
     - tone 5 kernel read ``p0_rdata[23]``
   * - gates as in b6394de, price 10% (kept)
     - -0.16
     - -0.49
     - 0
     - tone 6 mixer ``sum_low``

The flow keeps the roots of commit b6394de, so rx and tx stay over their
insertion limits (figures of the release run below).

The north strip
---------------

Three floorplan changes aimed at the strip's crowding were judged at
global route and dropped:

.. list-table::
   :header-rows: 1

   * - change
     - global route
   * - soft blockage over the whole north strip, so that its cells go to
       the band
     - 27% of the die over capacity, up to 143%, 9 gcell edges short of
       tracks; stopped
   * - soft blockage over the strip above K0 and K1 only
     - 12% over, up to 205% near (3892, 952) um, 7,336 tracks over 115%;
       the stage stopped
   * - north row moved down one SRAM grid step of 20.7 um, strip 73.5 um
     - 20 to 21% over, up to 208%, 736 to 998 gcell edges short; stopped,
       since placement filled the wider strip with cells

Tone 6's mixer
--------------

Nine cells of tone 6's ``u_mixer_q``, among them ``product1_low[8]`` and
``sum_low[10]`` and three full adders, are placed at y = 1,257 to 1,297 um
above K0, while the rest of the mixer lies in the band at y = 500 to
880 um. The chain enters and leaves that group through wires of about
430 um, each behind an ``inv_16`` or ``buf_12`` that the repair added. Global
placement puts them there at density 0.85, where the band's west end, which
holds four tones (K0, K1, K6 and K7), is full. The tone placement trials
(``tone_placement.rst``) did not cure it, and the strip blockages above
moved the crowding into the band.

Repair price
------------

The routed repair ended each round below its aim, reporting that further
steps gained less than they cost while 865,233 um2 of the core was free
(the message is quoted in ``tools/README.rst``). It weighs 1% of period against 1.2% of area by default. The routed stages
now let it spend 10% of area for 1% of period (``tools/README.rst``). On the
placement and tree of commit b6394de that took the flow's final rx slack
from -0.293 to -0.16 ns and TNS from -2.40 to -0.49 ns, and the ECO stage
left no slew pin.

Slew margin in the ECO stage
----------------------------

With the higher price the whole sign-off run (clean build of commit
ebf0f0a, stopped after LVS, which passed) read setup at -0.137 ns at
4 endpoints, and the slew pin of commit b6394de again::

    load_slew38328/A                        0.750000    0.777425   -0.027425 (VIOLATED)

The pin is the end of a net from a ``buf_16`` at (5.1, 845.9) um to a
``buf_2`` at (5.1, 1297.4) um, which leads to the mixer cells of tone 6 in the
north strip. K0 sits flush with the core's west edge, so the route went
round it through the channel to K1, 1,622 um for 451 um. The flow's
extraction read 0.739 ns there. The routed repair keeps a 10% slew margin,
but it calls its design repair only where a pin is over the limit itself,
so the margin never applied, and a run with a 15% margin gave the same
final timing report.

The ECO stage now lists the pins over 0.675 ns and repairs them under that
limit, on nets with 0.5 ns of setup slack or more and with every other net
held. On the layout of ebf0f0a it found the one net and put a buffer on its
wire, and the pin read 0.242 ns in the flow. No slack moved, and sign-off's
electrical check (``--only slack,electrical``) passed in both modes.

.. list-table::
   :header-rows: 1

   * - figure (sign-off, ss)
     - b6394de
     - ebf0f0a
     - 2e61990 (release)
   * - setup, functional mode
     - -0.304 ns, 9 endpoints
     - -0.137 ns, 4 endpoints
     - -0.137 ns, 4 endpoints
   * - pins over 0.75 ns
     - 1 (0.776 ns)
     - 1 (0.777 ns)
     - 0
   * - antenna nets
     - 0
     - 0
     - 0
