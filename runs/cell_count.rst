Cell count and the tone count
=============================

The tone count ``TONES`` sets the size of the block, and the value for layout
is the even value from 4 to 10 whose synthesized cell count lies nearest the
planned 85,000 cells. It was chosen at the first synthesis of the complete RTL
and is now fixed at 8.

Each count comes from ``make synth BUILD=build/flow/tonesN TONES=N`` on the
same RTL, with the functional constraints, every register kept and the slow
corner library. The counts include the SRAM macros and are taken before scan,
which swaps flip-flops but adds no cells.

.. list-table::
   :header-rows: 1

   * - TONES
     - cells
     - registers
     - area (um2, macros included)
     - distance from 85,000
   * - 4
     - 52,222
     - 9,003
     - 2,033,420
     - 32,778
   * - 6
     - 73,946
     - 12,049
     - 2,893,827
     - 11,054
   * - 8
     - 95,378
     - 15,045
     - 3,746,846
     - 10,378
   * - 10
     - 115,174
     - 18,091
     - 4,607,065
     - 30,174

Two tones cost about 21,000 cells, almost all in the tone channels (9,100
cells each with its kernel memory) and their share of the classifier and
pulse players. The counts of 6 and 8 tones lie almost equally far from the
plan, and 8 is nearer by about 700 cells.

The RTL changed after that run. A second run on the RTL of the first placement
gave 53,637, 74,351, 95,304 and 117,395 cells for 4, 6, 8 and 10 tones, which
keeps 8 as the nearest value (10,304 against 10,649 cells for 6). A further
pipeline stage in the tone channels would move the two closer still, and the
choice is not revisited for it.
