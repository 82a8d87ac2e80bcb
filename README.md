# parakou-rru

parakou-rru is the readout and active-reset block of one feedline of a 32-qubit control chip. It takes the feedline's complex baseband from the ADC, one 12-bit I and Q sample per `rx_clk` cycle, separates eight multiplexed tones, integrates each against its kernel into one IQ point, labels every point ground, excited or leaked, and drives conditional pi and 1-2 pulses on four drive lines until each qubit reads ground or reaches its retry limit. It has three asynchronous clock domains (`rx_clk` 112.5 MHz, `tx_clk` 100 MHz, `reg_clk` 50 MHz), any of which can stop while the others run, and is laid out flat in sky130hd with 13 SRAM macros.

![routed layout](runs/layout.png)

## Release 1.0

Release 1.0 is commit 2e61990, the layout that `make signoff` built from a clean checkout of that commit (`runs/release.rst`, report excerpts in `runs/signoff_full.txt`, figures in `runs/signoff.csv`). Later commits change only the README, the run records and the documents.

The design is **not signed off**. The whole sign-off run ended SIGNOFF OPEN with 28 checks passed and one open: setup in the functional mode at the slow corner misses by 0.137 ns at 4 endpoints, all in tone 6's mixer, and stands in `signoff/pending`. Hold, recovery and removal are met in both modes at both corners, and antennas, slew, routing, DRC, LVS, IR drop and the rest pass. Of the project's own checks, the floorplan, utilization, scan flush, four-state X check, equivalence and stop soak pass, and the clock check fails: rx_clk and tx_clk insertion at ss lie over the specification's limits.

Delivered with the release:

- RTL, constraints for the functional and shift modes, the testbench and its stop soak, and the flow from RTL to GDS (`make gds`).
- The routed layout's GDS and, from `make handoff`, its abstract, netlists with and without supplies, SPEF at ss and ff, a timing model per mode at ss and ff and the boundary SDC of each mode, each read back by `make handoff-check` (`runs/handoff.rst`). Generated views are not committed.
- The pin order of each edge (`doc/pins/`, generated from the routed layout) and the integration notes (`doc/integration.rst`).

## Targets and results

Figures of the release run (commit 2e61990) unless another run is named. Slack is in ns.

| target | specification | measured | run |
|---|---|---|---|
| cells | about 85,000 (ceiling 170,000) | 97,759 synthesized at `TONES = 8` | release run |
| die | at most 5,345,000 um2 | 4002.0 x 1335.52 um, 5,344,751 um2 | release run |
| utilization | 56% | 55.0% placed, 58.6% routed (cells and taps over the core less macros and halos) | `make check-utilization`, release run |
| setup, func, ss | 0 | rx -0.137, tx +1.007, reg +4.416 (open) | release run |
| setup, func, ff | 0 | rx +2.545, tx +3.198, reg +7.756 | release run |
| setup, shift, ss and ff | 0 | worst +2.521 at ss (tx), +6.989 at ff | release run |
| hold, func | 0 | ss: rx +0.456, tx +0.515, reg +0.509; ff: rx +0.118, tx +0.127, reg +0.108 | release run |
| hold, shift | 0 | ss +0.262, ff +0.081 | release run |
| insertion delay, ss | 4.5 ns rx, 4.0 ns tx and reg | 4.543, 4.097, 2.553 ns (rx and tx open) | `make check-clocks`, release run |
| skew per domain, ss | 0.6 ns | 0.307, 0.393, 0.132 ns | `make check-clocks`, release run |
| slew, capacitance, fanout | 0.75 ns and the library's limits | met | release run |
| antennas | kit rules | met | release run |
| routing, DRC, LVS | met1 to met4, no violation | 0 router violations, DRC and LVS pass | release run |
| static IR drop | 3% per rail | 1.57% on the worse rail (339.8 mW over the workload's window) | release run |
| back-to-back 256-sample readout | 256 rx_clk cycles | 256 | bench run `workload` |
| classify-to-pulse feedback | 257.76 ns | 207.7 ns | bench run `workload` |
| access to a stopped domain | 64 reg_clk cycles | 20 | bench run `workload` |
| stop-restarts of each clock | at least 20 | 23 of each | bench run `workload` |
| bench, coverage | every run, 90% | 12 of 12 runs; 99.71% lines, 99.46% branches | release run |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | release run, `runs/mutants.rst` |
| equivalence | routed netlist equal to the RTL | proved | `make equivalence`, release run |
| scan chains | 16, by domain | 16 of 16 flushed on the routed netlist, every SRAM deselected through the shift | `make scan-sim`, release run |
| stop soak | no miss | 1,200 of 1,200 iterations without a miss | `make soak`, release run |

## Reset and restart

Recovery and removal are met on every flip-flop with an asynchronous reset, in both modes at both corners, with no timing exception on the deassertion of any reset. Worst slack of the release run:

| check | func, ss | func, ff | shift, ss | shift, ff |
|---|---|---|---|---|
| recovery | +0.265 | +5.610 | +4.931 | +13.806 |
| removal | +0.375 | +0.097 | +2.342 | +0.827 |

The testbench's `workload` run stops and restarts the clocks on top of sustained traffic (release run, commit 2e61990):

| figure | result |
|---|---|
| stops of rx_clk, tx_clk, reg_clk | 23, 23, 23 |
| records against triggers | 60 triggers accepted, 41 results and 19 abort records, one each |
| pulses repeated, pulses cut while tx_clk ran, pulses without a request | none (each fails the run) |
| stopped-domain register access | answered with an error in 20 reg_clk cycles, against 64 |
| throughput | back-to-back 256-sample readouts in 256 rx_clk cycles each; feedback 207.7 ns |

The stop soak (`make soak`, `runs/soak.rst`) adds stops from 100 ns up, overlapping stops of two and three clocks and stops on request, 8 seeds of 150 iterations: no miss.

## Open items

- Setup at ss in the functional mode: -0.137 ns at 4 endpoints, from `product1_low` and `product0_low` to `sum_low` in tone 6's `mixer_q`. Nine of the mixer's cells stand in the north strip above K0, 430 um from the rest, because the band's west end, which serves four tones, is full. Locked clock roots, blockages over the north strip, a wider north strip and a higher repair price were tried (`runs/closure2.rst`).
- Insertion delay at ss: rx_clk 4.543 ns against 4.5 ns and tx_clk 4.097 ns against 4.0 ns. The tree builder moves each root clock gate from its pin to its loads. Locked gates took the tree builder's tx estimate from 3.7 to 2.5 ns, but every routed trial with them lost setup or slew in the crowded north strip (`runs/closure2.rst`, finding C8).
- The ADC capture registers take their clock at the end of the rx tree, so each bit carries a chain of four to seven delay cells for hold. An early clock tap was chosen in `runs/adc_capture.rst` and not built.
- A late absent report can clear a root gate's enable while its clock is high and cut a clock pulse short (finding S10 in `doc/design_review.rst`). It is a known limit in the interface document.
- Steps after a stop: a domain can take up to two steps at the first two edges after a stop of about 107 to 140 ns before its reset, with the outcomes that the interface document gives (Clock stops and domain resets).
- Mutant 106 of the control draw (`gate_open_last` of reg stuck at 0) survives. `runs/mutants.rst` argues from the RTL that no stop can show it, which is reasoning and not a proof.
- The stop soak's bench follows a qubit loosely for 600 ns after a pulse request that a tx reset cut off, with one pulse of either kind allowed (`runs/soak.rst`).
- Tone placement regions were tried twice and not kept (`runs/tone_placement.rst`).

## Using it

```
make ci               # the test command: functional sign-off checks, the flow at
                      # full size through detailed routing with the placed and
                      # routed checks, the simulations, the equivalence job and
                      # the stop soak against its listed misses
make gds              # RTL to GDS, about twelve minutes on 8 threads
make signoff          # clean rebuild, the whole sign-off and the own checks
                      # (SIGNOFF_FLAGS=--record renews runs/signoff.csv)
make check-clocks     # insertion and skew per domain, both modes and corners
make check-utilization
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
