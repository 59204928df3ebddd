Chip clock skew on flat timing
==============================

``make flat-timing`` (``checks/flat_timing.tcl``) links the four lane
netlists under the chip netlist, reads each level's sign-off parasitics
(the lanes' with ``read_spef -path``) and measures the late rising-edge
arrival from the ``CORE_CLK`` port at the clock pin of every flop, lockup
latch and SRAM: 7,880 sinks in function mode. The limits are 3.5 ns of
insertion and 0.6 ns of skew (largest less least arrival over all sinks).
This record follows the skew from the first measurement to the layout that
passed.

First measurement
-----------------

On the chip of commit 0d682c3, with parasitics extracted outside sign-off,
the skew was 1.219 ns at the slow corner. Three causes were found in the
breakdown by level and kind of sink:

1. ``chain2_lane_lockup/GATE_N`` arrived at 1.916 ns, 0.65 ns ahead of the
   next sink. The branch balancing counted only flip-flops, so a branch that
   held only lockup latches was never delayed.
2. The lanes' registers came 0.25 to 0.34 ns after the top's median. Each
   lane tap aimed at the middle of the lane view's least and largest clock
   tree paths (0.456 and 0.966 ns), but the least path is the SRAMs', which
   lead on purpose.
3. The SRAMs led their registers by 0.46 to 0.51 ns in the lanes and 0.41
   to 0.52 ns at the top, against a planned 0.4 ns.

Changes
-------

- Balancing counts lockup latches by their ``GATE_N`` pin.
- The lane taps use the view's largest clock tree path, the registers'
  insertion.
- The chip's memory lead is 0.35 ns. The lane's is 0.28 ns, since its
  placement estimate reads the lead about 0.1 ns shorter than the extracted
  layout does.
- The read registers of the parameter memory and the transfer register of
  the register file sit behind clock gates whose subtrees were 0.2 to
  0.35 ns late. Late gates and sinks of the top's tree are now lifted a
  level at a time, at most three rounds, onto a buffer input whose fanout
  stays under 8 (``hoist_late_sinks`` in ``flow/common.tcl``).

Results
-------

Each row is a ``make flat-timing`` run on the layouts of that step, with
the sign-off parasitics of ``signoff run ... --only slack,clocks``, at the
slow corner in function mode.

.. list-table::
   :header-rows: 1

   * - step
     - insertion, least / largest (ns)
     - skew (ns)
     - sink that set the largest
   * - first measurement (own extraction)
     - 1.916 / 3.135
     - 1.219
     - lane 1 registers
   * - latches balanced, taps on registers, leads 0.35
     - 2.350 / 3.052
     - 0.703
     - ``chain2_lockup1``
   * - lane lead 0.28
     - 2.273 / 3.040
     - 0.768
     - ``u_param_ram.rdata_q[1]``
   * - late gates lifted, one level
     - 2.273 / 2.908
     - 0.635
     - ``u_param_ram.rdata_q[42]``
   * - late gates lifted with no tolerance, three rounds
     - 2.226 / 2.802
     - 0.575
     - lane 0 registers

In the last layout the SRAMs lead the registers around them by 0.32 to
0.39 ns at the top and 0.35 to 0.40 ns in the lanes, the lane register
medians lie within 0.08 ns of the top's, and the fast corner reads
0.287 ns of skew. Setup slack into and out of every SRAM is at least
0.70 ns, against 0.4 ns, and the largest insertion in scan shift is
3.183 ns.
Sign-off's own slack on the chip with the lanes' views was +0.501 ns setup
and +0.083 ns hold.

Scan shift
----------

In scan shift the SPI and sample registers run on ``CORE_CLK`` through the
clock muxes. The muxes' test inputs were fed from taps after the whole
spine, at the foot of the top region, so the registers behind them arrived
after the top's. The tree step could only add delay to those taps, and the
flat skew was 0.957 ns at slow, with ``u_spi_port.data_q`` latest at
3.183 ns.

The taps of the muxes' test inputs now hang on the spine's entry net, five
buffers earlier, and the tree step delays them to the top registers' mean
as before. At placement the arrivals behind the muxes moved from 3.12 and
2.90 ns (SPI, sample) to 2.68 and 2.64 ns, against a top mean of 2.59 ns
(``build/osoyoos_corr/clock.rpt``). The sample registers now launch earlier
into the core, and with the shift hold margin of 0.1 ns the routed layout
missed hold in scan shift at fast by 3 ps on 8 paths from
``u_sample_capture.block_q`` to ``u_block_receiver.data_q``. The tree step
now repairs hold in scan shift with 0.2 ns of margin.

.. list-table::
   :header-rows: 1

   * - layout
     - shift skew, slow / fast (ns)
     - largest insertion, slow (ns)
     - worst shift hold, fast (ns)
   * - commit e923d65 (taps after the spine)
     - 0.957 / not judged
     - 3.183
     - passed in sign-off
   * - taps on the entry, shift hold margin 0.1
     - 0.588 / 0.323
     - 2.819
     - -0.003 (8 paths)
   * - commit 3c9f112, shift hold margin 0.2
     - 0.584 / 0.297
     - 2.820
     - +0.086

Each row is a ``make flat-timing`` run with sign-off parasitics from
``signoff run ... --only slack,clocks`` on that layout. On the last layout
function and BIST mode read 0.584 ns of skew at slow and 0.297 ns at fast,
and sign-off's own slack on the chip with the lanes' views was +0.446 ns
setup and +0.114 ns hold. ``make flat-timing`` now judges insertion and
skew in every mode at the slow and fast corners.

What is not judged
------------------

No constraint sets a clock transition limit, so the script reports clock
slew without a limit.
