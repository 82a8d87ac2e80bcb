ADC capture paths
=================

The ADC budget counts from rx_clk at its pin (input delay 0 to 4.0 ns), while
the capture registers take the clock at the end of the rx tree. Their hold is
therefore met against the tree's whole insertion delay, and the hold repair
builds a delay on each of the 24 bits. The flow's final stage reports each
bit's setup slack at the slow corner, its hold slack at the fast corner and
the cells on its path (``build/flow/final.adc.txt``).

Figures of the routed layout of commit ae1694c, from the flow's final report
on the kit's maximum RC rules and via resistances:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup at ss, worst to best bit
     - -0.144 to +0.882 ns, six bits negative
   * - hold at ff, worst to best bit
     - +0.315 to +0.734 ns
   * - delay cells (dlygate4sd3_1, clkdlybuf4s50_1) per bit
     - 4 to 7, 148 in all
   * - other buffers per bit
     - 1 to 4

A typical bit::

    adc_i[5] setup_slow 0.742 hold_fast 0.417
      dlygate4sd3_1,dlygate4sd3_1,dlygate4sd3_1,dlygate4sd3_1,clkbuf_1,clkbuf_2,buf_6,clkdlybuf4s50_1,dlygate4sd3_1

The chain is sized for hold at the fast corner, where the tree is about
1.6 ns, and the same cells are 2.2 times as slow at the slow corner, where
the data must also arrive 4.0 ns after the clock's pin. Hold is met with
0.2 to 0.6 ns more than the repair's margin of 0.1 ns, since the repair adds
whole delay cells in both modes, and six bits then miss setup at ss.

Release layout
--------------

On the release layout (commit 2e61990) the flow's final report reads the
bits as below, and the whole sign-off run, on its own extraction, reads
every bit with positive setup at ss and hold at ff:

.. list-table::
   :header-rows: 1

   * - figure
     - flow's final report
     - sign-off, ``D`` pins of the capture registers
   * - setup at ss, worst to best bit
     - -0.037 to +1.030 ns, three bits negative
     - +0.125 to +1.183 ns
   * - hold at ff, worst to best bit
     - +0.303 to +0.680 ns
     - +0.425 to +0.791 ns
   * - delay cells per bit
     - 4 to 7, 145 in all
     - 
   * - other buffers per bit
     - 1 to 7
     - 

The gap between the two setup columns is explained below.

Flow and sign-off figures
-------------------------

The setup gap between the two reports is in the parasitics alone. The final
report of the release run was reproduced from ``final.def`` and
``final.spef`` in the router's own timer, and sign-off's from the same DEF
with its ``ss_100C_1v60.spef`` in OpenROAD, both to the last picosecond on
all 24 bits. Each timer was then given the other's SPEF, and each read the
other's figures within 4 ps. The clock source latency (none), the input
delay (4.0 ns), the driving cell (``buf_2``) on the data and clock ports, the
derates (1.05 late and 0.95 early), the uncertainty (0.267 ns), the clock
reconvergence pessimism (none, since the launch is at the port), the library
(ss_100C_1v60) and the cells on each path are therefore the same in both.
No SRAM lies on these paths.

The worst bit, ``adc_i[1]``, from the release run of commit 2e61990, in the
flow's final report::

    4.0000    4.0000 v input external delay
    0.0518    4.0518 v adc_i[1] (in)
    1.1871    5.2390 v hold37541/X (sky130_fd_sc_hd__dlygate4sd3_1)
             12.3396   data arrival time
             12.9985 ^ u_rx_core.u_adc_capture.port_i[1]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
   -0.4293   12.3022   library setup time
             -0.0374   slack (VIOLATED)

and at sign-off of the same run::

    4.0000    4.0000 v input external delay
    0.0546    4.0546 v adc_i[1] (in)
    1.1797    5.2343 v hold37541/X (sky130_fd_sc_hd__dlygate4sd3_1)
             12.2724   data arrival time
             13.0946 ^ u_rx_core.u_adc_capture.port_i[1]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
   -0.4304   12.3972   library setup time
              0.1248   slack (MET)

The terms of the gap for the worst bit and two typical ones, in ns of slack
gained at sign-off:

.. list-table::
   :header-rows: 1

   * - term
     - ``adc_i[1]``
     - ``adc_i[5]``
     - ``adc_q[4]``
   * - data path, port to ``D``
     - +0.067
     - +0.074
     - +0.044
   * - capture clock arrival at ``CLK``
     - +0.096
     - +0.093
     - +0.107
   * - library setup time
     - -0.001
     - -0.002
     - +0.001
   * - slack, flow to sign-off
     - -0.037 to +0.125
     - +0.742 to +0.907
     - +1.030 to +1.183

The flow's final stage extracted with the router's own extraction engine,
while sign-off runs OpenROAD's. Both read the kit's maximum RC rules and the
same via resistances, and they still disagree. On the release layout the
router's engine reads 0.3 fF more (median) on nets under 2 fF and 0.5 fF
more on nets of 2 to 5 fF, where sign-off reads 27% and 17% less, while on
the clock nets over 50 fF it reads about 5% less (373.5 fF against 395.9 fF on
``clknet_0_rx_clk``). The hold chains on the ADC bits are strings of short
nets, so the flow sees their delay cells more heavily loaded, and the rx
trunk more lightly loaded, than sign-off. A register-to-register path pays
the trunk on both its clocks, so most of that part cancels there. The ADC
budget counts from the clock pin, so the whole of the capture latency, 4.111
against 4.207 ns on ``adc_i[1]``, goes into the slack. None of the options of
the router's extraction (``-exact``, ``-cc_model`` 3 to 20,
``-context_depth`` 1 to 10, ``-coupling_threshold``, ``-max_res``,
``-lef_res``) nor any of its older engines brought the mean gap over the 24
bits below 0.161 ns.

Extraction in the final stage
-----------------------------

The final stage now writes the DEF first and times OpenROAD's extraction of
it, with the maximum RC rules at the slow corner and the minimum rules at the
fast corner, which is how sign-off extracts. Before, the fast corner also
took the maximum rules. The release layout was timed again by the changed
final stage, from the release run's ECO database, with the DEF it wrote
equal to the release's. The old final stage, run the same way, gave the
release's ADC report and slack summary unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - old final stage
     - new final stage
     - sign-off
   * - ADC setup at ss, worst to best bit
     - -0.037 to +1.030 ns
     - +0.123 to +1.181 ns
     - +0.125 to +1.183 ns
   * - ADC setup less sign-off's, per bit
     - -0.222 to -0.122 ns
     - -0.004 to 0.000 ns
     - 
   * - ADC hold at ff, worst to best bit
     - +0.303 to +0.680 ns
     - +0.425 to +0.791 ns
     - +0.425 to +0.791 ns
   * - setup WNS at ss, rx_clk, functional mode
     - -0.159 ns at 8 endpoints
     - -0.137 ns at 4 endpoints
     - -0.137 ns at 4 endpoints
   * - worst hold at ff, functional mode
     - +0.112 ns
     - +0.097 ns
     - +0.097 ns

The residue of up to 4 ps is the timers' own, since it stays when both read
the same SPEF.

The routed repairs of the detailed route and ECO stages still extract with
the router's engine inside its repair command, which takes no SPEF, so they
go on aiming at the router's figure. On the ADC bits that figure is about
0.16 ns short of sign-off's at setup and 0.12 ns short at hold. The clock
check and the hand-off parasitics also take the router's extraction,
and were not compared with OpenROAD's here. In the shift mode the new final
stage reads the worst hold 0.352 ns at ss and 0.101 ns at ff, against
0.262 and 0.081 ns at sign-off, whose worst is ``scan_in[3]`` into a
classifier register. That gap was not looked into.

Decision
--------

The capture registers should take their clock from an early tap near the
west pin, so that the capture window is set by the ADC's 4.0 ns budget and
not by the tree. With the registers clocked about 0.5 ns after the pin, hold
needs at most one small delay cell a bit, and setup keeps about 4 ns. The
skew then moves to the transfer from the capture registers into the tree,
where it must not be paid twice: that transfer needs a stage on the falling
edge of the early tap, which the tree-clocked registers capture with half a
cycle of hold margin at both corners as long as the tree stays under the
4.5 ns limit. The change needs an RTL stage in ``adc_capture`` (one more
register per bit and half a cycle of latency, inside the feedback margin of
36.7 ns), a branch of the gated rx clock that the tree builder leaves out of
its balance, and both transfers timed without an exception. It was not
made in this closure, which was already short of time for its other items,
and it stands as an open item in the README.
