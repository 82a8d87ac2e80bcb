Hand-off views of the routed layout
===================================

The views were written again from the routed layout of release 1.4,
commit 9566c13, in the clone of its release run while its sign-off checks
went on, by ``make handoff``, ``make handoff-check``, ``make
handoff-check-case`` and ``make pin-orders`` (7 min 18 s in all, beside the
sign-off run). Every read-back check passed, and the case target failed as
it must on its abstract with a pin moved to met2. The GDS holds the 464 pins
of the abstract as labels, the netlist read with its SPEF gives worst setup
+0.203 ns and hold +0.408 ns at ss (+2.600 and +0.115 ns at ff), and the
models' port slack lies within 7.2 ps of the flat design's at every
functional port against the 20 ps limit. The pin orders regenerated from the
layout equal the committed ones, so the ports keep their places and layers.
Release 1.3's views (commit 0f17e04) read +0.199 ns at ss and lay within
7.2 ps, release 1.2's (commit c15d810) +0.089 ns and 7.4 ps, and release
1.1's (commit 5761288) -0.463 ns and 7.1 ps. The rest of this record
describes the views of release 1.0.

The views for chip integration were written by ``make handoff`` from the
routed layout of the release, commit 2e61990, and read back by ``make
handoff-check``. The layout was built in a clean clone of that commit by
``make signoff``, and the hand-off targets ran in the same clone with its
scripts while the sign-off checks went on. ``make handoff``, ``make
handoff-check``, ``make handoff-check-case`` and ``make pin-orders`` took
2.4 minutes on 4 threads in all. Slack is in ns and differences in ps.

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
clock port to the registers show the corners apart (the rising
``max_clock_tree_path`` at the smallest input slew, the same in both
modes):

.. list-table::
   :header-rows: 1

   * - clock
     - ss (ns)
     - ff (ns)
   * - rx_clk
     - 4.120
     - 1.455
   * - tx_clk
     - 3.865
     - 1.385
   * - reg_clk
     - 2.113
     - 0.781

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

    PASS outline
    abstract: 462 signal pins
    PASS signal pins
    abstract: VDD on 24 met5 straps
    abstract: VSS on 25 met5 straps
    PASS supply pins
    abstract: closed layers li1 met1 met2 met3 met4 nwell pwell
    PASS obstructions
    netlist: 157762 instances, 572916 supply pins
    PASS supply pins
    gds: top parakou_rru, 581 cells, (0,0;4002,1335.52)
    PASS outline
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
     - -0.159
     - -0.159
     - +2.571
     - +2.368
   * - setup, tx_clk
     - +0.886
     - +0.886
     - +3.234
     - +2.975
   * - setup, reg_clk
     - +4.355
     - +4.377
     - +8.435
     - +8.237
   * - hold, rx_clk
     - +0.480
     - +0.480
     - +0.128
     - +0.124
   * - hold, tx_clk
     - +0.564
     - +0.563
     - +0.122
     - +0.155
   * - hold, reg_clk
     - +0.530
     - +0.509
     - +0.115
     - +0.124

The flow's figures are those of ``final.summary.txt``. At ss the two
timers agree within 1 ps on rx_clk and tx_clk. On reg_clk the timer reads
22 ps less setup and 21 ps more hold than the flow's session with both
corners loaded. The cause was not looked into. The worst setup at ss is
the miss in tone 6's mixer (``u_mixer_q.sum_low[18]``), read the same by
both. 209 drivers have no parasitics, and all of them are outputs that
drive nothing: 82 unused carry outputs of adders, 60 antenna load cells'
outputs, 66 spare tie outputs and the output of one slew buffer
(``load_slew45440``) whose net has no load.

Port timing of the models
-------------------------

For each mode and corner the session that writes the model also records the
setup and hold slack at every port of the flat routed design with its SPEF.
The timer then reads the model, instantiated alone in a wrapper with the
netlist's ports, with the same SDC and clocks propagated, and records the
same slacks. Both read the port budgets against the clock at its port, since
the wrapper has no registers to take the mean arrival from. With equal
constraints, a difference in slack is a difference in the setup or hold time
at an input port, or in the clock-to-output time at an output port.

Worst difference, model minus flat, in each port group (setup / hold). The
limit is 20 ps::

    func_ss
    group                  setup at                      hold at
    trigger outputs         -5.7 seq_meas_qubits[0]      -1.6 seq_meas_qubits[7]
    drive outputs           -3.1 drv_data[194]           -4.0 drv_data[234]
    register outputs        -3.2 csr_rdata[3]            -5.9 res_data[22]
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
     - -5.7 / -1.6
     - -2.1 / -3.0
     - -5.7 / -1.6
     - -2.1 / -3.0
   * - drive outputs
     - -3.1 / -4.0
     - -1.0 / -1.5
     - -3.1 / -4.0
     - -1.0 / -1.5
   * - register inputs
     - 0.0 / 0.0
     - 0.0 / 0.0
     - 0.0 / 0.0
     - 0.0 / 0.0
   * - register outputs
     - -3.2 / -5.9
     - -1.5 / -1.9
     - -3.2 / -5.9
     - -1.5 / -1.9
   * - scan inputs
     - +3896.0 / none (exempt)
     - +1356.3 / none (exempt)
     - 0.0 / 0.0
     - 0.0 / 0.0
   * - scan outputs
     - -4253.2 / none (exempt)
     - -1518.4 / none (exempt)
     - -5.5 / -6.9
     - -3.1 / -2.4
   * - reset (rst_n)
     - +4513.6 / none (exempt)
     - +1553.3 / none (exempt)
     - 0.0 / 0.0
     - 0.0 / 0.0

Inputs agree within 0.1 ps, since both sides see an ideal edge at the port,
which is the first index of the model's tables. Outputs differ by up to
6.9 ps at ss, where the model interpolates between its load points at the
SDC's 15 fF. The model is pessimistic at every output but three, where it
reads up to 0.35 ps of setup more (``res_data[22]``, ``csr_rdata[27]`` and
``csr_rdata[25]`` at ss, in both modes).

In the functional mode ``rst_n`` and the scan ports have no budget, only
``set_max_delay -ignore_clock_latency`` and no hold check. The model turns
them into checks and arcs at the clock port that hold the clock tree's
latency, which that bound leaves out, so they differ by about the latency
(2.0 to 4.5 ns at ss) and are exempt in that mode. In shift mode, where they
have budgets, they agree within 7 ps. The clock ports and ``scan_en`` and
``test_mode`` (held by case analysis, so without arcs) are not compared.

The runs' own slacks are not sign-off figures. Counted from the clock at the
port, the budgets of the trigger, drive and register ports lose the clock
tree's latency, so ``seq_meas_valid`` reads -2.559 ns of setup at ss in the
flat design and -2.563 ns in the model.

Failing cases
-------------

``make handoff-check-case`` gave::

    FAIL signal pins: 1 problems
        adc_i[0] is {met2 0 665910 800 666210} in the abstract and {met3 0 665910 800 666210} in the layout
    FAIL pin labels: 1 problems
    FAIL supply pins: 514810 problems
    FAIL port timing: 848 differences over 20 ps or unmatched

for an abstract with ``adc_i[0]`` moved to met2, the netlist without
supplies read as the one with them, and the ss model against the flat
slacks at ff.

Pin orders
----------

``make pin-orders`` wrote ``doc/pins`` from the routed DEF: 25 pins on the
west edge, 261 on the east, 154 on the south and 22 on the north. The files
came out the same as the committed ones, so the pin orders of the release
are those in the repository. The floorplan check's script, run on the release's
placed DEF from another worktree at the same commit, holds the placed
layout to them (``PASS pin orders``) and fails on
``tests/cases/pin_orders_swapped`` with the inputs that ``make
check-floorplan-case`` gives it::

    FAIL pin orders: 2 problems
        west: adc_i[3] met3 670.140 where west.txt has adc_i[4] met3 670.140
        west: adc_i[4] met3 671.500 where west.txt has adc_i[3] met3 671.500

Not checked
-----------

Every hand-off target passed. The read-back at ss holds the setup miss of
tone 6's mixer (-0.159 ns on rx_clk), which stands open in sign-off.

- The models were compared at an ideal input edge and at 15 fF on the
  outputs only. Other slews and loads rest on the model's tables.
- The model leaves out path exceptions with ``-to`` or ``-through``. Those of
  the SDC end on registers inside the block or on the scan outputs, which
  are exempt above in the functional mode.
- The model was not written again with the port budgets changed for the
  release. On the layout of commit 1e4c469 it came out the same.
- The boundary SDC was not read back on its own. It is the timer's output of
  the same read that the model check makes, with the drivers kept.
- The SRAMs have a typical view only, so both corners' models and the SPEF
  timing use it, with the SDC's 10% derate.
- No LVS was run with the netlist with supplies, and the abstract was not
  placed in a top level.
