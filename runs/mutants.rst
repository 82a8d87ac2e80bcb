Mutants
=======

The first mutant check stopped before any mutant: with no mutant on, the
bench failed on the RTL as Yosys reads it, with every label read as leaked::

    error run: with no mutant on, run test=readouts of parakou_rru_tb does not pass on the RTL as Yosys reads it: BENCH FAIL 187825.1 ns record 0x000faaaa for trigger 0 has labels 0xfaaaa, expected 0xfa619

The cause was one write in the classifier,
``bank[fill_bank][fill_qubit][32*fill_part +: 32] <= p1_rdata``. Yosys reads
the variable part-select as a shift cell and writes it back as a part-select
with a negative start, which the simulator evaluates as offset 0, so parts 1
and 2 of every coefficient entry took the wrong bits. The wrong pulse pairs
in the same runs followed from the wrong labels. The write now goes through
a case on the part, which behaves the same for every part value, and the
bench passes all 12 runs on the RTL as Yosys reads it.

The next run (``signoff run ... --only mutants``, 403 s) caught enough
mutants in both draws. Seven survived and are open, each to be answered by
a better test:

.. list-table::
   :header-rows: 1

   * - mutant
     - place
     - what a test must show
   * - 3
     - ``classifier.sv:106``, a Booth digit of ``in_coef[25]`` stuck at 1
     - a coefficient ``b`` whose digit pattern reaches that row with a point that makes the product matter to the label
   * - 23
     - ``reset_synchronizer.sv:26``, ``rst_pin_n`` inverted under ``test_mode``
     - the shift mode, which no run of the bench enters
   * - 25
     - ``clock_gate.sv:8``, ``test_mode`` inverted at SCE
     - the shift mode
   * - 92
     - ``reset_sequencer.sv:64``, ``label_valid`` stuck at 1
     - a label that is not valid while a qubit waits, which the bench never reaches
   * - 97
     - ``pulse_player.sv:169``, ``~(|pulse_start)`` stuck at 1
     - a readback issued in the same cycle as a pulse start
   * - 102
     - ``domain_control.sv:166``, a partner's stopped level stuck at 1 in the ignore release
     - a partner that pauses and returns while its stopped level is seen
   * - 107
     - ``domain_control.sv:213``, ``gate_open_last`` stuck at 0
     - a gate closed by a partner's finding while the domain runs
