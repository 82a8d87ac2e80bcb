Hand-off views of the routed layout
===================================

The views for chip integration were written by ``make handoff`` from the
routed layout of commit 1e4c469 (RTL 2d7f5d0), with the scripts of commit
31fdf13, and read back by ``make handoff-check``. Together with the failing
cases and the floorplan checks the run took 2.5 minutes on 4 threads. Slack
is in ns and differences in ps.

Views
-----

.. list-table::
   :header-rows: 1

   * - file under ``build/handoff``
     - content
   * - ``parakou_rru.lef``
     - abstract: 4002.0 x 1335.52 um outline, 462 signal pins (met3 on the
       west and east edges, met2 on the south and north edges) with their
       antenna areas, VDD and VSS as pins on their 24 and 25 met5 straps,
       the wells and li1 to met4 closed over the die, met5 open between the
       straps
   * - ``parakou_rru.v``, ``parakou_rru.pwr.v``
     - netlist without supplies (no fill, taps or decaps) and with supplies
       (taps and decaps kept, fill left out)
   * - ``parakou_rru.ss.spef``, ``parakou_rru.ff.spef``
     - extraction with the kit's calibre maximum and minimum RC rules
   * - ``parakou_rru_{func,shift}_{ss,ff}.lib``
     - timing models at ss_100C_1v60 and ff_n40C_1v95, one session each
   * - ``parakou_rru_func.sdc``, ``parakou_rru_shift.sdc``
     - each mode's constraints at the boundary, as the timer wrote them
       around the model

The netlist without supplies holds the same lines as the flow's
``final.v``, in another order. Each model is written from the extracted
layout with that corner's SPEF and the mode's SDC without
``set_driving_cell``. The clock tree delays that the models give from the
clock port to the registers show the corners apart:

.. list-table::
   :header-rows: 1

   * - clock
     - ss (ns)
     - ff (ns)
   * - rx_clk
     - 4.254
     - 1.545
   * - tx_clk
     - 2.717
     - 0.961
   * - reg_clk
     - 2.523
     - 0.908

The boundary SDC keeps the clocks, case analysis, derates, drivers, loads,
port budgets and the bounds on ``rst_n`` and the scan ports. Its port budgets
count from the clock at its port, because the reference pins of the mean
register arrival lie inside the block. A top that checks the budgets must
add the clock tree delay above.

Read-back
---------

The abstract was read into the place-and-route tool with the final DEF, the
netlist with supplies into the place-and-route tool, the GDS into KLayout,
and the models and the netlist with each SPEF into the timer (OpenSTA)::

    abstract: 462 signal pins
    PASS signal pins
    abstract: VDD on 24 met5 straps
    abstract: VSS on 25 met5 straps
    PASS supply pins
    abstract: closed layers li1 met1 met2 met3 met4 nwell pwell
    netlist: 149220 instances, 538748 supply pins
    PASS supply pins
    gds: top parakou_rru, 574 cells, (0,0;4002,1335.52)
    gds: 464 pins of the abstract, 464 labels
    PASS pin labels

The abstract's pins match the DEF's in name, direction, layer and shape, and
each has a label on its own metal inside its shape in the GDS. Every supply
pin of the netlist with supplies is on VDD or VSS.

The netlist with the SPEF of each corner, timed in the functional mode with
the committed SDC after the tree, against the flow's final report, which
extracts with the maximum rules for both corners:

.. list-table::
   :header-rows: 1

   * - figure
     - read-back, ss
     - flow, slow
     - read-back, ff (minimum RC)
     - flow, fast (maximum RC)
   * - setup, rx_clk
     - -0.077
     - -0.076
     - +2.584
     - +2.375
   * - setup, tx_clk
     - +0.795
     - +0.807
     - +3.106
     - +2.866
   * - setup, reg_clk
     - +4.320
     - +4.331
     - +8.521
     - +8.304
   * - hold, rx_clk
     - +0.382
     - +0.381
     - +0.110
     - +0.118
   * - hold, tx_clk
     - +0.718
     - +0.656
     - +0.185
     - +0.190
   * - hold, reg_clk
     - +0.503
     - +0.504
     - +0.097
     - +0.114

At ss the two timers agree within 12 ps except tx hold, which the
timer reads 62 ps better than the flow's session with both corners loaded.
The cause was not looked into. 299 drivers have no parasitics: all of them
are outputs that drive nothing (unused carry outputs of adders, the antenna
load cells' outputs and spare tie outputs).

Port timing of the models
-------------------------

For each mode and corner the session that writes the model also records the
setup and hold slack at every port of the flat routed design with its SPEF.
The timer then reads the model, instantiated alone in a wrapper with the
netlist's ports, with the same SDC and clocks propagated, and records the
same slacks. Both read the port budgets against the clock at its port, since
the wrapper has no registers to take the mean arrival from. With equal
constraints, a difference in slack is a difference in the setup or hold time
at an input port, or in the clock-to-output time at an output port. The
model was written the same with the port budgets changed, so it does not
depend on them.

Worst difference, model minus flat, in each port group (setup / hold). The
limit is 20 ps::

    func_ss
    trigger outputs        -11.4 seq_meas_valid          -6.3 seq_meas_qubits[5]
    register outputs        -2.6 csr_rdata[21]           -7.4 csr_rdata[4]
    PASS port timing

.. list-table::
   :header-rows: 1

   * - port group
     - func ss
     - func ff
     - shift ss
     - shift ff
   * - adc inputs
     - 0.0 / 0.0
     - 0.0 / 0.0
     - 0.0 / 0.0
     - 0.0 / 0.0
   * - trigger inputs
     - 0.0 / 0.0
     - 0.0 / 0.0
     - 0.0 / 0.0
     - 0.0 / 0.0
   * - trigger outputs
     - -11.4 / -6.3
     - -2.1 / -1.8
     - -11.4 / -6.3
     - -2.1 / -1.8
   * - drive outputs
     - -5.1 / -3.0
     - -1.2 / -1.3
     - -5.1 / -3.0
     - -1.2 / -1.3
   * - register inputs
     - 0.0 / 0.0
     - 0.0 / 0.0
     - 0.0 / 0.0
     - 0.0 / 0.0
   * - register outputs
     - -2.6 / -7.4
     - -1.1 / -2.4
     - -2.6 / -7.4
     - -1.1 / -2.4
   * - scan inputs
     - +3999.0 / none (exempt)
     - +1445.4 / none (exempt)
     - 0.0 / 0.0
     - 0.0 / 0.0
   * - scan outputs
     - -4424.9 / none (exempt)
     - -1599.8 / none (exempt)
     - -6.6 / -5.5
     - -2.0 / -2.3
   * - reset (rst_n)
     - +2841.4 / none (exempt)
     - +950.8 / none (exempt)
     - 0.0 / 0.0
     - 0.0 / 0.0

Inputs agree within 0.1 ps, since both sides see an ideal edge at the port,
which is the first index of the model's tables. Outputs differ by up to
11.4 ps at ss, where the model interpolates between its load points at the
SDC's 15 fF. The model is pessimistic at every output but one, where it
reads 0.2 ps of setup more (``res_data[7]`` at ss).

In the functional mode ``rst_n`` and the scan ports have no budget, only
``set_max_delay -ignore_clock_latency`` and no hold check. The model turns
them into checks and arcs at the clock port that hold the clock tree's
latency, which that bound leaves out, so they differ by about the latency
(2.8 to 4.4 ns at ss) and are exempt in that mode. In shift mode, where they
have budgets, they agree within 7 ps. The clock ports and ``scan_en`` and
``test_mode`` (held by case analysis, so without arcs) are not compared.

The runs' own slacks are not sign-off figures. Counted from the clock at the
port, the budgets of the trigger, drive and register ports lose the clock
tree's latency, so ``seq_meas_valid`` reads -3.454 ns of setup at ss in the
flat design and -3.465 ns in the model.

Failing cases
-------------

``make handoff-check-case`` gave::

    FAIL signal pins: 1 problems
        adc_i[0] is {met2 0 665910 800 666210} in the abstract and {met3 0 665910 800 666210} in the layout
    FAIL pin labels: 1 problems
    FAIL supply pins: 480642 problems
    FAIL port timing: 848 differences over 20 ps or unmatched

for an abstract with ``adc_i[0]`` moved to met2, the netlist without
supplies read as the one with them, and the ss model against the flat
slacks at ff.

Pin orders
----------

``make pin-orders`` wrote ``doc/pins`` from the routed DEF: 25 pins on the
west edge, 261 on the east, 154 on the south and 22 on the north. The
floorplan check now holds the placed layout to them (``PASS pin orders``),
and ``make check-floorplan-case`` fails on ``tests/cases/pin_orders_swapped``::

    FAIL pin orders: 2 problems
        west: adc_i[3] met3 670.140 where west.txt has adc_i[4] met3 670.140
        west: adc_i[4] met3 671.500 where west.txt has adc_i[3] met3 671.500

Not checked
-----------

- The models were compared at an ideal input edge and at 15 fF on the
  outputs only. Other slews and loads rest on the model's tables.
- The model leaves out path exceptions with ``-to`` or ``-through``. Those of
  the SDC end on registers inside the block or on the scan outputs, which
  are exempt above in the functional mode.
- The boundary SDC was not read back on its own. It is the timer's output of
  the same read that the model check makes, with the drivers kept.
- The SRAMs have a typical view only, so both corners' models and the SPEF
  timing use it, with the SDC's 10% derate.
- No LVS was run with the netlist with supplies, and the abstract was not
  placed in a top level.
