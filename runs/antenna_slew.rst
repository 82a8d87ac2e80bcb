Antennas, held-net slew and extraction
======================================

The whole sign-off run on the layout of commit 1e4c469 left two checks open:
twelve nets over the side-area antenna ratio on met4, and 0.891 ns of slew at
two pins of one net against 0.75 ns. Both had passed the flow's own checks.
The runs below used the RTL of commit 2d7f5d0 and the flow of commits
1320aeb and f0d4293, on 8 threads.

Antennas
--------

Sign-off's antenna check listed twelve nets, each with one ``diode_2`` from
the router's repair::

    fail nets: 12 nets break an antenna rule: net19522 on met4 at _156624_/A1 (ratio 3623.50, at most 3486.68), ...
    net31582  u_tx_core.gen_line[0].u_memory.u_macro/addr0[8]  ratio 5204.80, at most 3130.28

The kit's cell LEF gives the diode's pin a gate area of 0.4347 um2 as well as
its diffusion area. The place-and-route tool adds that gate area to the net's
gate area, so a diode lowers the ratio that it reads by a factor of up to
eight on an SRAM input (0.06 um2), while sign-off counts the diode as
diffusion alone. Read with a copy of the cell LEF without the diode's gate
area, the tool's own check found exactly the twelve nets of sign-off on the
same layout.

The flow now reads that copy (written by the Makefile under
``build/flow/kit``), so the repair at global route and the router's cure see
the kit's rule. The repair margin went from 50% back to 30%, since the 50%
made up for the old counting. At global route the repair then found 897
violations at 50% and placed 406 diodes, 159 repeaters and 124 load gates;
at 30% it placed 123 diodes, 39 repeaters and 47 load gates. The flow's final
check and sign-off's antenna check then found no net.

Slew on the held test nets
--------------------------

The net of the two pins runs from ``load_slew34689`` (buf_8) to
``load_slew34690`` (buf_6) on the ``test_mode`` tree to the reset muxes. Its
ends lie 737 um apart, and the route went 300 um north and back around the
band. Its extracted values were:

.. list-table::
   :header-rows: 1

   * - extraction
     - resistance
     - capacitance
     - slew at load_slew34690/A
   * - flow, platform via resistances
     - 1034 ohm
     - 0.333 pF
     - 0.872 ns
   * - sign-off
     - 1208 ohm
     - 0.333 pF
     - 0.891 ns

Two causes stood behind the miss. The held nets were repaired once, on the
first detailed routes, and their new buffers were routed afterwards with
detours that no later check read, since case analysis holds ``test_mode`` and
``scan_en`` in every timing repair. The platform's via resistances, which the
flow's extraction used, also lie far under the kit's (via3 0.377 against
3.41 ohm, via4 0.0058 against 0.38 ohm). Sign-off sets the kit's values.

The routed stages now extract with the kit's via resistances. Over 16,596
nets of more than 20 fF, the flow's resistance then lay 3.5% under
sign-off's and its capacitance 3.5% over it. The new ECO stage
(``flow/eco.tcl``) reads the held nets on the final wires with the case
analysis lifted, repairs their slew with a 15% margin and routes
incrementally, in up to three rounds, and repairs any antenna net left. Its
first version repaired every net and strung five buf_1 into the kernel
multiply of tone 1, which lost 1.0 ns, so every other net is now held during
that repair. The first round added 10 buffers, and the second found nothing.

.. list-table::
   :header-rows: 1

   * - figure
     - layout of 1e4c469
     - flow of f0d4293, RTL of 2d7f5d0
   * - antenna nets, sign-off
     - 12
     - 0
   * - pins over 0.75 ns, sign-off
     - 2 (0.891 ns)
     - 0
   * - setup, sign-off, func ss
     - +0.045 ns
     - -0.044 ns (P1 port 0 read, one endpoint)
   * - worst rx setup, flow's final report
     - +0.05 ns
     - -0.113 ns (27 endpoints)

Sign-off (``--only slack,electrical,antenna``) on that layout read rx at
+0.120 ns on the endpoint where the flow read -0.11 ns, and tx at -0.044 ns
where the flow read +0.051 ns. The one failing endpoint was the read of
``dout0[23]`` of P1 into its port 0 capture register, which placement had
pulled towards the tx bridge, seven buffers from the pin. The capture
registers are now placed at the data pins (``runs/README.rst`` gives the
later runs).
