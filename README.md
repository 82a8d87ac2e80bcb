# parakou-rru

parakou-rru is the readout and active-reset block of one feedline of a 32-qubit control chip. It takes the feedline's complex baseband from the ADC, one 12-bit I and Q sample per `rx_clk` cycle, separates eight multiplexed tones, integrates each against its kernel into one IQ point, labels every point ground, excited or leaked, and drives conditional pi and 1-2 pulses on four drive lines until each qubit reads ground or reaches its retry limit. It has three asynchronous clock domains (`rx_clk` 112.5 MHz, `tx_clk` 100 MHz, `reg_clk` 50 MHz), any of which can stop while the others run, and is laid out flat in sky130hd with 13 SRAM macros.

![routed layout](runs/layout.png)

The design is **not signed off**. The RTL is frozen at commit 2d7f5d0 and the outline with it (4002.0 x 1335.5 um). The routed layout of commit 1e4c469 meets setup, hold, recovery and removal in both modes at the slow and fast corners in the whole sign-off run (`runs/signoff_full.txt`, SIGNOFF OPEN with 27 checks passed); two slew pins and twelve antenna nets are still open and stand in `signoff/pending`.

## Targets and results

| target | specification | measured | run | commit |
|---|---|---|---|---|
| cells | about 85,000 (ceiling 170,000) | 97,556 at `TONES = 8` | synthesis, `runs/cell_count.rst` | 2d7f5d0 |
| die | strip about 3 : 1, under 7 mm2 | 4002.0 x 1335.5 um, 5.34 mm2 | floorplan | 9f41002 |
| utilization | 56% | 54.3% placed, 56.7% routed | floorplan check, `make check-utilization` | 1e4c469 |
| setup, func, ss | 0 | rx +0.045 ns, tx and reg met | whole sign-off run | 1e4c469 |
| hold, all modes and corners | 0 | met (+0.082 ns at ff) | whole sign-off run | 1e4c469 |
| recovery and removal | 0, no exception on deassertion | met in both modes at every corner | whole sign-off run | 1e4c469 |
| insertion delay, ss | 4.5 ns rx, 4.0 ns tx and reg | 4.47, 2.89, 2.93 ns | `make check-clocks` | 1e4c469 |
| skew per domain | 0.6 ns | 0.33, 0.27, 0.19 ns | `make check-clocks` | 1e4c469 |
| routing, DRC, LVS | met1 to met4, no violation | 0 router violations, DRC and LVS pass | whole sign-off run | 1e4c469 |
| slew | 0.75 ns | 0.891 ns at 2 pins (open) | whole sign-off run | 1e4c469 |
| antennas | kit rules | 12 nets over by up to 66% (open) | whole sign-off run | 1e4c469 |
| static IR drop | 3% per rail | 1.72% on VDD, 1.66% on VSS (336.5 mW over the workload's window) | whole sign-off run | 1e4c469 |
| back-to-back 256-sample readout | 256 rx_clk cycles | 256 | bench run `workload` | 57311ee |
| classify-to-pulse feedback | 257.76 ns | 209.9 ns | bench run `workload` | 57311ee |
| access to a stopped domain | 64 reg_clk cycles | 12 | bench run `workload` | 57311ee |
| stop-restarts of each clock | at least 20 | 23 | bench run `workload` | 57311ee |
| bench, coverage | every run, 90% | 12 of 12 runs; 99.31% lines, 99.45% branches | `make ci` | 57311ee |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | `make ci`, `runs/mutants.rst` | 57311ee |
| equivalence | routed netlist equal to the RTL | proved | `make equivalence` | 06fa35b |
| scan chains | 16, by domain | 16 of 16 flushed on the routed netlist | `make scan-sim` | 1e4c469 |
| stop soak | no miss | 100 of 1,200 iterations with misses (open) | `make soak`, `runs/soak.rst` | 2d7f5d0 |

## Open items

- Twelve nets break the side-area antenna rule on met4, most by under 5%. The router's own antenna check adds a diode's area to the gate area, so it passes them and its repair leaves them (`runs/closure.rst`).
- One net reads 0.891 ns of slew in sign-off, against 0.75 ns, where the flow's own extraction reads it under the limit.
- The rx datapath has little margin: the worst setup slack is +0.045 ns, and tone 7's logic is placed in the south strip, since the band at the west end holds four tone channels (K0, K1, K6 and K7 face it).
- The routed layout of commit 1e4c469 predates two RTL fixes, the SRAMs deselected while the scan chains shift and the classifier's indexes kept inside their arrays, so the flow has to run again on the current RTL.
- The stop behaviour's known limits stand in the specification (Clock monitors).
- The stop soak, which judges a stop by the interface document's stated outcomes at the first edges back, fails on the current RTL: a reg_clk stop that only a domain stopped on request could see is not reset, `csr_ack` answers an access whose request fell during a reg_clk stop, the register port answers one edge earlier than the interface document gives, and after overlapping rx and tx stops a line can play a pulse of the wrong kind (`runs/soak.rst`).

## Using it

```
make ci               # the test command: functional sign-off checks, the flow at
                      # full size through detailed routing with the placed and
                      # routed checks, the simulations and the equivalence job
make gds              # RTL to GDS, about twelve minutes on 8 threads
make signoff          # clean rebuild, the whole sign-off and the own checks
make model            # Murphi models of the crossing protocols (outside CI)
make handoff          # abstract, netlists, SPEF, timing models and boundary SDC
                      # of the routed layout in build/handoff
make handoff-check    # each hand-off view read back, the models' port timing
                      # against the flat design's (outside CI)
make pin-orders       # doc/pins from the routed layout
make soak             # random clock stops of the testbench, 8 seeds, under a minute
```

The sign-off command `signoff` is installed on the machine and is the project's sign-off; `signoff/parakou_rru.toml` configures it. The synthesis, layout, simulation and equivalence tools are named only in `tools/`, whose README gives their versions and the step each runs.

## Documents

- `doc/specification.rst`: the design, its clocking, floorplan and derived sizes.
- `doc/interface.rst`: ports, registers, records and the outcome where requests meet.
- `doc/protocols.rst`: the crossing protocols under domain resets, as model-checked.
- `doc/integration.rst`: placement, power, clocks, reset, test, interfaces and hand-off views for chip integration.
- `doc/design_review.rst`: the review findings with their fixes and covering tests.
- `doc/pins/`: the pin order of each edge for the neighbouring blocks, generated from the routed layout and held by the floorplan check.
- `runs/`: the run records.
