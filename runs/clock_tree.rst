Clock trees of release 1.2
==========================

Release 1.1 met the 0.6 ns skew limit with no margin (0.600 ns at the slow corner) and spent 8.21 mW of sign-off's ``clock_power_mw`` on the clock networks: 3.21 mW at the top and 1.25 mW in each lane. Release 1.2 rebuilds both trees on the frozen RTL to the skew and power budgets of ``doc/specification.rst`` (Clock skew budget, Clock power budget, Clock tree settings). Its targets are a flat skew of at most 0.50 ns at the slow and fast corners in every mode, at least 20% less clock power (6.57 mW), less workload power than release 1.1's 31.37 mW, at most 3.5 ns of insertion and 0.4 ns of setup slack on every SRAM path.

Each build below is a ``make chip`` of that design, then ``signoff run ... --only parasitics,slack,clocks,electrical,power`` on both levels and ``make flat-timing`` on sign-off's parasitics. Skew and insertion are at the slow corner in function mode unless named; clock power is sign-off's ``clock_power_mw``, the chip's being the top's plus four lanes'. Clock cells are those of ``checks/clock_cells.py`` on sign-off's netlists.

Causes in release 1.1
---------------------

The flat sink lists of release 1.1 (``make flat-timing``, ``sinks.tsv``) gave the chain behind its 0.600 ns: the lane memories led their neighbours by 0.38 to 0.41 ns, lanes 1 and 3 came 0.08 ns before lanes 0 and 2, and the latest registers sat 0.11 ns above their lane's median. The lanes hung one spine buffer apart with delay chains between, trimmed on the placement estimate, which the layout read 20 to 130 ps differently. The top's tree was padded to the lanes' 1.0 ns insertion with 267 delay buffers at its leaves, and the lane's tree was built with 0.124 ns of planned useful skew.

Lane tree
---------

The lane keeps the router's tree builder. Trials at the placement estimate of the lane's tree stage (registers' least to largest latency from the clock port, the builder's clock cells, and ``report_power``'s clock group at the slow corner, which ranks the designs but is not sign-off's figure):

.. list-table::
   :header-rows: 1

   * - lane tree
     - register latency, least / median / largest (ns)
     - cells
     - clock power at the estimate (mW)
   * - release 1.1 settings (skew 0.3 ns allowed, clusters of 8)
     - 1.029 / 1.120 / 1.196
     - 364
     - 1.58
   * - no skew on purpose
     - 1.167 / 1.211 / 1.245
     - 294
     - 1.37
   * - no skew on purpose, slew aim 0.9 of the libraries'
     - 1.136 / 1.171 / 1.207
     - 311
     - 1.29
   * - the same, slew aim 1.0
     - 1.095 / 1.161 / 1.221
     - 314
     - 1.29, but 153 ps of clock slew at slow
   * - no skew on purpose, buffers only
     - 1.286 / 1.330 / 1.358
     - 296
     - 1.70
   * - trunk on Metal5 along the lane, 8 or 16 taps, the builder below each tap
     - 0.42 / 2.86 / 3.36 (8 taps)
     - 123 to 187
     - 1.25 to 1.53

The trunk was a first cut: one ``sg13g2_buf_16`` drove the 1.4 mm trunk with no repeaters, and the placement estimate times the trunk with the clock wire values of the lower layers, so its taps saw 1.4 to 2.5 ns of slew. A trunk that meets the slew limit needs repeaters about every 350 um, four stages in series across the lane, which leaves no insertion to gain over the builder's 1.17 ns. The builder with no skew on purpose and a slew aim of 0.9 is kept: on the routed lane its registers span 0.15 ns around their median (0.08 ns above it) and its clock costs 1.04 mW. Each memory hangs on a tap of its own at the clock port.

Chip distribution and the top's trees
-------------------------------------

The spine was replaced by one root point in the west channel: two pair buffers feed the four lane taps at equal depth and wire length, and the top's branch leaves the same point. The lane medians then matched within 0.025 ns in every build without delay chains between lanes.

.. list-table:: Builds of the chip, on the lane above
   :header-rows: 1

   * - build
     - design
     - skew func slow / fast, shift slow (ns)
     - insertion least / largest (ns)
     - clock power top / chip (mW)
     - clock cells (top; buf_16, buf_8, buf_2, delay cells)
     - chip setup / hold (ns)
   * - 1
     - root point; the top split into its gates and free registers, gates balanced to their 90th percentile with buffers; mux domains as built
     - 0.624 / 0.296, 1.794
     - 2.478 / 3.102
     - 2.332 / 6.401
     - 1,055; 53, 116, 774, 0
     - +0.591 / +0.115
   * - 2
     - mux domains balanced at their leaves; a tap per memory; first offsets
     - 0.504 / 0.309, 0.504
     - 2.551 / 3.055
     - 2.534 / 6.751
     - 1,176; 48, 119, 905, 0
     - +0.143 / +0.046
   * - 4
     - long delay cells, a reserve for buffers
     - 0.506 / 0.317, 0.506
     - 2.566 / 3.072
     - 2.495 / 6.664
     - 1,092; 53, 128, 759, 36
     - +0.262 / +0.093
   * - 5
     - mux domains split like the top; late gates fed from the gates' tap after the tree
     - 0.524 / 0.342, 1.073
     - 2.566 / 3.090
     - 2.544 / 6.713
     - 1,039; 56, 122, 728, 15
     - +0.216 / +0.123
   * - 6
     - negative-edge sinks kept on the mux output; the builder limited to buf_2 to buf_8
     - 0.477 / 0.204, 0.628
     - 2.776 / 3.253
     - 2.676 / 6.864
     - 1,095; 10, 150, 790, 23
     - +0.366 / +0.036, two mux taps over the fanout limit
   * - 7
     - stock cell list again; leads against the level's median
     - 0.594 / 0.421, 0.594
     - 2.354 / 2.948
     - 2.414 / 6.587
     - 1,017; 41, 140, 709, 12
     - +0.260 / +0.117, the same fanout misses
   * - 8
     - trees built to seven loads a node for the ECO
     - 0.514 / 0.214, 0.627
     - 2.481 / 2.996
     - 2.468 / 6.641
     - 1,082; 58, 150, 755, 22
     - +0.412 / +0.097, one tap over the fanout limit
   * - 9
     - the memories' read-data gates on an express tap of their own before the tree; hoisting on the raw estimate
     - 0.456 / 0.263, 0.456
     - 2.460 / 2.916
     - 2.348 / 6.521
     - 1,087; 54, 149, 763, 19
     - +0.317 / +0.115
   * - 10
     - offsets of build 9
     - 0.468 / 0.235, 0.481
     - 2.365 / 2.833
     - 2.406 / 6.579
     - 1,090; 57, 147, 766, 16
     - +0.386 / +0.059
   * - 11
     - memory, lane and top offsets corrected by the residuals of build 10; buf_8 taps in the mux domains
     - 0.479 / 0.269, 0.479
     - 2.396 / 2.875
     - 2.412 / 6.585
     - 1,091; 52, 149, 769, 16
     - +0.347 / +0.114
   * - 12
     - trims keep the smallest cells within 5 ps of the best
     - 0.457 / 0.252, 0.457
     - 2.389 / 2.847
     - 2.389 / 6.562
     - 1,091; 51, 150, 770, 16
     - +0.368 / +0.103, one repair buffer at 311.5 fF
   * - 13
     - the param memory's offset corrected; a route-stage load margin of a third (``::repair(route_cap_margin)``) was set in the settings, but no script read it, and the route stage repaired with the fifth of ``::repair(shift_design_margin)`` as before
     - 0.421 / 0.241, 0.455
     - 2.384 / 2.806
     - 2.396 / 6.569
     - 1,090; 52, 149, 768, 16
     - +0.342 / +0.109
   * - 14
     - trims within 10 ps
     - 0.418 / 0.235, 0.444
     - 2.396 / 2.814
     - 2.373 / 6.546
     - 1,090; 51, 148, 769, 16
     - +0.349 / +0.081, one repair buffer at 313.6 fF
   * - 15
     - one round of the router's routed repair for slew and load; trims within 5 ps, taps down to ``sg13g2_buf_2``
     - 0.421 / 0.229, 0.439
     - 2.401 / 2.822
     - 2.378 / 6.551
     - 1,090; 51, 149, 769, 16
     - +0.358 / +0.116
   * - 16
     - the top memories' taps at their clock pins behind one feed; the trims size two buffers of a chain
     - 0.429 / 0.245, 0.433
     - 2.389 / 2.818
     - 2.271 / 6.444
     - 1,086; 52, 140, 768, 15
     - +0.362 / +0.041
   * - 17
     - offsets of build 16 (the release)
     - 0.415 / 0.227, 0.415
     - 2.410 / 2.825
     - 2.275 / 6.448
     - 1,085; 52, 141, 765, 14
     - +0.370 / +0.018
   * - 18
     - the top memories' offsets pushed further
     - 0.490 / 0.233, 0.490
     - 2.330 / 2.820
     - 2.288 / 6.461
     - 1,084; 53, 141, 767, 14
     - +0.357 / +0.060

The causes found on the way, each from the sink lists and clock path traces of ``make flat-timing``:

- The builder builds each net of the top alone, so registers behind a gate came a gate and a subtree after the free registers (1.86 against 2.59 ns at the estimate). Balancing at the leaves cost 340 delay buffers; splitting the free registers onto a tap of their own and delaying that tap, and each early gate, costs about 80 cells.
- The read-data registers of the three top memories stretch along the macros' 784 um pin edges. Behind the gates' tree they came 0.15 to 0.3 ns after the top's median on the layout while the estimate put them on target, and a late decision to feed them from the gates' tap moved them by as much again in the other direction (builds 5 to 8). Feeding them from an express tap made before the tree keeps their structure fixed, so that their measured offsets carry from one build to the next.
- The domain behind the SPI mux spread over 1 ns, and in build 5 its negative-edge MISO register, whose clock passes an inverter, took the pad's falling delay (0.81 against 0.13 ns rising) behind a delayed tap and set the shift skew at 1.07 ns. Inverters stay on the mux output.
- A delay buffer of ``sg13g2_buf_2`` is a 0.1 ns step, and the delay cells' estimate is good to about 0.06 ns. Chains now take ``sg13g2_dlygate4sd*`` cells for all but the last 0.15 ns, which buffers make up so that the trim can size them; this cut the delay cells' clock energy, which is about twice a ``sg13g2_buf_2``'s for five times the delay.
- Offsets measured on one design do not carry to another, because the estimate's error follows the cells and wires ahead of each branch. They converged once the structure stayed fixed (builds 9 to 13).
- The ECO script stopped on build 7 at the register file's reset net, whose parent was full too, and on an inverter pair in a scan chain. Its rules were extended for reset and scan-enable nets only (``runs/eco_sample_lost.rst``), and every build from 10 on takes the ECO.

Offsets
-------

The offsets in ``flow/osoyoos_corr/setup.tcl`` and ``flow/corr_lane/setup.tcl`` are those of the last build's residuals. Each is the layout's arrival less the estimate's, relative to the mean of the five level medians, for a lane, the top, a branch of the top's tree (its gate's name) or a clock-mux domain, and the layout's lead less the estimate's for a memory.

.. list-table:: Offsets of the released settings, from build 16 and the residuals of builds 10 to 16
   :header-rows: 1

   * - item
     - offset (ns)
   * - lanes 0 and 1 / lanes 2 and 3
     - -0.011 / 0.000
   * - the top's register median
     - +0.024
   * - the top's free registers
     - -0.030
   * - read-data gates of param, epoch 0, epoch 1
     - +0.102, +0.052, +0.012
   * - the top memories' leads (param, epoch 0, epoch 1)
     - -0.043, -0.079, -0.065
   * - the lanes' memory leads (state, accumulator)
     - +0.104, +0.104
   * - the domains behind the sample and SPI muxes
     - -0.186, -0.056

The other gates' offsets lie within 0.03 ns and stand in the chip's settings with them.

Result
------

Build 17 gives the release's clock trees. The release's route stage then feeds the lanes' reset and TEST_MODE pins by trees of their own and reroutes those nets (``runs/test_release.rst``); the reroute moved 1,698 of the 8,183 clock sinks' arrivals by 1 to 4 ps, the registers behind the clock muxes to -0.021 ns in scan shift, and the epoch memory 1's lead into its tolerance, and left skew and insertion as below. On flat timing of build 17 with sign-off's parasitics (``make flat-timing``):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2 (build 17)
     - target
   * - skew, slow, function and BIST / scan shift
     - 0.600 / 0.600 ns
     - 0.415 / 0.415 ns
     - at most 0.50 ns
   * - skew, fast, every mode
     - 0.314 ns
     - 0.227 ns
     - at most 0.50 ns
   * - insertion, least / largest
     - 2.288 / 2.888 ns
     - 2.410 / 2.825 ns
     - at most 3.5 ns
   * - lane register medians against the target
     - 0.08 ns apart
     - -0.009 to +0.010 ns
     - within 0.02 ns
   * - registers behind the clock muxes in scan shift, against the target
     - 0.09 ns late at placement
     - -0.018 ns
     - within 0.02 ns
   * - latest register above its level's median
     - 0.13 ns
     - 0.08 ns at the top, 0.08 ns in the lanes
     - 0.08 ns
   * - lane memory leads (state, accumulator)
     - 0.376 to 0.414 ns
     - 0.316, 0.311 ns
     - 0.30 within 0.02 ns
   * - top memory leads (param, epoch 0, epoch 1)
     - 0.30 to 0.32 ns
     - 0.267, 0.277, 0.280 ns
     - 0.30 within 0.02 ns; open (below)
   * - least setup slack of an SRAM path
     - 0.553 ns
     - 0.487 ns
     - at least 0.4 ns
   * - clock power, top / lane / chip
     - 3.21 / 1.25 / 8.21 mW
     - 2.28 / 1.04 / 6.45 mW
     - at most 6.57 mW (20% less)
   * - workload power, chip
     - 31.37 mW
     - 29.54 mW
     - below release 1.1's
   * - clock cells, top / lane
     - 1,029 / 364
     - 1,085 / 314
     - none

Hold repair on the SRAM inputs stays small: counted as the hold buffers in the chain that drives an SRAM input pin on sign-off's netlists, the lane has 2 (release 1.1: 3) and the top none (none), and their power is inside sign-off's figures above.

The top's clock network has more cells than release 1.1's (765 ``sg13g2_buf_2``, most of them leaves, 141 ``sg13g2_buf_8``, 52 ``sg13g2_buf_16`` and 14 delay cells, against 379, 394, 104 and none) but smaller ones, and its power fell by 29%.

What failed or stays open
-------------------------

- The three top memories' leads missed the 0.02 ns tolerance by 0.001 to 0.013 ns on build 17; on the release's layout the epoch memory 1's came inside it. Each memory's lead on the layout follows the cells of its delay chain, which the placement estimate reads 0.04 to 0.10 ns differently, and the error changes with the chain: in builds 12 to 18 a change of 0.03 to 0.04 ns in the setting moved the param memory's lead by 0.06 to 0.13 ns. The misses stand in ``signoff/pending``. They do not touch the read paths, which need no lead at the top, and the skew stays at 0.415 ns.
- The registers behind the clock muxes, -0.018 ns from the target in scan shift on build 17, stand at -0.021 ns on the release's layout after the reset feeds' reroute, 1 ps outside the tolerance; listed in ``signoff/pending``. Their trim is made at the tree, before routing.
- The chip's hold slack in sign-off is +0.018 ns at the fast corner (release 1.1: +0.080 ns).
- The lane trunk was tried only as a first cut at the placement estimate, not routed.
- The offsets were measured on the slow corner's flat timing only. At the fast corner the medians and leads are reported (``make flat-timing``) but not judged.
