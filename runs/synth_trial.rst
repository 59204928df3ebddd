First synthesis trial
=====================

The first synthesis of both levels was run at the 7.518 ns core clock, with
the lane synthesized as its own level and kept as a black box in the chip.
You repeat it with::

    make synth                      # high effort, the default
    make synth SYNTH_EFFORT=medium  # the first try below, into another BUILD

The RTL was not yet committed: the files stood on top of commit 5301732 with
``NUM_TAPS`` at 5. The content stamps of the run identify the inputs
(``build/corr_lane/synth/inputs.sha`` 48ae9dcc5575..., and
``build/osoyoos_corr/synth/inputs.sha`` 1f246d5170bd...). Each level was
synthesized against the slow corner (1.08 V, 125 C) with its functional-mode
constraints.

Results
-------

Cells are counted without pads, SRAMs and the lane black boxes, and area is
standard-cell area. "Estimate" is the slack by the synthesis layout estimate
(wires, clock tree, port buffers); "timed" is the worst slack of the
netlist with ideal clocks and wires by fan-out alone, before any repair.

.. list-table::
   :header-rows: 1

   * - level
     - effort
     - cells
     - without buffers and ties
     - flops
     - area (um2)
     - estimate (ns)
     - timed WNS (ns)
     - timed TNS (ns)
   * - corr_lane
     - medium
     - 8,097
     - 8,009
     - 1,544
     - 138,852
     - +0.02
     - -0.332
     - -6.12
   * - corr_lane
     - high
     - 7,789
     - 7,728
     - 1,544
     - 136,004
     - +0.002
     - -0.322
     - -6.76
   * - osoyoos_corr (top only)
     - medium
     - 13,726
     - 13,138
     - 2,664
     - 234,636
     - -2.40 (spi_clk), -0.11 (core_clk)
     - -2.576
     - -34.7
   * - osoyoos_corr (top only)
     - high
     - 13,590
     - 13,044
     - 2,664
     - 233,783
     - -2.32 (spi_clk), core_clk met
     - -2.570
     - -56.2

A second run at high effort followed about an hour later, after edits to
the lane RTL (stamps 8dcaef7881ea... and 81e38837e127...). The lane came to
7,054 cells (6,888 without buffers and ties, 1,542 flops) and 129,144 um2,
with a timed WNS of -0.258 ns and the estimate met by 0.04 ns. The top came
to 13,504 cells and 232,294 um2, with the same worst path (-2.570 ns timed)
and core_clk missed by 0.16 ns by the estimate. All levels then hold 41,720
standard cells and 748,870 um2, for a core side of 1,644 um.

High effort took 42 s for both levels, against 9 s at medium, and gave 4%
fewer lane cells, so it is the default. With four lanes the standard cells
of all levels come to 44,746 cells and 777,800 um2 before scan, against the
plan's 31,000 cells (5,500 a lane and 8,500 at the top). Both levels stay
under 1.5 times their locked planned sizes (16,500 and 25,500 cells). The
core side for 53% starting utilization is then
sqrt((777,800 + 683,450) / 0.53) = 1,660 um before scan flops, inside the
plan's range of 1,550 to 1,690 um.

Worst paths
-----------

The chip's worst path runs from CS_N through the frame reset into the clear
pin of ``u_core.u_spi_port.miso_q``, which is clocked on the falling SCLK
edge. With CS_N allowed 20 ns after the rising edge, the recovery check at
the next falling edge has no time left (slack -2.57 ns). This is no
synthesis problem: the register that launches MISO takes the CS_N reset on
the edge that the input budget reaches. It needs a change in the SPI port or
a written proof that CS_N never moves in that half period.

In the core domain the worst timed paths are the product registers of
``u_core.u_vector_engine.u_multiplier1`` (-1.14 ns timed, met by the
estimate) and ``u_core.u_block_issue.count_q``. In the lane they end at the
accumulators of ``u_correlator`` and start at ``u_sequencer.slot_q`` (-0.32
ns timed, met by the estimate with 2 ps).

What else was seen
------------------

The test-mode bypass in ``reset_sync`` is built of plain gates, because no
multiplexer cell is placed there (``u_track_reset_sync`` was traced in the
netlist; the other selects in front of clear pins were not). Case analysis on TEST_MODE therefore does not cut the raw
RST_N from the clear pins in the functional mode. A crossings run on a
throwaway DEF of the synthesized netlists reported that RST_N reaches 787
clock-gate enables and registers directly (``reset/RST_N``). The same
structure can glitch when the select and an arm change together.

The pads' simulation models have no supply pins, while the pad ring
connects them, so the chip RTL did not yet elaborate for the bench.

Not checked in this trial: equivalence of the netlists with the RTL, hold
(synthesis does not time it), the shift and BIST modes, and any timing with a
clock tree or parasitics.
