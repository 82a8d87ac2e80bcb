# parakou-rru

parakou-rru is the readout and active-reset block of one feedline of a 32-qubit control chip. It takes the feedline's complex baseband from the ADC, one 12-bit I and Q sample per `rx_clk` cycle, separates eight multiplexed tones, integrates each against its kernel into one IQ point, labels every point ground, excited or leaked, and drives conditional pi and 1-2 pulses on four drive lines until each qubit reads ground or reaches its retry limit. It has three asynchronous clock domains (`rx_clk` 112.5 MHz, `tx_clk` 100 MHz, `reg_clk` 50 MHz), any of which can stop while the others run, and is laid out flat in sky130hd with 13 SRAM macros.

![routed layout](runs/layout.png)

## Release 1.4

Release 1.4 is commit 9566c13: a plain `make signoff` on a clean checkout of that commit, in an empty build folder with an empty HOME, rebuilt the layout and ended SIGNOFF PASS with every own check passing, the derated SRAM check with its one listed miss (`runs/release.rst`, report excerpts in `runs/signoff_full.txt`, figures in `runs/signoff.csv`, renewed by a `--record` run of the same layout). Releases 1.3 (commit 0f17e04), 1.2 (commit 022097e), 1.1 (commit 5761288) and 1.0 (commit 2e61990) are described in the same record.

Against release 1.3, the outline, the pins and their order (`doc/pins/`, regenerated and unchanged) and the constraints are the same, and the RTL mends two faults (`runs/readback_and_labels.rst`, review rows G1 to G4):

- A pulse-memory readback waited for an idle line, and requests that kept arriving while the other qubit of the line played starved it past the register port's timeout, which then failed every tx register access behind it. A readback that has met its line playing now holds new pulse starts on that line, so it waits for one sequence at most (515 `tx_clk` cycles with the read), and a pulse on an idle line is never delayed by it.
- The reset sequencer acted on each label as the classifier gave it, a few cycles before the record was written, so an rx stop in between gave an abort record to a readout whose labels had already requested pulses or set failed bits. The labels now act together on `rec_valid`, in the cycle in which the result record enters the result FIFO, from decisions staged with the record, and never for an abort record. This costs two `rx_clk` cycles of feedback: the budget is `TONES` + 11 `rx_clk` plus 7 `tx_clk` cycles, 238.9 ns at 8 tones against the 257.76 ns limit, and the workload measures 228.3 ns.

The clock check now reads the final stage's extraction of each corner, as sign-off extracts it. On those wires release 1.3's layout had 0.736 ns of `tx_clk` skew at ss, over the 0.6 ns limit, because P1 and P2 lie up to 2.3 mm from the tx pin and the ungated monitors beside it took the clock first. tx_clk now has a trunk buffer at the centre of its gated sinks, and every tree meets its insertion and skew limits at both corners (`runs/clock_trees.rst`). The layout is a new run of the flow from the RTL, and no ECO script or patch on a routed database was needed. Two own checks are new: `make check-sram-derate` times the half-cycle SRAM read captures with the macros' typical view scaled by the kit's slow-to-typical flip-flop ratio, and `make decision-paths` reads each decision flip-flop's resolution time on the routed layout for the metastability estimate.

Delivered with the release:

- RTL, constraints for the functional and shift modes, the testbench, its stop soak and the late-report bench, and the flow from RTL to GDS (`make gds`).
- The routed layout's GDS and, from `make handoff`, its abstract, netlists with and without supplies, SPEF at ss and ff, a timing model per mode at ss and ff and the boundary SDC of each mode, each read back by `make handoff-check` (`runs/handoff.rst`). Generated views are not committed.
- The pin order of each edge (`doc/pins/`, regenerated from the routed layout and unchanged) and the integration notes (`doc/integration.rst`).

## Targets and results

Figures of the release run (commit 9566c13) unless another run is named. Slack is in ns, per clock at the registers of that clock over every path that ends there. Paths through an SRAM macro rest on its typical-only timing view, so their figures are estimates: this holds for the worst setup path at ss in rx and in tx, and for the hold checks at the SRAM pins.

| target | specification | measured | run |
|---|---|---|---|
| cells | about 85,000 (ceiling 170,000) | 98,314 synthesized at `TONES = 8` | release run |
| die | at most 5,345,000 um2 | 4002.0 x 1335.52 um, 5,344,751 um2 | release run |
| utilization | 56% | 55.6% placed, 57.7% routed (cells and taps over the core less macros and halos) | `make check-utilization`, release run |
| setup, func, ss | 0 | rx +0.298 (estimate, SRAM read capture of K6), tx +0.725 (estimate, SRAM read capture of P1), reg +4.002 | release run |
| setup, func, ff | 0 | rx +2.576, tx +3.077, reg +7.256 | release run |
| setup, shift, ss and ff | 0 | ss: rx +4.575, tx +2.675, reg +4.002; ff: worst +7.031 | release run |
| hold, func | 0 | ss: rx +0.567, tx +0.688, reg +0.534; ff: rx +0.131, tx +0.147, reg +0.126 (SRAM pins: estimates) | release run |
| hold, shift | 0 | ss +0.467, ff +0.111 | release run |
| SRAM read captures, macros' typical view scaled by 2.10 at ss | 0 | tx +0.312; rx -0.074 at K6's port 0 readback capture, a listed miss (estimate) | `make check-sram-derate`, release run |
| insertion delay, ss | 4.5 ns rx, 4.0 ns tx and reg | 3.920 to 4.299, 3.415 to 3.772, 1.645 to 1.728 ns | `make check-clocks` on the final extraction, release run |
| skew per domain, ss | 0.6 ns | 0.379, 0.357, 0.084 ns | `make check-clocks` on the final extraction, release run |
| slew, capacitance, fanout | 0.75 ns and the library's limits | met at ss, tt and ff in both modes | release run |
| antennas | kit rules | met | release run |
| routing, DRC, LVS | met1 to met4, no violation | 0 router violations, DRC and LVS pass | release run |
| static IR drop | 3% per rail | 1.72% on the worse rail (333 mW over the workload's window) | release run |
| back-to-back 256-sample readout | 256 rx_clk cycles | 256 | bench run `workload` |
| classify-to-pulse feedback | 257.76 ns | 228.3 ns | bench run `workload` |
| access to a stopped domain | 64 reg_clk cycles | 23 | bench run `workload` |
| stop-restarts of each clock | at least 20 | 23 of each | bench run `workload` |
| bench, coverage | every run, 90% | 12 of 12 runs; 99.7% lines, 99.5% branches | release run |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | release run, `runs/mutants.rst` |
| equivalence | routed netlist equal to the RTL | proved | `make equivalence`, release run |
| scan chains | 16, by domain | 16 of 16 flushed on the routed netlist, every SRAM deselected through the shift | `make scan-sim`, release run |
| stop soak | no miss | 1,200 of 1,200 iterations without a miss | `make soak`, release run |
| late reports | no kept register torn | 24 of 24 and 200 of 200 seeds pass | `make late-report`, `make soak`, release run |

## Reset and restart

Recovery and removal are met on every flip-flop with an asynchronous reset, in both modes at both corners, with no timing exception on the deassertion of any reset. Worst slack of the release run (commit 9566c13):

| check | func, ss | func, ff | shift, ss | shift, ff |
|---|---|---|---|---|
| recovery | +0.348 | +5.704 | +3.125 | +13.214 |
| removal | +0.390 | +0.111 | +1.685 | +0.651 |

The testbench's `workload` run stops and restarts the clocks on top of sustained traffic (release run, commit 9566c13):

| figure | result |
|---|---|
| stops of rx_clk, tx_clk, reg_clk | 23, 23, 23 |
| records against triggers | 58 triggers accepted, 39 results and 19 abort records, one each |
| pulses repeated, pulses cut while tx_clk ran, pulses without a request | none (each fails the run) |
| stopped-domain register access | answered with an error in 23 reg_clk cycles, against 64 |
| throughput | back-to-back 256-sample readouts in 256 rx_clk cycles each; feedback 228.3 ns |

The stop soak (`make soak`, `runs/soak.rst`) adds stops from 100 ns up, overlapping stops of two and three clocks and stops on request, 8 seeds of 150 iterations: no miss. Its late-report sweep passes seeds 101 to 300.

## Open items

Sign-off passes, and these are the known limits and weaknesses that remain.

- Late absent reports leave no kept register torn, but the decision flip-flops can go metastable when a report lands right at an edge. Read on the routed layout at ss, with every path that a decision flip-flop starts counted, the mean time between failures at one late report per second is 10^1.0 years in rx (`trigger_accepted`, 1.92 ns of resolution time), 10^8.1 years in tx and 10^17.5 years in reg (`make decision-paths`, specification, Kept state at a domain reset). No constraint bounds those paths. The estimate also leaves out noise, supply droop, ageing, correlation between flip-flops that sample one level, and the ff and cold corners (`runs/metastability.rst`). The late-report bench models the torn edge at the registers of its list only, and not test mode or requested stops (`runs/late_report.rst`).
- Listed miss (`signoff/pending`): with the SRAM macros' typical view scaled by 2.10 at ss, K6's port 0 readback capture misses by 0.074 ns. Its path crosses ten buffers between the data pin and the capture register, although detailed placement puts the capture registers beside the pins; the later stages' repairs were not traced. With the SDC's derate of 1.10 it meets with +0.298 ns, which is the worst rx setup figure, and every tx read capture meets the scaled view.
- At such an edge `drv_data`, `res_data` and `csr_rdata` can hold a word for one edge more after their handshake output falls (interface document, Clock stops and domain resets).
- The labels act two `rx_clk` cycles later than in release 1.3, so the feedback bound is `TONES` + 11 `rx_clk` plus 7 `tx_clk` cycles. At 10 tones that is 21 `rx_clk` cycles, 256.6 ns, inside the 257.76 ns limit but one cycle over its 20 `rx_clk` form. The testbench runs at 8 tones only.
- An rx domain reset clears the qubit states, so a result record whose reset is cut by an rx reset within two edges of its entry into the FIFO keeps its failed bits but plays no pulse (interface document, Active reset). The readback sweep does not tell a start held for the read's last cycle alone from one not held, since both stay inside the feedback bound.
- The east strip beside P3 and the column at K3 and K4 ask more than the global router's adjusted capacity at a few hundred gcell edges, though none is short of tracks. The block of reg_clk's ungated registers stands in the band above the register gap, and 65 south pins face P1's south strip (F2). The placement still moves far for small netlist changes outside the tone segments that global placement holds.
- The rx root gate is left to the tree builder and the rx trunk is one buffer at the centre of its sinks. The ADC capture registers take their clock at the end of the rx tree, and the early tap was not built (`runs/adc_capture.rst`). The delay cells that bring the ungated clock trees to the gated arrivals were not needed on this layout and are untried on a routed one (`runs/clock_trees.rst`).
- Steps after a stop: a domain can take up to two steps at the first two edges after a stop of about 107 to 140 ns before its reset (interface document, Clock stops and domain resets).
- Mutant survivors on this RTL (default draw; the second draw was not run): 15 and 26 of the all draw, 90, 102 and 110 of the control draw. Mutant 90 is proved equal by `make proof-request-open`, 15 is argued equal, and 26 and 102 change the ports only in ways that the documents allow. Mutant 110, the classifier's `label_valid` stuck at 1, survived the release run and is caught by a phase of `min_resets` added after it, which holds a record's pop past its last label in test mode (`runs/mutants.rst`).
- On release 1.3's testbench and RTL, stop-soak seeds outside CI's eight missed: seed 90 with register data outputs not 0 at the fifth edge after a reg stop found after the return, which a local register read staged at the third edge back, as the own-stop reset asserts, explains; and seed 26 with a pulse without a request. Both seeds pass on release 1.4's testbench and RTL, whose random draws differ, and neither cause was pursued further.
- A label that a stale request blocked is still followed for a bare 600 ns in the stop soak.
- CI runs its jobs side by side (`build/ci/` holds each job's log and the summary). A dry run of `.ci/run` with an empty HOME on the release commit, at low priority beside the release run, passed eight of its nine jobs (routing 30:37, routed checks 20:20, functional sign-off checks 17:01, soak 19:20, equivalence 10:01) while the proofs job was still in the request-open proof after 80 minutes at low priority, when the dry run was stopped. That proof took 51 min and its case 9 min on this RTL when run alone, so both run outside CI from commit 2917827 on, and CI's longest job is the flow to the routed checks, over the 30 minute aim.

## Using it

```
make ci               # the test command: functional sign-off checks, the flow at
                      # full size through detailed routing with the placed and
                      # routed checks, the simulations, the equivalence job and
                      # the stop soak against its listed misses
make gds              # RTL to GDS, about 20 minutes on 8 threads
make signoff          # clean rebuild, the whole sign-off and the own checks
                      # (SIGNOFF_FLAGS=--record renews runs/signoff.csv)
make check-clocks     # insertion and skew per domain, both modes and corners,
                      # on the final stage's extraction
make check-sram-derate # SRAM read captures with the macros' view scaled to ss
make decision-paths   # resolution times and MTBF of the decision flip-flops
make check-utilization
make area-budget      # cell area by unit and by floorplan zone of a build
make congestion-image # runs/congestion.png from the second global route
make proof-label-valid # the classifier names qubits 1 to 7 only with label_valid
make handoff          # abstract, netlists, SPEF, timing models and boundary SDC
                      # of the routed layout in build/handoff
make handoff-check    # each hand-off view read back, the models' port timing
                      # against the flat design's
make pin-orders       # doc/pins from the routed layout
make soak             # random clock stops of the testbench, 8 seeds, and the
                      # late-report sweep, seeds 101 to 300
make late-report      # the first gated edge after a late report, seeds 1 to 24
make metastability    # tau and T0 of the decision flip-flop in ngspice (outside CI)
make model            # Murphi models of the crossing protocols (outside CI)
```

The sign-off command `signoff` is installed on the machine, is needed to build and check the project, and is the project's sign-off; `signoff/parakou_rru.toml` configures it, and only SIGNOFF PASS is signed off. The synthesis, layout, simulation and equivalence tools are named only in `tools/`, whose README gives their versions and the step each runs.

## Documents

- `doc/specification.rst`: the design, its clocking, floorplan and derived sizes.
- `doc/interface.rst`: ports, registers, records and the outcome where requests meet.
- `doc/protocols.rst`: the crossing protocols under domain resets, as model-checked.
- `doc/integration.rst`: placement, power, clocks, reset, test, interfaces and hand-off views for chip integration.
- `doc/design_review.rst`: the review findings with their fixes and covering tests.
- `doc/pins/`: the pin order of each edge for the neighbouring blocks, generated from the routed layout and held by the floorplan check.
- `runs/`: the run records, with the table of runs in `runs/README.rst`.
