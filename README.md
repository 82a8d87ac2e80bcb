# parakou-rru

parakou-rru is the readout and active-reset block of one feedline of a 32-qubit control chip. It takes the feedline's complex baseband from the ADC, one 12-bit I and Q sample per `rx_clk` cycle, separates eight multiplexed tones, integrates each against its kernel into one IQ point, labels every point ground, excited or leaked, and drives conditional pi and 1-2 pulses on four drive lines until each qubit reads ground or reaches its retry limit. It has three asynchronous clock domains (`rx_clk` 112.5 MHz, `tx_clk` 100 MHz, `reg_clk` 50 MHz), any of which can stop while the others run, and is laid out flat in sky130hd with 13 SRAM macros.

![routed layout](runs/layout.png)

The design is **not signed off**. It is routed on its designed floorplan and a whole sign-off run has been made on it (`runs/signoff_full.txt`); its misses stand in `signoff/pending`.

## Targets and results

| target | specification | measured | run | commit |
|---|---|---|---|---|
| cells | about 85,000 (ceiling 170,000) | 95,304 at `TONES = 8` | synthesis, `runs/cell_count.rst` | b07ee8a |
| die | strip about 3 : 1, under 7 mm2 | 4002.0 x 1283.8 um, 5.14 mm2 | floorplan | b07ee8a |
| utilization | 56% | 56.8% placed, 60.5% routed (open) | floorplan check, `runs/route.rst` | c282483 |
| rx_clk setup, ss, placed | within about 5% (-0.44 ns) | -0.32 ns | `runs/placement.rst` | b07ee8a |
| rx_clk setup, ss, routed | 0 | -0.225 ns (open) | whole sign-off run | c282483 |
| tx_clk / reg_clk setup, ss, routed | 0 | met | whole sign-off run | c282483 |
| hold, func, all corners | 0 | met (+0.090 ns at ff) | whole sign-off run | c282483 |
| shift mode recovery and hold | 0 | -4.765 ns and -0.247 ns (open) | whole sign-off run | c282483 |
| insertion delay | 4.5 ns rx, 4.0 ns tx and reg | 4.17, 2.76, 2.75 ns | `make check-clocks` | c282483 |
| skew per domain | 0.6 ns | 0.447, 0.170, 0.103 ns | `make check-clocks` | c282483 |
| routing | met1 to met4, no violation | 0 router violations; LVS pass; 23 npc.2 in DRC (open) | whole sign-off run | c282483 |
| back-to-back 256-sample readout | 256 rx_clk cycles | 256 | bench run `workload` | e0e766f |
| classify-to-pulse feedback | 257.76 ns | 209.9 ns | bench run `workload` | e0e766f |
| access to a stopped domain | 64 reg_clk cycles | 12 | bench run `workload` | e0e766f |
| stop-restarts of each clock | at least 20 | 23 | bench run `workload` | e0e766f |
| bench, coverage | every run, 90% | 12 of 12 runs; 99.3% lines, 98.9% branches | `make ci` | e0e766f |
| mutants | 26 of 30, 14 of 20 | met, 7 survivors listed in `runs/mutants.rst` | `make ci` | 7b74644 |
| scan chains | 16, by domain | 16 of 16 flushed | `make scan-sim` | 72cecf0 |
| static IR drop | 3% per rail | not measured yet (open) | | |

## Using it

```
make ci               # the test command: functional sign-off checks, the flow
                      # through placement and the placed checks and simulations
make ci-route         # the routed timing and routing checks (not yet in CI)
make gds              # RTL to GDS, about seven minutes on 8 threads
make signoff          # clean rebuild, the whole sign-off and the own checks
make model            # Murphi models of the crossing protocols (outside CI)
```

The sign-off command `signoff` is installed on the machine and is the project's sign-off; `signoff/parakou_rru.toml` configures it. The synthesis, layout, simulation and equivalence tools are named only in `tools/`, whose README gives their versions and the step each runs.

## Documents

- `doc/specification.rst`: the design, its clocking, floorplan and derived sizes.
- `doc/interface.rst`: ports, registers, records and the outcome where requests meet.
- `doc/protocols.rst`: the crossing protocols under domain resets, as model-checked.
- `doc/design_review.rst`: the review findings with their fixes and covering tests.
- `runs/`: the run records.
