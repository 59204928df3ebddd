Clock trees for the lanes' TopMetal1 grid
=========================================

The layouts on the lanes' new power grid (``runs/lane_grid.rst``) were built with clock offsets and taps measured on an earlier lane, and fell behind the clock figures stated before the grid change. This record gives the failing figures, their causes, the builds that mended them and the figures of the final layouts.

Failing figures
---------------

Flat timing of the chip with sign-off's parasitics at the slow corner (``make flat-timing``), on the layouts of ``runs/lane_grid.rst``:

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - before the grid change
     - chip, ECO chip, metal-only chip on the new grid
   * - flat clock skew, worst mode
     - 0.6 ns (budget 0.50 ns)
     - 0.651 ns (function)
     - 0.789, 0.788, 0.788 ns (scan shift)
   * - registers behind the SPI and sample clock muxes
     - within 0.02 ns of the levels' mean
     - -0.021 ns
     - +0.185, +0.185, +0.235 ns
   * - lanes' accumulator memory leads
     - 0.30 ns within 0.02 ns
     - 0.311 to 0.316 ns
     - 0.275 to 0.276 ns
   * - epoch memories' leads
     - 0.30 ns within 0.02 ns
     - 0.336 and 0.343 ns
     - 0.331 to 0.348 ns
   * - level register medians
     - within 0.02 ns of their mean
     - no miss
     - lane 3 -0.020 ns; lanes 2 and 3 -0.021 ns and the top +0.022 ns on the metal-only chip
   * - chip clock power
     - 6.45 + 0.59 mW, at most 0.05 mW over
     - 7.09 mW
     - 7.13 mW

Causes
------

Each cause was found in the sink lists and clock paths of flat timing, in the trim stage's tables (``build/osoyoos_corr/trim``) and in sign-off's instance power lists.

- The offsets were those of an earlier layout. The lanes' accumulator memory was built for an offset of 0.104 ns, while the new lane gave 0.079 ns (lead 0.276 ns for an estimate of 0.197 ns). The chip's offsets had been measured on the trimmed layout, so that they held the trim's own changes.
- The trim judged both clock-mux domains by one median. That median lay in the SPI domain while the sample domain stood 0.4 ns later, so no size moved it, and the trim kept the smallest cells: it sized the sample tap down from ``sg13g2_buf_16`` to ``sg13g2_buf_2`` and its chain to ``sg13g2_buf_1``, which left the shift group at +0.185 ns and the shift skew at 0.789 ns (``u_sample_capture.pack_q[55]`` at 3.183 ns).
- The two clock-mux domains have two gates each, and the 90th-percentile gate of two is the earlier one, so the sample domain's pack registers stayed 0.26 ns above the rest of their domain.
- A trim that resized a chain's first cell routed its input net again. That net is a shared distribution net (the entry, the root, a pair or the memory feed), and the memory feed routed again moved all three top memories' leads by 0.14 ns between the trim's two rounds.
- The flat check and the trim found the registers behind a clock mux through buffers and gates but not through delay cells, so 80 of the SPI domain's 162 registers dropped out of the group once its free registers' tap took a delay cell.
- On the new grid the lane's clock leaves came to 128 ps of slew at the slow corner against the 150 ps limit, and the lane's clock network drew 1.16 mW. The same RTL on the former grid gave 1.11 mW (63 against 52 ``sg13g2_buf_8`` and 37 against 27 ``sg13g2_buf_4`` in the tree).
- The trim moves the memories' clocks after the route stage's hold repair. In build 5 below the chip's hold slack at the fast corner fell to +0.032 ns at the epoch memory's inputs, and the lockup latches' half-cycle paths into the lanes' scan inputs came to +0.159 ns of setup behind ``sg13g2_buf_1`` repair buffers.

Changes
-------

- Every chip build now measures the offsets on its own route stage, before the trim, with flat timing of sign-off's parasitics, and writes them to ``build/osoyoos_corr/clock_offsets.rpt``. The chip's settings hold those measured on build 6, and the lane's ``::clock(memory_offsets)`` (0.089 and 0.086 ns) come from the layouts before build 2; build 9 measured 0.089 and 0.090 ns.
- The trim takes each clock mux's registers by their own median, then brings the median of both domains nearest the target with each domain held within 0.02 ns; the delay cells of a mux's chain are among its choices. It also sizes the buffers of the lanes' pair chains to bring the five medians together and the chains of the memories' read-data gates to bring their registers to the top's median. It resizes a cell only where each of its nets joins it to one other cell.
- A top memory's tap and the three buffers ahead of it are trimmed, and the tree stage sizes the memories' and the muxes' taps alone, so that their chains stay ``sg13g2_buf_2`` from build to build.
- Of a mux domain's two gates, the later one sets the domain's target.
- The flat check and the trim find the registers behind a clock mux through delay cells.
- The lane's clock leaves are aimed at 0.95 of the libraries' slew, and its hold margin is 0.11 ns.
- The trim stage ends with a repair of setup and hold on the routed wires, aimed at 0.35 ns of setup and 0.13 ns of hold.

Lane trees
----------

Each lane tree was built with ``make lane`` in a second working tree and measured with ``signoff run signoff/corr_lane.toml --only parasitics,power,clocks,slack``; clock slew is the largest at a register clock pin in timing of the slow corner.

.. list-table::
   :header-rows: 1

   * - lane tree
     - clock power (mW)
     - setup / hold (ns)
     - clock slew at slow (ps)
   * - former grid, same RTL and settings
     - 1.112
     - 
     - 
   * - new grid, slew aim 0.9 (the layouts of ``runs/lane_grid.rst``)
     - 1.157 to 1.162
     - +0.297 / +0.099
     - 128
   * - no non-default rule on the tree
     - 1.175
     - 
     - 
   * - the non-default rule on every level
     - 1.157
     - 
     - 
   * - no ``sg13g2_buf_8`` in the tree
     - 1.252
     - -0.106 at the route stage
     - 
   * - inverters alone at the leaves
     - 1.121
     - +0.028 / +0.072
     - 
   * - inverters and small buffers at the leaves
     - 1.203
     - +0.279 / +0.096
     - 
   * - slew aim 0.95
     - 1.119
     - +0.289 / +0.092
     - 141
   * - slew aim 0.95, hold margin 0.11 ns (kept)
     - 1.119
     - +0.403 / +0.110
     - 134

Chip builds
-----------

Each build is a ``make chip`` of committed settings at four router threads, then ``signoff run signoff/osoyoos_corr.toml --only parasitics,power,clocks`` (``slack`` from build 5 on) and ``make flat-timing`` on those parasitics. Figures are at the slow corner; power is sign-off's ``clock_power_mw``, the top's plus four lanes'.

.. list-table::
   :header-rows: 1

   * - build
     - change
     - skew func / shift (ns)
     - result
   * - 1
     - offsets of the earlier layout's trimmed chip; each mux by its own median, delay cells in the mux chains' reach; lane accumulator offset 0.079 ns
     - 0.453 / 0.597
     - shift group within 0.02 ns; the top's median -0.043 ns; top memory leads 0.277 to 0.286 ns; 7.17 mW
   * - 2
     - lane offset 0.089 ns; later gate sets a two-gate domain's target; the lanes' and the top's taps, memory chains four buffers deep in the trim; walks through delay cells
     - 0.535 / 0.535
     - medians and slow leads within 0.02 ns; the top memories' fast leads 0.03 ns short after the top's tap was sized down to ``sg13g2_buf_4``; 7.13 mW
   * - 3
     - offsets of build 2's route stage; the top's tap left as built
     - 0.512 / 0.512
     - top memory leads 0.235 to 0.272 ns: the trim's second round found them 0.14 ns lower than its first had set, after the memory feed was routed again
   * - 4
     - trim resizes only cells whose nets join them to one other cell
     - 0.522 / 0.522
     - every median, lead and fast lead within its tolerance; sign-off setup +0.159 ns, hold +0.032 ns; 7.16 mW
   * - 5
     - lane slew aim 0.95 and hold margin 0.11 ns; setup and hold repair after the trim
     - 
     - sign-off setup +0.374 ns, hold +0.143 ns, 6.95 mW; top memory leads 0.41 ns at the route stage, which the trim could not bring down (chains of ``sg13g2_buf_4``)
   * - 6
     - offsets of build 5's route stage; memory and mux taps sized alone at the tree stage
     - 
     - top memory leads 0.25 ns at the route stage and 0.255 to 0.275 ns after the trim
   * - 7
     - offsets of build 6's route stage
     - 0.512 / 0.512
     - shift group +0.021 ns; fast leads of two top memories 0.03 ns short; 7.07 mW; sign-off setup +0.398 ns, hold +0.137 ns
   * - 8
     - memory feed repeated every 400 um
     - 
     - top memory leads' fast share fell to 0.32 of the slow lead, mux domains +0.03 ns after the trim; stopped
   * - 9 (kept)
     - build 7's settings again, with the joint mux median and the read-data gates' chains in the trim
     - 0.512 / 0.512
     - below

Final layouts
-------------

Build 9 is the chip of this state. The lane, the chip, the ECO chip (``make eco-chip``: 143 cells added and 12 removed by the same script) and the metal-only chip (``make metal-chip``: 52 spares used, 163 nets routed again) were then signed off by whole runs with ``--record``, the lane first and the three chips side by side. Flat timing of each chip with sign-off's parasitics at the slow corner, against the layouts of ``runs/lane_grid.rst``:

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - before (chip)
     - chip
     - ECO chip
     - metal-only chip
   * - flat clock skew, worst mode
     - 0.6 ns (budget 0.50 ns)
     - 0.789 ns
     - 0.512 ns, every mode
     - 0.510 ns
     - 0.527 ns
   * - registers behind the clock muxes, scan shift
     - within 0.02 ns
     - +0.185 ns
     - +0.019 ns
     - +0.019 ns
     - +0.034 ns
   * - lanes' accumulator memory leads
     - 0.30 ns within 0.02 ns
     - 0.275 to 0.276 ns
     - 0.297 ns
     - 0.297 ns
     - 0.297 ns
   * - epoch memories' leads
     - 0.30 ns within 0.02 ns
     - 0.331 and 0.342 ns
     - 0.288 and 0.305 ns
     - 0.289 and 0.305 ns
     - 0.296 and 0.313 ns
   * - level register medians
     - within 0.02 ns of their mean
     - lane 3 -0.020 ns
     - -0.008 to +0.007 ns
     - -0.008 to +0.007 ns
     - -0.010 to +0.009 ns
   * - top memories' fast leads
     - 0.467 of the slow lead within 0.02 ns
     - within
     - epoch 0 within; epoch 1 and parameter memory 0.115 and 0.114 ns, 0.026 to 0.027 ns short
     - 0.115 and 0.114 ns
     - 0.120 and 0.118 ns
   * - chip clock power (top and four lanes)
     - 7.04 mW, at most 0.05 mW over
     - 7.13 mW
     - 7.088 mW (2.612 and 4 x 1.119)
     - 7.110 mW (2.634 and 4 x 1.119)
     -

.. list-table:: Whole sign-off runs with ``--record``
   :header-rows: 1

   * - level
     - verdict
     - setup / hold slack (ns)
     - workload power, clock power (mW)
     - static IR drop
   * - lane
     - SIGNOFF PASS, 29 groups
     - +0.403 / +0.110 (+0.234 / +0.103 before)
     - 6.469, 1.119 (6.504, 1.162)
     - 0.027% (0.32 mV)
   * - chip
     - SIGNOFF PASS, 30 groups (DRC, LVS 21 of 21)
     - +0.398 / +0.135 (+0.326 / +0.102)
     - 30.567, top 2.612 (30.575, 2.481)
     - 0.38% (4.59 mV)
   * - ECO chip
     - SIGNOFF PASS, 31 groups (frozen, DRC, LVS)
     - +0.397 / +0.135 (+0.325 / +0.101)
     - 30.671, top 2.634 (30.686, 2.509)
     - 
   * - metal-only chip
     - SIGNOFF FAIL, 29 groups passed: ``goals`` fails on ``nets_rerouted`` 163 against 151 and ``cells_added`` 1 (a ``tool:`` row), ``slack`` open
     - -0.132 (open) / +0.123 (-0.852 / +0.106)
     - 30.684, top 2.646 (30.699)
     - 

The chip's clock offsets measured on its own route stage (``build/osoyoos_corr/clock_offsets.rpt``) against the settings that built it: the lanes and the top within 0.001 ns, the top's free registers 0.016 ns, the mux domains 0.011 to 0.025 ns, the top memories 0.032 to 0.034 ns, and the 41 gates of the top's tree a median of 0.009 ns and at most 0.14 ns apart. The trim takes up the memories and the mux domains on the routed chip.

Own checks on the chip: ``scan-sim`` (chains of 2,058, 2,057, 2,058 and 2,057 flops), ``xcheck``, ``xcheck-gates``, ``utilization``, ``antenna`` (0 markers), ``pads``, ``current-density`` (0.276 of the limit at the chip, 0.134 in the lane), ``sdf-sim`` and ``flat-timing`` pass with their failing cases; ``flat-timing`` passes with the rows below open, and with those rows it fails on the layouts of ``runs/lane_grid.rst`` (its summary run on their sessions: the shift skew of 0.789 ns, the shift group, the memory leads and lane 3's median miss). ``test-release`` fails and stays open (below). On the ECO chip ``scan-sim``, ``xcheck``, ``xcheck-gates``, ``sdf-sim``, ``antenna``, ``eco-mutants`` and its case pass; ``flat-timing`` and ``current-density`` pass, and ``test-release`` stays open with the chip's figures (-0.123 to -0.040 ns). On the metal-only chip ``scan-sim``, ``xcheck``, ``xcheck-gates``, ``sdf-sim``, ``antenna``, ``current-density``, ``metal-mutants``, ``metal-xor``, ``metal-equiv`` and their cases pass, ``flat-timing`` passes with its rows open, and ``test-release`` stays open (-0.133 to -0.050 ns). The ECO chip's and the metal-only chip's checks ran by their own targets with the variables of ``make eco-checks`` and ``make metal-checks``, partly beside the sign-off runs.

What stays open
---------------

- The budget's skew of 0.50 ns: 0.512 ns on the chip, 0.510 ns on the ECO chip, 0.527 ns on the metal-only chip, in every mode at the slow corner. The latest sinks are the parameter memory's read-data registers, whose capture gate has no delay ahead of it left to trim and whose tree takes six levels along the macro's pin edge. The 0.6 ns limit is met.
- The fast-corner leads of epoch memory 1 and the parameter memory, 0.025 to 0.027 ns short of 0.467 of their slow lead, the lanes' proportion since the lane's new tree (0.42 before). Three attempts: a deeper trim of each memory's chain with the fast lead as its second aim (builds 2 and 9), the top's tap kept out of the trim (build 3 on), and feed repeaters every 400 um (build 8, worse).
- TEST_MODE's release: recovery at the slow corner -0.123 to -0.040 ns in the four lanes, against -0.10 to -0.11 ns in three lanes before. The flow's bound on the lane's own release path (``::reset_feed(lane_release_path)``, 2.80 ns) was not measured again for this lane, so this figure is worse than it was.
- The metal-only chip keeps the ECO chip's trees, and its figures of flat timing follow the nets that it routes again (the shift group at +0.034 ns). Its setup misses by 0.132 ns on the command address into the transfer register (-0.852 ns on the POLARITY write path before), and it routes 163 nets again against the goal of 151 that the earlier layout set; both are in ``signoff/pending``.
- No ``make signoff`` in one command and no release run were made; the levels were signed off by whole runs started by hand and the own checks by their own targets. No ECO or metal script or patch became unneeded with these layouts.
