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

The two reports use different extractions. The cause of their 0.16 ns gap
on setup was not looked into.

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
