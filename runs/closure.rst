Closure of the routed layout
============================

These runs took the clean rebuild, which stopped at the second global route
(``route_rebuild.rst``), to a routed layout that meets timing in both modes.
Slack is at ss_100C_1v60 unless a corner is named. "Flow" figures are the
flow's own final reports, "sign-off" figures come from ``signoff run``.

South strip and multipliers (commits 2d7f5d0 to 1b1d696)
---------------------------------------------------------

The congestion under P2 came from the south strip, which carries port 0 of
K6, K7, B and P1 to P3 and took the cells that the band could not hold. The
strip went from 40 to 70 um, and the core was sized for 14% growth over the
synthesized area, since the first routed layout had grown 16%. The second
global route then had 25 gcell edges short of free tracks near the mouth of
the channel between P1 and P2, and detailed routing ended with 0 violations
after stalling at about 140 for several passes.

The first stage of ``sum_of_products`` now multiplies by three slices of 5,
5 and 6 bits in place of two of 8 bits. Synthesis grew from 95,304 to
97,556 cells.

In shift mode ``rst_n`` now takes the scan inputs' 20 ns budget against the
shift clocks in place of an 8.888 ns bound, and hold is repaired once with
both modes loaded after the second global route.

The whole sign-off run on this layout (46 minutes) passed 21 checks, among
them lvs, routing, crossings, gatesim, power and ir, and left::

    fail recovery/func/ss_100C_1v60: -0.082922 ns, u_clock_reset_control.u_rx.u_reset_domain.second_stage$_DFF_PP0_/Q to u_rx_core.g_tone[2].u_tone_channel.first_stage[2]$_DFF_PP0_/RESET_B; 13 of 3706 endpoints miss
    fail setup/func/ss_100C_1v60: -0.032734 ns, u_rx_core.g_tone[5].u_tone_channel.restart[2]$_DFF_PP0_/Q to u_rx_core.g_tone[5].u_tone_channel.sum_q[39]$_DFF_P_/D; 5 of 34016 endpoints miss
    fail slew/func/ss_100C_1v60: 18 pins over; worst load_slew31911/A 0.9379 ns (at most 0.75)
    fail port_buffers: 2 ports meet logic with no buffer or pad between: res_ready, seq_trig_valid
    fail nets: 13 nets break an antenna rule
    fail rule/npc.2: 21 of 'npc.2 : min. npc spacing ...'

The flow's own reports had met all of these: its extraction used the
platform's rules, its last slew repair read the same nets under 0.75 ns,
and its antenna check counts a diode's area as gate area, so a long met4
wire into an SRAM input (0.06 um2) with one diode reads about eight times
below sign-off's ratio. The npc.2 markers lie where and2_0 abuts o21ai_1.
``make check-clocks`` failed rx insertion at 4.793 ns against 4.5 ns: the
tree had 16 levels, four of them above the root gate.

Figures of that run: power 335.2 mW over the workload's window, static IR
drop 1.72% (30.9 mV) on VDD, utilization 56.1% routed.

Trial: rx clock control at the middle of the band
-------------------------------------------------

A region put the rx root gate and the registers on the ungated ``rx_clk``
midway along the kernel span, to shorten the tree above the gate. The tree
builder's latency stayed at 4.09 to 4.18 ns, since the gated tree grew by
what the upper part lost, and the first global route stopped (GRT-0116, 497
nets across 440 tracks under P0). The region was dropped.

Tree, port buffers, extraction and antennas
-------------------------------------------

Clusters of 30 sinks within 100 um took the rx tree from 16 levels to 12 and
its latency at the tree builder from 4.10 to 3.52 ns. Every port got a
buffer, long nets into SRAM inputs got a buffer beside the pin, setup repair
kept a 0.05 ns margin, and the routed repair extracted with the kit's
maximum RC rules, the ones sign-off reads at the slow corner. On the same
global placement, sign-off's slack, electrical and antenna checks then read
setup +0.058 ns and hold +0.041 ns, no port without a buffer, four pins at
1.054 ns of slew (one net of 1.4 mm from a buf_8) and nine antenna nets:
seven port buffers (buf_1), one SRAM address and one SRAM capture register.

A trial that also held the flow to 0.6 ns of slew from placement on gave a
different global placement, in which tone 7 and the port 0 capture
registers of P1 were spread, and missed rx and tx by 1.06 and 1.04 ns. With
0.6 ns from the tree on and SRAM input buffers on every net over 60 um, the
second global route stopped under P2 (593 nets across 528 tracks). Neither
was kept.

Held test nets and the whole run (commit 1e4c469)
-------------------------------------------------

Case analysis holds ``test_mode`` and ``scan_en``, so the timer gives their
nets no edges and no repair saw them, while sign-off read 1.84 ns at the
``test_mode`` pins of the reset muxes and root gates. After the first
detailed route they are now repaired for slew with the case analysis lifted
(34 violations, 59 buffers) and routed incrementally, ahead of the timing
repair. With that repair after the timing repair instead, rx lost 0.4 ns on
one kernel multiply of tone 3 and sign-off read -0.320 ns.

A clean build of commit 1e4c469 (11 min 45 s on 8 threads) gave the same
routed DEF and netlist, byte for byte, as the run that had been judged. The
whole sign-off run with ``--record`` on it (``signoff_full.txt``) ended
SIGNOFF OPEN with 27 checks passed, DRC and LVS among them, and two open::

    OPEN  antenna      fail nets: 12 nets break an antenna rule: net19522 on met4 at _156624_/A1 (ratio 3623.50, at most 3486.68), ...
    OPEN  electrical   fail slew/func/ss_100C_1v60: 2 pins over; worst load_slew34690/A 0.8912 ns (at most 0.75), load_slew34689/X 0.8294 ns (at most 0.75)
    PASS  slack        48 of 48 items passed

The antenna nets are nine cell inputs over by 0.2 to 5%, two SRAM address
pins whose nets spanned less than 120 um at placement (addr0[8] of P0 at
5205 against 3130) and one scan input of the register port (4741 against
3410). The router's check passes all of them, so they need an ECO on the
routed database that adds diodes or buffers on these nets.

.. list-table::
   :header-rows: 1

   * - figure
     - first routed layout (c282483)
     - 1b1d696
     - 1e4c469
   * - setup, func, ss
     - -0.225 ns
     - -0.033 ns
     - +0.045 ns
   * - recovery, func, ss
     - met
     - -0.083 ns
     - met
   * - recovery, shift, ss
     - -4.765 ns
     - met
     - met
   * - hold, worst
     - -0.247 ns (shift)
     - +0.095 ns
     - +0.082 ns
   * - rx insertion and skew, ss (``make check-clocks``)
     - 4.17 and 0.447 ns
     - 4.79 and 0.573 ns
     - 4.47 and 0.329 ns
   * - slew over 0.75 ns
     - 4 pins
     - 18 pins
     - 2 pins
   * - outputs without a buffer
     - 21
     - 2 inputs
     - 0
   * - antenna nets
     - 8
     - 13
     - 12
   * - npc.2 markers
     - 23
     - 21
     - 0
   * - utilization, routed
     - 60.5%
     - 56.1%
     - 56.7%
   * - static IR drop, VDD
     - not run
     - 1.72%
     - 1.72%
   * - power over the workload's window
     - not run
     - 335.2 mW
     - 336.5 mW
