# parakou-rru

parakou-rru is the readout and active-reset block of one feedline of a 32-qubit control chip. It takes the feedline's complex baseband from the ADC, one 12-bit I and Q sample per `rx_clk` cycle, separates eight multiplexed tones, integrates each against its kernel into one IQ point, labels every point ground, excited or leaked, and drives conditional pi and 1-2 pulses on four drive lines until each qubit reads ground or reaches its retry limit. It has three asynchronous clock domains (`rx_clk` 112.5 MHz, `tx_clk` 100 MHz, `reg_clk` 50 MHz), any of which can stop while the others run, and is laid out flat in sky130hd with 13 SRAM macros.

![placed layout](runs/placement.png)

The design is **not signed off**. It is placed on its designed floorplan; clock trees, routing and the whole sign-off run are the next stages.

## Targets and results

| target | specification | measured | run | commit |
|---|---|---|---|---|
| cells | about 85,000 (ceiling 170,000) | 95,178 at `TONES = 8` | synthesis, `runs/cell_count.rst` | b07ee8a |
| utilization | 56% | 56.8% | floorplan check at placement, `runs/placement.rst` | b07ee8a |
| die | strip about 3 : 1, under 7 mm2 | 4002.0 x 1283.8 um, 5.14 mm2 | floorplan | b07ee8a |
| rx_clk setup at placement, ss | within about 5% (-0.44 ns) | -0.32 ns | placement, ideal clocks | b07ee8a |
| tx_clk setup at placement, ss | within about 5% (-0.5 ns) | +0.60 ns | placement, ideal clocks | b07ee8a |
| reg_clk setup at placement, ss | within about 5% (-1.0 ns) | +4.93 ns | placement, ideal clocks | b07ee8a |
| back-to-back 256-sample readout | 256 rx_clk cycles | 256 | bench run `workload` | cb67ff7 |
| classify-to-pulse feedback | 257.76 ns | 209.9 ns | bench run `workload` | cb67ff7 |
| access to a stopped domain | 64 reg_clk cycles | 12 | bench run `workload` | cb67ff7 |
| stop-restarts of each clock | at least 20 | 23 | bench run `workload` | cb67ff7 |
| constraints before routing | sign-off early checks | pass in func and shift | `make early` | b07ee8a |
| scan chains | 16, by domain | 16 of 16 flushed | `make scan-sim` | 72cecf0 |

Open items stand in `signoff/pending` and `tb/pending`, each with its figure.

## Using it

```
make place            # synthesis through detailed placement
make early            # sign-off checks of constraints and taps on the placed DEF
make check-floorplan  # floorplan and scan targets on the placed design
make model            # Murphi models of the crossing protocols (outside CI)
make ci               # what continuous integration runs
```

The sign-off command `signoff` is installed on the machine and is the project's sign-off; `signoff/parakou_rru.toml` configures it. The synthesis, layout, simulation and equivalence tools are named only in `tools/`, whose README gives their versions and the step each runs.

## Documents

- `doc/specification.rst`: the design, its clocking, floorplan and derived sizes.
- `doc/interface.rst`: ports, registers, records and the outcome where requests meet.
- `doc/protocols.rst`: the crossing protocols under domain resets, as model-checked.
- `doc/design_review.rst`: the review findings with their fixes and covering tests.
- `runs/`: the run records.
