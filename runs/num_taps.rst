Taps per channel
================

The plan starts at 5 taps and accepts 3 to 7, with the channel count fixed, and sets ``NUM_TAPS`` after the first synthesis to bring the chip nearest its planned 31,000 cells. All three values below were synthesized with ``make synth`` (high effort, slow corner, 7.518 ns) on the RTL of commit 3486e59, each in a separate work tree with only ``NUM_TAPS`` changed. Cells are standard cells without buffers and ties, before scan; the chip total is four lanes plus the top level.

.. list-table::
   :header-rows: 1

   * - NUM_TAPS
     - lane cells
     - lane worst slack (ns)
     - top cells
     - chip cells
   * - 3
     - 5,502
     - -0.148
     - 12,894
     - 34,902
   * - 4
     - 6,170
     - -0.276
     - 13,080
     - 37,760
   * - 5
     - 6,968
     - -0.309
     - 13,058
     - 40,930

Every value lies above 31,000, so ``NUM_TAPS`` is 3, the nearest. The lane is then at its planned 5,500 cells, and the excess sits at the top, where the vector engine takes about 10,300 cells against the 4,500 of the plan (its two 16 x 24 multipliers take about 1,600 cells each). The worst slack is that of synthesis without a clock tree or placement.

At 3 taps a channel keeps two accumulator words, so the accumulator memory uses 4 of the 8 cycles of a slot, and a dump is two beats. The top-level worst slack (-1.108 ns at 3 taps) lies in the SPI domain and the engine's multipliers, and is followed up at placement.
