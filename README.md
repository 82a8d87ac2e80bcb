# parakou-rru

parakou-rru is the readout and active-reset block of one feedline of a 32-qubit control chip. It takes the feedline's complex baseband from the ADC, one 12-bit I and Q sample per `rx_clk` cycle, separates eight multiplexed tones, integrates each against its kernel into one IQ point, labels every point ground, excited or leaked, and drives conditional pi and 1-2 pulses on four drive lines until each qubit reads ground or reaches its retry limit. It has three asynchronous clock domains (`rx_clk` 112.5 MHz, `tx_clk` 100 MHz, `reg_clk` 50 MHz), any of which can stop while the others run, and is laid out flat in sky130hd with 13 SRAM macros.

![routed layout](runs/layout.png)

## Release 1.3

Release 1.3 is commit 0f17e04: a plain `make signoff` on a clean checkout of that commit, in an empty build folder with an empty HOME, rebuilt the layout and ended SIGNOFF PASS with every own check passing (`runs/release.rst`, report excerpts in `runs/signoff_full.txt`, figures in `runs/signoff.csv`, renewed by a `--record` run of the same inputs). Releases 1.2 (commit 022097e), 1.1 (commit 5761288) and 1.0 (commit 2e61990) are described in the same record.

Against release 1.2, the outline, the pin placement and order (`doc/pins/`, regenerated and unchanged) and the constraints are the same, and the RTL changes so that a late absent report can no longer leave kept state torn. A partner's report that lands between a clock's return and its third edge back asserts the domain reset at an arbitrary point of a cycle while the gated clock runs. Every kept register of more than one flip-flop now steps only on a single decision flip-flop that took the qualifier one edge before, with data from registers that no domain reset clears, and the handshake outputs at the trigger, result, register and drive ports change only at clock edges. The specification (Kept state at a domain reset) gives every kept register and what it holds after such an edge, with no torn row. The change was reviewed before it was built (findings N1 to N6 of the design review), and it also fixes the drain race at a requested rx stop (D1) and the trigger taken in test mode while `released` is low. What changes at the ports is in the integration notes (Known limits) and the interface document (Clock stops and domain resets).

The late-report bench (`make late-report`, `runs/late_report.rst`) models the first gated edge after a late report flip-flop by flip-flop. It failed seeds 1, 5 and 10 of 24 and 28 of the soak's 200 on release 1.2, and passes all of them on this RTL. What remains is the metastability of the single deciding flip-flops, estimated at 10^7.7 years or more at one late report a second at ss (`runs/metastability.rst`).

The changed netlist broke the global route of release 1.2's floorplan, and the cause was in the floorplan: the west columns hold two kernels each, and their four tones drifted east. The datapaths of tones 0, 1, 6 and 7 are now held to band segments beside their kernels during global placement, with their gates labelled by connectivity (finding C11), and the electrical stage reads nets into SRAM inputs with OpenROAD's own antenna check (`runs/closure5.rst`). The flow reached GDS in 18 minutes on 8 threads in the release run, on a machine shared with other simulations.

Delivered with the release:

- RTL, constraints for the functional and shift modes, the testbench, its stop soak and the late-report bench, and the flow from RTL to GDS (`make gds`).
- The routed layout's GDS and, from `make handoff`, its abstract, netlists with and without supplies, SPEF at ss and ff, a timing model per mode at ss and ff and the boundary SDC of each mode, each read back by `make handoff-check` (`runs/handoff.rst`). Generated views are not committed.
- The pin order of each edge (`doc/pins/`, regenerated from the routed layout and unchanged) and the integration notes (`doc/integration.rst`).

## Targets and results

Figures of the release run (commit 0f17e04) unless another run is named. Slack is in ns, per clock at the registers of that clock over every path that ends there.

| target | specification | measured | run |
|---|---|---|---|
| cells | about 85,000 (ceiling 170,000) | 97,880 synthesized at `TONES = 8` | release run |
| die | at most 5,345,000 um2 | 4002.0 x 1335.52 um, 5,344,751 um2 | release run |
| utilization | 56% | 55.6% placed, 57.2% routed (cells and taps over the core less macros and halos) | `make check-utilization`, release run |
| setup, func, ss | 0 | rx +0.199, tx +0.169, reg +4.266 | release run |
| setup, func, ff | 0 | rx +2.825, tx +2.930, reg +7.347 | release run |
| setup, shift, ss and ff | 0 | ss: rx +4.355, tx +2.730, reg +4.266; ff: worst +7.055 | release run |
| hold, func | 0 | ss: rx +0.586, tx +0.639, reg +0.479; ff: rx +0.132, tx +0.154, reg +0.106 | release run |
| hold, shift | 0 | ss +0.435, ff +0.102 | release run |
| insertion delay, ss | 4.5 ns rx, 4.0 ns tx and reg | 3.649 to 4.005, 2.406 to 2.982, 1.628 to 1.735 ns | `make check-clocks`, release run |
| skew per domain, ss | 0.6 ns | 0.356, 0.576, 0.107 ns | `make check-clocks`, release run |
| slew, capacitance, fanout | 0.75 ns and the library's limits | met at ss, tt and ff in both modes | release run |
| antennas | kit rules | met | release run |
| routing, DRC, LVS | met1 to met4, no violation | 0 router violations, DRC and LVS pass | release run |
| static IR drop | 3% per rail | 1.63% on the worse rail (328 mW over the workload's window) | release run |
| back-to-back 256-sample readout | 256 rx_clk cycles | 256 | bench run `workload` |
| classify-to-pulse feedback | 257.76 ns | 211.0 ns | bench run `workload` |
| access to a stopped domain | 64 reg_clk cycles | 23 | bench run `workload` |
| stop-restarts of each clock | at least 20 | 23 of each | bench run `workload` |
| bench, coverage | every run, 90% | 12 of 12 runs; 99.7% lines, 99.5% branches | release run |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 16 of 20 (17 of 20 with the tests added after the release) | release run, `runs/mutants.rst` |
| equivalence | routed netlist equal to the RTL | proved | `make equivalence`, release run |
| scan chains | 16, by domain | 16 of 16 flushed on the routed netlist, every SRAM deselected through the shift | `make scan-sim`, release run |
| stop soak | no miss | 1,200 of 1,200 iterations without a miss | `make soak`, release run |
| late reports | no kept register torn | 24 of 24 and 200 of 200 seeds pass | `make late-report`, `make soak`, release run |

## Reset and restart

Recovery and removal are met on every flip-flop with an asynchronous reset, in both modes at both corners, with no timing exception on the deassertion of any reset. Worst slack of the release run (commit 0f17e04):

| check | func, ss | func, ff | shift, ss | shift, ff |
|---|---|---|---|---|
| recovery | +0.293 | +5.686 | +6.057 | +14.283 |
| removal | +0.499 | +0.131 | +1.239 | +0.447 |

The testbench's `workload` run stops and restarts the clocks on top of sustained traffic (release run, commit 0f17e04):

| figure | result |
|---|---|
| stops of rx_clk, tx_clk, reg_clk | 23, 23, 23 |
| records against triggers | 58 triggers accepted, 39 results and 19 abort records, one each |
| pulses repeated, pulses cut while tx_clk ran, pulses without a request | none (each fails the run) |
| stopped-domain register access | answered with an error in 23 reg_clk cycles, against 64 |
| throughput | back-to-back 256-sample readouts in 256 rx_clk cycles each; feedback 211.0 ns |

The stop soak (`make soak`, `runs/soak.rst`) adds stops from 100 ns up, overlapping stops of two and three clocks and stops on request, 8 seeds of 150 iterations: no miss. Its late-report sweep passes seeds 101 to 300.

## Open items

Sign-off passes, and these are the known limits and weaknesses that remain.

- Late absent reports leave no kept register torn, but the single decision flip-flops can go metastable when a report lands right at an edge. The estimate leaves out noise, supply droop, ageing, correlation between flip-flops that sample one level, and the ff and cold corners (`runs/metastability.rst`). The late-report bench models the torn edge at the registers of its list only, and not test mode or requested stops (`runs/late_report.rst`).
- At such an edge `drv_data`, `res_data` and `csr_rdata` can hold a word for one edge more after their handshake output falls (interface document, Clock stops and domain resets).
- tx has +0.169 ns of setup at ss, on the read capture of P1's port 1, and its skew is 0.576 ns against 0.6. rx has +0.199 ns, on the trigger input to the kept `seq_trig_ready`. Tone 3 spreads from 2,047 to 3,690 um, and its kernel products set the worst rx paths before routing (`runs/closure5.rst`). The placement still moves far for small netlist changes outside the held segments.
- The east strip beside P3 and the column at K3 and K4 ask more than the global router's adjusted capacity at a few hundred gcell edges, though none is short of tracks. The block of reg_clk's ungated registers stands in the band above the register gap, and 65 south pins face P1's south strip (F2).
- The rx root gate is left to the tree builder and the rx trunk is one buffer at the centre of its sinks. The ADC capture registers take their clock at the end of the rx tree, and the early tap was not built (`runs/adc_capture.rst`).
- Steps after a stop: a domain can take up to two steps at the first two edges after a stop of about 107 to 140 ns before its reset (interface document, Clock stops and domain resets).
- Mutant survivors on the RTL of the late-report change: 26 in the all draw and 90, 91 and 106 in the control draw; in the seed 2 draw 25 and 28 in the all draw and 93, 96 and 109 in the control draw. Mutants 90 and 91 of the default draw, and 96 and 109 of the seed 2 draw, are proved equal at the ports by the project's own proofs, which the mutant check does not take. Mutants 25 and 93 have arguments only, and 26, 28 and 106 change the ports only in ways that the documents allow (`runs/mutants.rst`).
- The testbench's 12 runs took 50 s together in the release run, over the sign-off command's 40 s guide. Its waits were reworked after the release, with the same output, and the runs now take about 12 s. CI runs its jobs side by side (`build/ci/` holds each job's log and the summary). A dry run of `.ci/run` with an empty HOME on commit 8e5251c passed in 46 min 50 s, over the 30 minute aim. Its longest job was the proofs (46:50), most of it the request-open proof's failing case, which found its counterexample at step 213 after about 32 minutes (8 to 16 minutes in earlier runs). The flow's jobs took 27:30 from the RTL to the routed checks, the functional sign-off checks 10:06 and the soak with the late-report sweep 12:04.
- A label that a stale request blocked is still followed for a bare 600 ns in the stop soak.

## Using it

```
make ci               # the test command: functional sign-off checks, the flow at
                      # full size through detailed routing with the placed and
                      # routed checks, the simulations, the equivalence job and
                      # the stop soak against its listed misses
make gds              # RTL to GDS, about 20 minutes on 8 threads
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
