Metastability of the decision flip-flop
=======================================

The fixes for a late report (specification, Own-stop detection) make every
kept register step on a single decision flip-flop that samples the domain's
open level, which falls asynchronously at the report. A port's handshake
output is such a flip-flop too. After scan insertion these are
``sky130_fd_sc_hd__sdfrtp_1`` with ``scan_en`` low. Their mean time between
failures rests on the resolution time constant tau and the window constant T0
of that cell, measured here in transistor-level simulation. The fixes are not
in the RTL of this commit, so the figures describe the residual that they
would leave.

Method
------

``make metastability`` runs ``scripts/metastability.py``, which simulates the
kit's schematic netlist of the cell with ngspice and the kit's combined model
library, at ss (1.60 V, 100 C) and tt (1.80 V, 25 C). SCE and SCD are tied
low, RESET_B high, and Q drives 10 fF. Clock and data ramps take 100 ps from
rail to rail. A first clock edge loads the old value, and the data edge is
moved against the second edge, after which the clock stays high. The offset
dt is the data edge's mid-supply crossing less the clock's, and the
clock-to-Q delay t_cq runs from the clock's crossing to Q's last crossing.
Integration is Gear with reltol 1e-6 and a largest step of 0.5 ps.

For each corner and data edge, bisection between -1 ns and +1 ns finds the
balance point dt0 to within 0.0075 fs (30 transients). Then 31 offsets are
placed before dt0, spaced evenly in log from 0.1 fs to 100 ps. The fit is a
least-squares fit of

    t_cq(dt) = t0 - tau ln(dt0 - dt)

with t0, tau and dt0 free, over 1 fs to 100 fs before the bisected dt0. The
lower end stays 130 times above the bisection bracket, and the local slope
starts to fall beyond about 200 fs (ss rise: 104.0 ps at 3 fs, 103.4 ps at
100 fs, 99.6 ps at 1 ps). Only the capturing side is simulated. The side
that keeps the old value is taken as its mirror image, so the input window
that leaves Q unresolved at time t after the clock edge is
2 exp((t0 - t) / tau), and T0 = 2 exp(t0 / tau). Because t counts from the
clock edge, T0 holds the cell's normal clock-to-Q delay.

A run stops with a non-zero exit when ngspice reports an error or ends, a
measurement is missing, Q is unresolved at the end of the window or was not
at its old value before the test edge, the bracket ends do not capture and
miss, fewer than five points fall in the fit range, or the fit does not
converge.

Results
-------

.. list-table:: ``sky130_fd_sc_hd__sdfrtp_1``, 13 to 16 points in each fit
   :header-rows: 1

   * - corner
     - data
     - dt0 (ps)
     - tau (ps)
     - t_cq at 1 fs (ps)
     - T0 (s)
     - fit residual, rms (ps)
   * - ss
     - rising
     - -115.089
     - 103.76
     - 1378.2
     - 1.17e-9
     - 0.08
   * - ss
     - falling
     - -251.088
     - 102.91
     - 1424.4
     - 2.05e-9
     - 0.01
   * - tt
     - rising
     - -62.266
     - 44.22
     - 639.4
     - 3.80e-9
     - 0.08
   * - tt
     - falling
     - -150.727
     - 43.50
     - 642.9
     - 5.25e-9
     - 0.13

Far from balance t_cq is 396 ps (ss) and 254 ps (tt) with data rising. At
ss, ``sky130_fd_sc_hd__dfrtp_1``, the cell before scan insertion, gave tau of
103.73 ps (rising) and 102.84 ps (falling) and T0 of 0.77e-9 s and
2.13e-9 s, so the scan multiplexer moves dt0 but not the latch's resolution.

MTBF
----

The estimate is

    MTBF = exp(t_r / tau) / (T0 f_clk f_event)

with the ss figures, taking the larger tau (103.76 ps) and the larger T0
(2.05e-9 s) of the two data edges. The resolution time t_r is the sampling
clock's period less 3 ns, which is assumed for the logic from Q to the next
flip-flop and its setup. The event rate f_event assumes one clock stop per
second, and counts every stop as a late report that lands while the
sampling clock runs. This is an upper bound, because a report lands late
only for a stop a little longer than the absent time.

.. list-table:: ss, f_event = 1 per second
   :header-rows: 1

   * - domain
     - f_clk (MHz)
     - t_r (ns)
     - t_r / tau
     - MTBF (s)
     - MTBF (years)
   * - rx
     - 112.5
     - 5.888
     - 56.7
     - 1e25.3
     - 1e17.8
   * - tx
     - 100
     - 7.000
     - 67.5
     - 1e30.0
     - 1e22.5
   * - reg
     - 50
     - 17.000
     - 163.8
     - 1e72.1
     - 1e64.6

The MTBF falls in proportion to f_event and to the number of decision
flip-flops. Each nanosecond of t_r is worth 4.2 decades at ss, so rx keeps
more than 10^10 years at 10^6 events per second, or with 1.7 ns more logic
after the flip-flop than assumed.

The paragraphs above assume 3 ns of logic after each flip-flop. The
decision flip-flops' own paths were read later on the routed layout, as the
next section gives, and are longer.

Resolution times on the routed layout
-------------------------------------

``make decision-paths`` reads, on the routed layout at ss with the slow
corner's extraction and the functional SDC, the worst setup path that each
decision flip-flop of the specification's kept-state table starts, port
paths with their budgets included. The resolution time is that slack plus
the flip-flop's own clock-to-output delay, since T0 holds the normal delay.
The failure rates of a domain's flip-flops are summed at one late report per
second. Every path counts, also those into registers that the domain reset
after a late report clears anyway, so the figures are lower bounds.

.. list-table:: layout of release 1.3 (rebuilt from commit 2fe3aa1) and of release 1.4
   :header-rows: 1

   * - domain
     - decision flip-flops
     - release 1.3: shortest resolution time, MTBF
     - release 1.4: shortest resolution time, MTBF
   * - rx
     - 40
     - 1.624 ns (``trigger_accepted``, slack 0.721 ns), 10^-0.1 years
     - 1.923 ns (``trigger_accepted``, slack 1.121 ns), 10^1.0 years
   * - tx
     - 44
     - 2.670 ns (``slot_load`` of line 2), 10^4.2 years
     - 3.716 ns (``staged`` of a pulse channel's receiver), 10^8.1 years
   * - reg
     - 5
     - 5.813 ns (``req`` of the tx register crossing's sender), 10^17.8 years
     - 5.734 ns (the same), 10^17.5 years

The worst path of ``trigger_accepted`` loads the sample window counter
``remaining``. The port flip-flops were estimated before at 3.5 ns
(``seq_trig_ready``) and 4.5 ns (``drv_valid``) with 1 ns taken for
clock-to-output and wire. The routed paths set shorter times in rx and tx,
so the earlier figures of 10^17.8 years for rx and 10^7.7 years for
``seq_trig_ready`` did not hold. No constraint bounds the paths that start
at a decision flip-flop, and the figures move with each layout.

What the estimate leaves out
----------------------------

* Noise. Thermal and supply noise move a sample that lands near balance, and
  the noiseless simulation does not show how they widen the window.
* Supply droop and ground bounce at the clock edge. tau grows quickly as the
  supply falls, and 1.60 V is the corner's static value.
* Ageing. Threshold shifts slow the latch's loop, and aged models were not
  run.
* Correlated decision flip-flops. Several flip-flops sample the same level,
  and one event that lands in their common window can leave two of them
  disagreeing, which the single-flip-flop figure does not count.
* The models near balance. The kit's models were fitted to terminal
  characteristics, not to the small-signal gain of a latch held at
  mid-supply. The netlist has no layout parasitics, whose capacitance on
  the latch nodes raises tau.
* The side that keeps the old value, taken as the mirror image, and the runt
  that Q can show there.
* Other corners. The ff and cold corners, other slews and Q loads were not
  run.

Checks
------

Halving the largest step to 0.25 ps and tightening reltol to 1e-7 at ss with
data rising moved dt0 by 1.2 fs, tau from 103.76 ps to 103.78 ps and T0 from
1.174e-9 s to 1.172e-9 s. The same settings with data falling stopped with
ngspice's "Timestep too small" at the end of the window (7 ns), so that edge
was not checked.

The script was seen to stop with a non-zero exit on a cell name that is not
in the netlist, on a model file without the corner's section, on a 1 F load
that Q could not move, and on a fit range with too few points::

    metastability: cell sky130_fd_sc_hd__sdfrtp_9 is not in /opt/pdk/sky130A/libs.ref/sky130_fd_sc_hd/spice/sky130_fd_sc_hd.spice
    metastability: ss rise: ngspice ended early, last lines: ERROR, library file /opt/pdk/sky130A/libs.tech/combined/spinit, section definition ss not found
    metastability: ss fall: data -1000 ps before the clock was not captured
    metastability: ss rise: 2 points in the fit range, need 5

The fit's convergence check was not seen to fail. Each run of
``make metastability`` takes about five and a half minutes on three cores,
and it is not part of CI.
