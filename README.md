# parakou-rru

parakou-rru is the readout and active-reset block of one feedline of a 32-qubit control chip. It takes the feedline's complex baseband from the ADC, one 12-bit I and Q sample per `rx_clk` cycle, separates eight multiplexed tones, integrates each against its kernel into one IQ point, labels every point ground, excited or leaked, and drives conditional pi and 1-2 pulses on four drive lines until each qubit reads ground or reaches its retry limit. It has three asynchronous clock domains (`rx_clk` 112.5 MHz, `tx_clk` 100 MHz, `reg_clk` 50 MHz), any of which can stop while the others run, and is laid out flat in sky130hd with 13 SRAM macros.

![routed layout](runs/layout.png)

## Release 1.1

Release 1.1 is commit 5761288, the layout that `make signoff` rebuilt from a clean checkout of that commit (`runs/release.rst`, report excerpts in `runs/signoff_full.txt`, figures in `runs/signoff.csv`). The sign-off command's step of that run refused its output folder, which still held files of an interrupted earlier run, so it was run again on the same layout with a fresh folder, as the run record says. Later commits change only the README, the run records and the documents. Release 1.0 (commit 2e61990) is described in the same record.

The design is **not signed off**. The sign-off run ended SIGNOFF FAIL with 27 checks passed, since the pending list of that commit was empty: setup at the slow corner missing by 0.536 ns at 5 endpoints on the tx bridge's readback, and 71 pins over the 0.75 ns slew limit (up to 5.15 ns) and 12 over their capacitance limits on the buffers of the same wires, which cross the east strip beside P3. These stand in `signoff/pending`. Every one of the project's own checks passes, the clock check included: rx_clk, tx_clk and reg_clk now lie within their insertion limits at both corners.

Against release 1.0 the RTL gained the tone bus (each tone channel holds its own configuration and answers register and kernel accesses over one register stage per tone), a second register on the kernel word, the synchronous close of the root gates (finding S10) with its assertion in the clock gate wrapper, and the flow gained the tx and reg root gates at their pins, a south strip held to 40% during placement, the area budget and the congestion map. Tone channels held in band segments were tried and not kept (`runs/closure3.rst`).

Delivered with the release:

- RTL, constraints for the functional and shift modes, the testbench and its stop soak, and the flow from RTL to GDS (`make gds`).
- The routed layout's GDS and, from `make handoff`, its abstract, netlists with and without supplies, SPEF at ss and ff, a timing model per mode at ss and ff and the boundary SDC of each mode, each read back by `make handoff-check` (`runs/handoff.rst`). Generated views are not committed.
- The pin order of each edge (`doc/pins/`, regenerated from the routed layout and unchanged) and the integration notes (`doc/integration.rst`).

## Targets and results

Figures of the release run (commit 5761288) unless another run is named. Slack is in ns.

| target | specification | measured | run |
|---|---|---|---|
| cells | about 85,000 (ceiling 170,000) | 98,114 synthesized at `TONES = 8` | release run |
| die | at most 5,345,000 um2 | 4002.0 x 1335.52 um, 5,344,751 um2 | release run |
| utilization | 56% | 56.0% placed, 59.0% routed (cells and taps over the core less macros and halos) | `make check-utilization`, release run |
| setup, func, ss | 0 | rx +0.137, tx -0.536 (open), reg +4.721 | release run |
| setup, func, ff | 0 | rx +3.045, tx +2.516, reg +8.690 | release run |
| setup, shift, ss and ff | 0 | worst +1.742 at ss, +6.061 at ff | release run |
| hold, func | 0 | ss: rx +0.551, tx +0.702, reg +0.420; ff: rx +0.110, tx +0.170, reg +0.092 | release run |
| hold, shift | 0 | ss +0.408, ff +0.092 | release run |
| insertion delay, ss | 4.5 ns rx, 4.0 ns tx and reg | 3.633 to 3.912, 2.645 to 3.064, 1.659 to 1.759 ns | `make check-clocks`, release run |
| skew per domain, ss | 0.6 ns | 0.279, 0.418, 0.100 ns | `make check-clocks`, release run |
| slew, capacitance, fanout | 0.75 ns and the library's limits | 71 slew and 12 capacitance pins over at ss (open), fanout met | release run |
| antennas | kit rules | met | release run |
| routing, DRC, LVS | met1 to met4, no violation | 0 router violations, DRC and LVS pass | release run |
| static IR drop | 3% per rail | 1.58% on the worse rail (336 mW over the workload's window) | release run |
| back-to-back 256-sample readout | 256 rx_clk cycles | 256 | bench run `workload` |
| classify-to-pulse feedback | 257.76 ns | 203.5 ns | bench run `workload` |
| access to a stopped domain | 64 reg_clk cycles | 20 | bench run `workload` |
| stop-restarts of each clock | at least 20 | 23 of each | bench run `workload` |
| bench, coverage | every run, 90% | 12 of 12 runs; 99.7% lines, 99.5% branches | release run; figures of the coverage run of the same RTL (`runs/mutants.rst`) |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | release run, `runs/mutants.rst` |
| equivalence | routed netlist equal to the RTL | proved | `make equivalence`, release run |
| scan chains | 16, by domain | 16 of 16 flushed on the routed netlist, every SRAM deselected through the shift | `make scan-sim`, release run |
| stop soak | no miss | 1,200 of 1,200 iterations without a miss | `make soak`, release run |

## Reset and restart

Recovery and removal are met on every flip-flop with an asynchronous reset, in both modes at both corners, with no timing exception on the deassertion of any reset. Worst slack of the release run:

| check | func, ss | func, ff | shift, ss | shift, ff |
|---|---|---|---|---|
| recovery | +0.313 | +5.619 | +5.176 | +13.853 |
| removal | +0.360 | +0.097 | +1.147 | +0.444 |

The testbench's `workload` run stops and restarts the clocks on top of sustained traffic (release run, commit 5761288):

| figure | result |
|---|---|
| stops of rx_clk, tx_clk, reg_clk | 23, 23, 23 |
| records against triggers | 62 triggers accepted, 44 results and 18 abort records, one each |
| pulses repeated, pulses cut while tx_clk ran, pulses without a request | none (each fails the run) |
| stopped-domain register access | answered with an error in 20 reg_clk cycles, against 64 |
| throughput | back-to-back 256-sample readouts in 256 rx_clk cycles each; feedback 203.5 ns |

The stop soak (`make soak`, `runs/soak.rst`) adds stops from 100 ns up, overlapping stops of two and three clocks and stops on request, 8 seeds of 150 iterations: no miss.

## Open items

- Setup at ss in the functional mode: tx -0.536 ns at 5 endpoints, on the tx bridge's readback (`memory_hit` to `bus_rdata`) and `drained`. The same long wires carry 71 pins over the slew limit (up to 5.15 ns) and 12 over their capacitance limits. They cross the east strip beside P3, where the detailed router needed many rounds of repair on this layout (`runs/release.rst`).
- Setup margin: the aim of +0.10 ns on every clock at ss is met by rx (+0.137) and reg, not by tx.
- rx insertion is 3.912 ns at ss, within the 4.3 ns aim. The rx root gate is still left to the tree builder, and the rx trunk is one buffer at the centre of its sinks rather than a designed chain.
- The tone channels are not held to band segments. Fences per tone kept them together but did not route within the global router's capacity (`runs/closure3.rst`, finding C11). The second global route of the release layout still lists 1,526 gcell edges over the router's capacity, 2,895 tracks in all (`runs/congestion.png`), though it finished.
- The ADC capture registers take their clock at the end of the rx tree, so each bit carries a chain of delay cells for hold. The early tap was not built (`runs/adc_capture.rst`).
- After a late absent report, one gated edge can still catch a kept register or its qualifier in mid-change, and a finding on a domain still held after an earlier reset leaves its gate as it is (findings S10 and G1). The register-level testbench cannot show the first.
- Steps after a stop: a domain can take up to two steps at the first two edges after a stop of about 107 to 140 ns before its reset (interface document, Clock stops and domain resets).
- Mutant survivors: 25 in the all draw, and 92, 93 and 107 (the former 106) in the control draw, each with its reason in `runs/mutants.rst`. Mutant 93 is proved equal at the ports by the project's own proof (`make proof-label-valid`), which the mutant check does not take. A second draw with seed 2 left nine survivors that are not analysed, one of which (19) shows that the wait of a pulse request during a requested stop is checked for one qubit only.
- The testbench runs take about 56 s together, over the sign-off command's 40 s guide, which slows gate-level simulation and mutants. The flow now takes about 80 minutes to GDS on 8 threads, most of it in detailed routing, so CI runs well over its 30 minute aim.
- A label that a stale request blocked is still followed for a bare 600 ns in the stop soak.

## Using it

```
make ci               # the test command: functional sign-off checks, the flow at
                      # full size through detailed routing with the placed and
                      # routed checks, the simulations, the equivalence job and
                      # the stop soak against its listed misses
make gds              # RTL to GDS, about eighty minutes on 8 threads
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
make soak             # random clock stops of the testbench, 8 seeds, under a minute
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
