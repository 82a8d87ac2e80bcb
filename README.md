# parakou-rru

parakou-rru is the readout and active-reset block of one feedline of a 32-qubit control chip. It takes the feedline's complex baseband from the ADC, one 12-bit I and Q sample per `rx_clk` cycle, separates eight multiplexed tones, integrates each against its kernel into one IQ point, labels every point ground, excited or leaked, and drives conditional pi and 1-2 pulses on four drive lines until each qubit reads ground or reaches its retry limit. It has three asynchronous clock domains (`rx_clk` 112.5 MHz, `tx_clk` 100 MHz, `reg_clk` 50 MHz), any of which can stop while the others run, and is laid out flat in sky130hd with 13 SRAM macros.

![routed layout](runs/layout.png)

## Release 1.2

Release 1.2 is commit 022097e: a plain `make signoff` on a clean checkout of that commit, in an empty build folder with an empty HOME, rebuilt the layout and ended SIGNOFF PASS with every own check passing (`runs/release.rst`, report excerpts in `runs/signoff_full.txt`, figures in `runs/signoff.csv`). The layout was first built and recorded at commit c15d810, whose own `make signoff` fails `record` alone, since its `runs/signoff.csv` still held release 1.1's figures. Releases 1.1 (commit 5761288) and 1.0 (commit 2e61990) are described in the same record.

The sign-off run ended **SIGNOFF PASS** (29 checks passed) with an empty pending list, and every one of the project's own checks passed. The design is signed off in both modes at ss and ff.

Against release 1.1 the RTL and constraints are unchanged. The south row's pulse macros moved 76 um west so that P3's east side holds 136 um of rows, the slew repair of the held test nets runs on their own trees before the first detailed route, a new electrical stage reroutes nets that went round and repairs the last slew and load pins, and the final stage checks the typical corner too (`runs/closure4.rst`; the cause of release 1.1's misses is in `runs/east_end.rst`). The flow now reaches GDS in about 11 minutes on 8 threads. The testbench checks every qubit's wait during a requested stop and the test mode with `scan_en` low, and two more mutants are proved equal by the project's own proofs (`runs/mutants.rst`).

Delivered with the release:

- RTL, constraints for the functional and shift modes, the testbench and its stop soak, and the flow from RTL to GDS (`make gds`).
- The routed layout's GDS and, from `make handoff`, its abstract, netlists with and without supplies, SPEF at ss and ff, a timing model per mode at ss and ff and the boundary SDC of each mode, each read back by `make handoff-check` (`runs/handoff.rst`). Generated views are not committed.
- The pin order of each edge (`doc/pins/`, regenerated from the routed layout and unchanged) and the integration notes (`doc/integration.rst`).

## Targets and results

Figures of the release run (commit 022097e, which rebuilt the layout of the recorded run of commit c15d810 with the same figures) unless another run is named. Slack is in ns.

| target | specification | measured | run |
|---|---|---|---|
| cells | about 85,000 (ceiling 170,000) | 98,114 synthesized at `TONES = 8` | release run |
| die | at most 5,345,000 um2 | 4002.0 x 1335.52 um, 5,344,751 um2 | release run |
| utilization | 56% | 56.2% placed, 57.6% routed (cells and taps over the core less macros and halos) | `make check-utilization`, release run |
| setup, func, ss | 0 | rx +0.110, tx +1.000, reg +3.361 | release run |
| setup, func, ff | 0 | rx +2.974, tx +3.245, reg +8.441 | release run |
| setup, shift, ss and ff | 0 | worst +3.071 at ss, +6.935 at ff | release run |
| hold, func | 0 | ss: rx +0.571, tx +0.627, reg +0.426; ff: rx +0.110, tx +0.155, reg +0.097 | release run |
| hold, shift | 0 | ss +0.359, ff +0.097 | release run |
| insertion delay, ss | 4.5 ns rx, 4.0 ns tx and reg | 3.603 to 3.937, 2.270 to 2.690, 1.491 to 1.623 ns | `make check-clocks`, release run |
| skew per domain, ss | 0.6 ns | 0.334, 0.420, 0.132 ns | `make check-clocks`, release run |
| slew, capacitance, fanout | 0.75 ns and the library's limits | met at ss, tt and ff in both modes | release run |
| antennas | kit rules | met | release run |
| routing, DRC, LVS | met1 to met4, no violation | 0 router violations, DRC and LVS pass | release run |
| static IR drop | 3% per rail | 1.63% on the worse rail (337 mW over the workload's window) | release run |
| back-to-back 256-sample readout | 256 rx_clk cycles | 256 | bench run `workload` |
| classify-to-pulse feedback | 257.76 ns | 203.5 ns | bench run `workload` |
| access to a stopped domain | 64 reg_clk cycles | 20 | bench run `workload` |
| stop-restarts of each clock | at least 20 | 23 of each | bench run `workload` |
| bench, coverage | every run, 90% | 12 of 12 runs; 99.7% lines, 99.5% branches | release run |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | release run, `runs/mutants.rst` |
| equivalence | routed netlist equal to the RTL | proved | `make equivalence`, release run |
| scan chains | 16, by domain | 16 of 16 flushed on the routed netlist, every SRAM deselected through the shift | `make scan-sim`, release run |
| stop soak | no miss | 1,200 of 1,200 iterations without a miss | `make soak`, release run |

## Reset and restart

Recovery and removal are met on every flip-flop with an asynchronous reset, in both modes at both corners, with no timing exception on the deassertion of any reset. Worst slack of the release run (commit 022097e):

| check | func, ss | func, ff | shift, ss | shift, ff |
|---|---|---|---|---|
| recovery | +0.782 | +5.904 | +8.681 | +15.192 |
| removal | +0.435 | +0.119 | +0.994 | +0.362 |

The testbench's `workload` run stops and restarts the clocks on top of sustained traffic (release run, commit 022097e):

| figure | result |
|---|---|
| stops of rx_clk, tx_clk, reg_clk | 23, 23, 23 |
| records against triggers | 62 triggers accepted, 44 results and 18 abort records, one each |
| pulses repeated, pulses cut while tx_clk ran, pulses without a request | none (each fails the run) |
| stopped-domain register access | answered with an error in 20 reg_clk cycles, against 64 |
| throughput | back-to-back 256-sample readouts in 256 rx_clk cycles each; feedback 203.5 ns |

The stop soak (`make soak`, `runs/soak.rst`) adds stops from 100 ns up, overlapping stops of two and three clocks and stops on request, 8 seeds of 150 iterations: no miss.

## Open items

Sign-off passes, and these are the known limits and weaknesses that remain.

- Late absent reports: a report that lands between a clock's return and its third edge back asserts the domain reset at an arbitrary point of a cycle, and at the next gated edge several kept registers can be left torn (a record lost or given twice, a configuration, pulse-table or posted write partly done, a crossing handshake stuck until chip reset). The late-report bench shows it on this RTL: `make late-report` fails seeds 1, 5 and 10 of 24, and the stop soak's sweep 28 of 200 (`runs/late_report.rst`). These seeds are listed in `signoff/pending`, and CI and the soak fail if another seed fails or a listed one passes. The specification (Own-stop detection) lists each kept register with its fix. A change that builds the fixes was reviewed (findings N1 to N6), passed that bench, the testbench, the soak and the Murphi models in simulation, and routed, but missed rx setup by about 0.1 ns and its last electrical repair left 22 routing violations, so it is not merged (`runs/closure5.rst`). Its residual, the metastability of the decision flip-flops, was estimated at 10^7.7 years or more at one late report a second at ss (`runs/metastability.rst`).
- The floorplan has no margin for a changed netlist: with 0.2% fewer cells the change's placement put tones 6 and 7 600 to 1,000 um east of their kernels, and the register gap and the strip under P1 went over the global router's capacity in nine of twelve trials. Holding the tone channels to band segments (C11), with their gates labelled by connectivity, was not tried.
- A stop of rx_clk requested while a trigger is offered can close the gate with that readout queued, so it ends in an abort record rather than finishing (D1). Each trigger still gets one record.
- Test mode with `scan_en` low: after a clock stop, own-stop detection holds `released` low for about 19 cycles while the domain runs on, and `seq_trig_ready` stays high, so a trigger taken then gets no record (seen in a scratch run of the testbench, not in the bench, and not stated in the documents as intended). The late-report change fixes it by letting `seq_trig_ready` follow the release, with a proof, but is not merged.
- rx has +0.110 ns of setup at ss, just over the +0.10 ns aim, and the placement moves far for small changes of the outline or netlist (`runs/closure4.rst`). The tone channels are not held to band segments (C11), and tone 5's logic spreads to the east end.
- The east strip beside P3 still asks more than the global router's adjusted capacity at 404 gcell edges, though none is short of tracks and no net goes round P3. The block of reg_clk's ungated registers reaches P1's halo and is legalized up to 56 um away (F1), and 65 south pins face P1's south strip (F2).
- The rx root gate is left to the tree builder and the rx trunk is one buffer at the centre of its sinks. The ADC capture registers take their clock at the end of the rx tree, and the early tap was not built (`runs/adc_capture.rst`).
- Steps after a stop: a domain can take up to two steps at the first two edges after a stop of about 107 to 140 ns before its reset (interface document, Clock stops and domain resets).
- Mutant survivors on the RTL of the late-report change: 26 in the all draw and 90, 91 and 106 in the control draw; in the seed 2 draw 25 and 28 in the all draw and 93, 96 and 109 in the control draw. Mutants 90 and 91 of the default draw, and 96 and 109 of the seed 2 draw, are proved equal at the ports by the project's own proofs, which the mutant check does not take. Mutants 25 and 93 have arguments only, and 26, 28 and 106 change the ports only in ways that the documents allow (`runs/mutants.rst`).
- The testbench runs take about 12 s together as the sign-off command reports them. `make ci-proofs` takes about 27 min on its own, most of it in the request-open proof and its case, whose time varies from 8 to 16 min. CI now runs its jobs side by side (`build/ci/` holds each job's log and the summary). A dry run of `.ci/run` with an empty HOME on commit 674469f passed in 39 min 20 s, with a second full CI run and other simulations on the machine at the same time, still over the 30 minute aim. Its longest jobs were the functional sign-off checks (22:48), the flow to the routed layout (22:02 after placement) and the soak with the late-report sweep (21:04).
- A label that a stale request blocked is still followed for a bare 600 ns in the stop soak.

## Using it

```
make ci               # the test command: functional sign-off checks, the flow at
                      # full size through detailed routing with the placed and
                      # routed checks, the simulations, the equivalence job and
                      # the stop soak against its listed misses
make gds              # RTL to GDS, about eleven minutes on 8 threads
make signoff          # clean rebuild, the whole sign-off and the own checks
                      # (SIGNOFF_FLAGS=--record renews runs/signoff.csv)
make check-clocks     # insertion and skew per domain, both modes and corners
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
