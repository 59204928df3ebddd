The lanes' reset tree, the express gates' trees and the metal-only mapping
==========================================================================

This record follows ``runs/grid_clock_trees.rst``. Its final layouts left
TEST_MODE's release failing in all four lanes, the budget's skew over
0.50 ns, and the metal-only chip with a setup miss, its registers behind the
clock muxes outside their tolerance and more nets routed again than its goal.
Each figure below is flat timing of sign-off's netlists and parasitics
(``make flat-timing``, ``make test-release``) at the slow corner unless a
corner is named; a build's figures come from ``signoff run ... --only
parasitics,slack,clocks,power`` on that build and those checks on its output.

Failing figures before
----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - chip
     - ECO chip
     - metal-only chip
   * - TEST_MODE's release, least recovery slack of the lanes
     - at least 0
     - -0.123 ns (lanes -0.123 to -0.040)
     - -0.123 ns
     - -0.133 ns
   * - flat clock skew, every mode
     - 0.6 ns, 0.50 ns in the budget
     - 0.512 ns
     - 0.510 ns
     - 0.527 ns
   * - registers behind the clock muxes, scan shift
     - within 0.02 ns
     - +0.019 ns
     - +0.019 ns
     - +0.034 ns
   * - setup, slow corner
     - at least 0
     - +0.398 ns
     - +0.397 ns
     - -0.132 ns
   * - nets routed again
     - goal 151
     -
     -
     - 163

Causes
------

**The lane's own release path.** The release's worst path, timed flat on the
chip of ``runs/grid_clock_trees.rst``, reached the lane pins 2.15 ns after
TEST_MODE changed (the chip's feeds met their own bound with 0.40 ns to
spare) and then took 3.47 ns inside lane 0: the lane's input buffer, its
reset bypass and a chain of nine buffers, five of them ``buf_1`` with slews of
0.23 to 0.33 ns, to ``u_dump.dump_data_q[6]``. The chip's feeds are built to
leave the lane 2.80 ns (``::reset_feed(lane_release_path)``), but the lane
bounded its reset by a whole period from ``rst_n`` and nothing else: repair by
fanout and load had strung the 222 reset pins along a chain eight levels deep,
which no constraint of the lane timed against the chip's share.

**The express gates' trees.** The read-data registers of each top memory,
64 in two rows 140 um apart along the macro's 784 um pin edge, hung behind
their capture gate on six levels of the builder's tree. With nothing in front
of the gate to take out, they set the chip's latest arrivals (the parameter
memory's at 2.908 ns, 0.15 ns after the top's median), and on the lane of
this state they came at 3.022 ns (chip 1 below, skew 0.615 ns).

**Late spare flops.** Two spare flops (``spare_c8``, ``spare_c9``) share a
leaf of the top's free tree that the estimate gives 0.025 ns after the free
registers' median and the routed layout 0.15 ns after it; they stand 0.17 ns
above the top's median on every build below. A lift of late free registers
up their tree at the estimate (more than 0.12 ns after the median) moved none
on chip 3 and was left out of the flow.

**The metal-only change's setup miss.** The path from
``u_core.u_reg_file.cmd_addr_q[7]`` to ``xfer_q[34]`` runs through the product
chip's command decode, driven by ``sg13g2_*_1`` cells. Against the ECO chip,
four of its nets (``_00829_``, ``_00830_``, ``_03311_``, ``_03312_``) each gained
one load of the patch and 13 to 73 fF of wire, which slowed the path by
1.69 ns: the mapping put each gate on the spare nearest to what it feeds,
whatever the distance to the product nets that it takes.

**The metal-only change's clock figures.** The SPI clock mux's tap net
``u_spi_clock_mux_free`` carries 0.088 pF on the ECO chip and 0.114 pF on the
metal-only chip with the same wiring in both DEF files: in the metal-only
chip's extraction it couples to nets that the change routes again
(``metal_n12``, ``_03298_``, ``_03134_``, ``_00836_``, ``_00815_``), which run
beside it at the least spacing. Held as special wiring, the clock nets lose
their rule's spacing (0.56 um on Metal2 to Metal5 against 0.21 um) for the
router. The registers behind that tap came 0.012 to 0.049 ns later, the
group's median 0.016 ns.

**The metal-only change's net count.** Of the 163 nets, 50 are the patch's
own, 37 are tie nets of the eight spare clusters used, two are the new
registers' outputs and 74 are product nets that gain a load.

Changes
-------

- ``constraints/corr_lane.sdc``: in scan shift, where the lane's bypass passes
  ``rst_n``, the path from ``rst_n`` through ``u_reset_sync.u_bypass/X`` is
  bounded to 2.80 ns, recovery included, the share that the chip's feeds
  leave the lane; sign-off times it in the lane's scan-shift mode.
- ``flow/corr_lane/reset_tree.tcl``: the lane's clock stage takes the chain
  out (43 buffers of eight levels) and builds a tree of three levels from the
  bypass, 16 leaf buffers over groups of at most 16 pins split by place,
  four branch buffers and a root; from the clock stage on, the repair bounds
  the same tree from the synchronizer's register to the same 2.80 ns
  (``bound_lane_release`` in ``flow/corr_lane/setup.tcl``), so that placement
  sees the functional constraints alone and stays as it was. A first cut
  that put the bound into the functional constraints changed the placement
  and left the lane's accumulator read paths at -0.129 ns after routing; the
  bound at the clock stage alone, without the tree, was met by resizing the
  chain and missed by 0.323 ns after routing.
- ``flow/osoyoos_corr/cts.tcl``: the clock stage builds the tree behind each
  express gate again in three levels, a ``buf_16`` root at the gate, branch
  ``buf_8`` and leaf buffers over groups of at most seven registers, cut in
  two again and again along the side that leaves the smaller spans; the
  balance then delays the gate itself to the top's median. Leaves of
  ``buf_4`` drove up to 175 fF where a group took registers of both rows, and
  their clock slew came to 196 to 213 ps at the typical corner against
  150 ps (chips 2 to 5, sign-off's ``clocks``); the leaves are ``buf_8``.
- ``flow/osoyoos_corr/metal_setup.tcl``: the metal-only change's routing
  layers stand apart from the chip's settings, which every stage of the
  product chip reads and stamps, so that a change to them no longer builds
  the product and ECO chips again.
- ``flow/merge_gds.py``: a cell that the merged layout already holds is taken
  once from a library's GDS. The lane's new routing uses ``VIA_Via2_XX``,
  which the metal-only change's routes at the top use too, and the merge had
  drawn that via twice over; ``finish_metal_gds.py`` refused it as a via cell
  that differs from the product's.

Two attempts on the metal-only chip's clock figures were made on the chip
of build 3 and not kept: routing blockages over the held clock wires of
Metal4 and Metal5, widened by their rule's spacing beyond the least, gave
4,220 shorts between the blockages and the held wires themselves; and the
changed nets on Metal1 to Metal3 alone did not route (global routing ended
with congestion).

Three mappings of the metal-only change were routed on the ECO chip of
build 6 and timed by sign-off (``--only parasitics,slack``), and the one kept
is the mapping that was there before:

.. list-table::
   :header-rows: 1

   * - mapping of each gate
     - nets routed again
     - setup, slow corner
   * - the free spare nearest the mean of what it feeds and of the product nets that it takes, a new tie net weighing 30 um
     - 153
     - -2.173 ns: one cone on three clusters far apart (160 and 90 fF on the patch's own nets)
   * - the free spare nearest in sum to what it feeds and to the nearest pin of each product net that it takes, a new tie net weighing 60 um
     - 151
     - -0.254 ns, into the POLARITY register's spare flop through five clusters
   * - the free spare nearest to what it feeds (kept, ``flow/osoyoos_corr/metal.tcl`` as before)
     - 152
     - -0.061 ns, ``u_reg_file.state_q[0]`` to ``xfer_q[17]``

Chip builds
-----------

Each build is the whole chip flow on the lane of this record; the offsets
are the ``::clock(offsets)`` that the clock stage took.

.. list-table::
   :header-rows: 1

   * - build
     - change
     - offsets from
     - flat skew
     - latest sink
     - other figures
   * - 1
     - the lane's reset tree alone
     - build 6 of ``runs/grid_clock_trees.rst``
     - 0.615 ns
     - ``u_param_ram.rdata_q[63]``, 3.022 ns
     - TEST_MODE's release passes (lanes +1.351 to +1.471 ns); the top's median 0.03 ns under the lanes'
   * - 2
     - express gates' trees, groups cut along one side
     - as build 1
     - 0.572 ns
     - ``spare_c8``, 2.986 ns
     - clock slew 200 ps at typical
   * - 3
     - groups cut in two again and again
     - as build 1
     - 0.549 ns
     - ``spare_c8``, 3.006 ns
     - top memories' leads 0.264 to 0.280 ns; slew 198 ps
   * - 4
     - as build 3
     - build 3
     - 0.524 ns
     - ``spare_c8``, 2.870 ns
     - epoch memory 0's lead 0.358 ns; slew 196 ps
   * - 5
     - cut along the side of the smaller spans
     - build 4
     - 0.742 ns
     - ``u_param_ram.rdata_q[63]``, 3.126 ns
     - the parameter memory's read-data registers +0.158 ns from the top's median and the epoch memories' +0.11 ns after the trim; slew 213 ps
   * - 6
     - ``buf_8`` leaves
     - build 5
     - 0.487 ns
     - ``spare_c8``, 2.881 ns
     - every clock item of sign-off passes; the read-data registers within 0.003 ns of the top's median; the registers behind the clock muxes +0.044 ns in scan shift
   * - 7
     - build 6 without the routed repair after the trim's second round
     - build 5
     - 0.487 ns
     - ``spare_c8``, 2.881 ns
     - the same flat figures as build 6, so the change was not kept

The offsets do not carry from one tree to another: with the express
trees cut differently (build 5), the parameter memory's capture gate moved
0.16 ns against the offset measured on build 4, and only a build on the
offsets of the same trees comes back within the trim's reach (builds 4 and
6). Build 6 is the chip of this state.

The registers behind the clock muxes: the trim's first round set the SPI
and sample domains at -0.003 and -0.009 ns from the target in scan shift,
and its second round, on the layout that the first round's resizing,
rerouting and routed repair left, found the SPI domain at +0.038 ns and
could take back 0.006 ns with the cells in its reach (the tap and the two
buffers behind it; the chain's first buffer hangs on the entry net and is
not resized); flat timing of the final layout gives the two domains'
median at +0.044 ns. Build 7 shows that the repair after the second round
is not what moves them; which of the rerouted nets does was not traced.

Final layouts
-------------

Build 6 is the chip of this state. The lane, the chip, the ECO chip
(``make eco-chip``: 143 cells added and 12 removed by the same script) and
the metal-only chip (``make metal-chip``: 48 spares used, 152 nets routed
again) were signed off by whole runs with ``--record``, the lane first and
the three chips side by side. Flat timing of each chip with sign-off's
parasitics at the slow corner, against the final layouts of
``runs/grid_clock_trees.rst``:

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - before (chip)
     - chip
     - ECO chip
     - metal-only chip
   * - TEST_MODE's release, least recovery of the lanes
     - at least 0
     - -0.123 ns
     - +1.051 ns (top +0.792 ns)
     - +1.051 ns
     - +1.049 ns
   * - flat clock skew, worst mode
     - 0.6 ns, 0.50 ns in the budget
     - 0.512 ns
     - 0.487 ns, every mode
     - 0.488 ns
     - 0.534 ns
   * - registers behind the clock muxes, scan shift
     - within 0.02 ns
     - +0.019 ns
     - +0.044 ns
     - +0.044 ns
     - +0.051 ns
   * - lanes' accumulator memory leads
     - 0.30 ns within 0.02 ns
     - 0.297 ns
     - 0.300 ns
     - 0.300 ns
     - 0.300 ns
   * - epoch memories' leads
     - 0.30 ns within 0.02 ns
     - 0.288 and 0.305 ns
     - 0.294 and 0.295 ns
     - 0.295 and 0.296 ns
     - 0.302 and 0.302 ns
   * - level register medians
     - within 0.02 ns of their mean
     - -0.008 to +0.007 ns
     - -0.012 to +0.015 ns
     - -0.012 to +0.015 ns
     - -0.014 to +0.013 ns
   * - top memories' fast leads
     - 0.455 of the slow lead within 0.02 ns
     - epoch 0 within; epoch 1 and the parameter memory 0.115 and 0.114 ns
     - 0.109, 0.100 and 0.109 ns, 0.025 to 0.034 ns short
     - 0.109, 0.101 and 0.109 ns
     - 0.114, 0.105 and 0.114 ns
   * - macro paths' setup
     - at least 0.4 ns
     - 0.628 ns
     - 0.728 ns
     - 0.728 ns
     - 0.728 ns
   * - chip clock power (top and four lanes)
     - 7.04 mW, at most 0.05 mW over
     - 7.088 mW
     - 7.117 mW (2.632 and 4 x 1.121)
     - 7.140 mW (2.655 and 4 x 1.121)
     - 7.153 mW (2.668 and 4 x 1.121)

.. list-table:: Whole sign-off runs with ``--record``
   :header-rows: 1

   * - level
     - verdict
     - setup / hold slack (ns)
     - workload power, clock power (mW)
     - static IR drop
   * - lane
     - SIGNOFF PASS, 29 groups
     - +0.613 / +0.107 (+0.403 / +0.110 before)
     - 6.477, 1.121 (6.469, 1.119)
     - 0.026% (0.31 mV)
   * - chip
     - SIGNOFF PASS, 30 groups (DRC, LVS 21 of 21, levels)
     - +0.346 / +0.074 (+0.398 / +0.135)
     - 30.619, top 2.632 (30.567, 2.612)
     - 0.38% (4.60 mV)
   * - ECO chip
     - SIGNOFF PASS, 31 groups (frozen, DRC, LVS)
     - +0.346 / +0.074 (+0.397 / +0.135)
     - 30.722, top 2.655 (30.671, 2.634)
     - 0.38% (4.61 mV)
   * - metal-only chip
     - SIGNOFF OPEN, 29 groups passed: ``slack`` open at -0.061 ns, ``goals`` open on ``nets_rerouted`` (152 against 151) and on ``cells_added`` (1, a ``tool:`` row, tried again)
     - -0.061 (open) / +0.074 (-0.132 / +0.123)
     - 30.735, top 2.668 (30.684, 2.646)
     - 0.38%

The lane's scan-shift bound on TEST_MODE's release keeps +0.613 ns in the
lane's sign-off (the lane's worst setup in that mode). The chip's hold slack
fell to +0.074 ns at the fast corner, at an epoch memory's data input from
the vector engine's dump mask, with the express gates' trees delayed to the
top's median.

Own checks on the chip: ``scan-sim`` (chains of 2,058, 2,057, 2,058 and
2,057 flops), ``xcheck``, ``xcheck-gates``, ``utilization``, ``antenna`` (0
markers), ``pads``, ``current-density`` (0.203 of the limit at the chip,
0.134 in the lane), ``sdf-sim``, ``test-release`` and ``flat-timing`` pass
with their failing cases; ``flat-timing`` passes with the rows of
``signoff/pending`` open, and with these rows its summary of the sessions of
the chip of ``runs/grid_clock_trees.rst`` fails (the budget's skew, 0.512 ns,
is no longer listed). On the ECO chip ``scan-sim``, ``xcheck``,
``xcheck-gates``, ``current-density``, ``sdf-sim``, ``test-release``,
``antenna`` (0 markers), ``flat-timing`` (its rows open), ``eco-mutants`` and
its case pass. On the metal-only chip ``scan-sim``, ``xcheck``,
``xcheck-gates``, ``current-density``, ``sdf-sim``, ``test-release``,
``antenna`` (0 markers), ``metal-mutants``, ``metal-xor``, ``metal-equiv`` and
their cases pass, and ``flat-timing`` passes with its rows open. The ECO and
metal-only chips' checks ran by their own targets with the variables of
``make eco-checks`` and ``make metal-checks``, partly beside the sign-off
runs.

What stays open
---------------

- The registers behind the SPI and sample clock muxes: +0.044 ns from the
  levels' mean in scan shift on the chip and the ECO chip (+0.019 ns before),
  +0.051 ns on the metal-only chip. The trim sets them within 0.01 ns and the
  routing and repair that follow its rounds move them; which rerouted nets
  do was not traced. Listed in ``signoff/pending``.
- The three top memories' fast-corner leads, 0.025 to 0.034 ns short of 0.455
  of their slow lead (epoch memory 0 within before; epoch memory 1 and the
  parameter memory 0.026 and 0.027 ns short). Listed.
- The chip's clock power, 7.117 mW, 0.077 mW over release 1.2's figure with
  the spare flops' share (7.088 mW before); no check judges it, and the
  README lists it.
- The metal-only chip's own clock figures: flat skew 0.534 ns against the
  budget's 0.50 ns (0.527 ns before), its latest sinks the register file's
  ``setup_data_q`` beside the change's nets; the parameter memory's lead
  0.322 ns; the registers behind the clock muxes +0.051 ns. The nets that the
  change routes again run beside the held clock wires at the least spacing
  and couple to them; the two attempts to keep them off are above. Listed.
- The metal-only chip's setup, -0.061 ns on the register file's state into
  the transfer register (-0.132 ns before), and its 152 nets routed again
  against the goal of 151 (163 before); two other mappings were worse on
  setup. Sign-off's ``cells_added`` count stays a ``tool:`` row.
- No ``make signoff`` in one command and no release run were made; the
  levels were signed off by whole runs started by hand and the own checks by
  their own targets.
