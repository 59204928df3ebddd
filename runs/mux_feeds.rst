The clock muxes' feeds
======================

This record follows ``runs/reset_and_express_trees.rst``. Its final layouts
left the registers behind the SPI and sample clock muxes 0.044 ns from the
levels' mean in scan shift, the chip's clock power 0.027 mW beyond its
allowance, and the metal-only chip with a setup miss and more nets routed
again than its goal. Each figure below is flat timing of sign-off's
netlists and parasitics (``make flat-timing``) at the slow corner unless a
corner is named; a build's figures come from ``signoff run ... --only
parasitics,slack,clocks,power`` on that build and flat timing on its output,
and the final layouts' from whole sign-off runs with ``--record``.

Failing figures before
----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - chip
     - ECO chip
     - metal-only chip
   * - registers behind the clock muxes, scan shift
     - within 0.02 ns of the levels' mean
     - +0.044 ns
     - +0.044 ns
     - +0.051 ns
   * - clock power, top and four lanes
     - 7.04 mW, at most 0.05 mW over
     - 7.117 mW (top 2.632)
     - 7.140 mW
     - 7.153 mW
   * - top memories' fast-corner leads
     - 0.455 of the slow lead within 0.02 ns
     - 0.109, 0.100, 0.109 ns (listed)
     - 0.109, 0.101, 0.109 ns
     - 0.114, 0.105, 0.114 ns
   * - setup, slow corner
     - at least 0
     - +0.346 ns
     - +0.346 ns
     - -0.061 ns
   * - nets routed again
     - goal 151
     -
     -
     - 152

Causes
------

**The registers behind the clock muxes.** Each mux's test input hung on a
tap at the clock's entry, and that tap drove the long wire to the mux
(0.175 pF to the SPI mux, 1,585 um away; 0.081 pF to the sample mux). The
trim resized the tap on the routed chip and routed its nets again; the
wire's new route moved the domain past what the trim had measured. Traced on
the chip of the last record (sign-off's parasitics of the trim's first round
against the final layout): the sample tap, trimmed from ``buf_8`` to
``buf_4`` in the second round, drove a wire of 0.081 pF before and 0.092 pF
after its new route, and the mux's own output came 0.061 ns later where the
trim had foreseen 0.028 ns. The first round's move of the SPI domain,
0.041 ns past its foresight, came as it took that domain's tap from ``buf_8``
to ``buf_16``; its nets were not traced, since that round's parasitics were
no longer there. The repair after the trim was not what moved them (build 7
of the last record).

**The clock power.** The test inputs' feeds switched at CORE_CLK in
function mode, where the muxes select their functional clocks: the taps, the
delay cells ahead of them and their long wires took 0.11 mW of the top's
clock power (sign-off's per-instance power of the workload run, the chip of
build 1 below) for nothing.

Changes
-------

- ``flow/osoyoos_corr/cts.tcl``: each mux's feed starts at the entry with a
  NAND of the clock and TEST_MODE, the muxes' own select, and an
  ``sg13g2_inv_8`` that drives the long wire on the distribution's rule; the
  mux's tap and its delay cells stand at the mux's test input, as the top
  memories' do. TEST_MODE comes to the NANDs by a buffer from the select of
  the mux nearest the entry. The mux passes its test input only while its
  select is 1, where the NAND passes the clock, so the muxes pass the same
  clocks in every mode; the tree stage times the feeds with the NANDs' other
  input held at 1, and gives them back to the constraints before its repair.
  The gates, the inverters and the enable buffer are ``dont_touch``.
- ``flow/osoyoos_corr/trim_measure.tcl``: the routed trim resizes no cell that
  a feed drives, since its input is the long wire; a mux whose tap hangs on
  its feed with no delay cell between has nothing to resize, and its domain
  is kept as built while the other mux brings the joint median to the
  target. A mux's tap may be a ``buf_1`` as well.
- ``flow/osoyoos_corr/setup.tcl``: the feed cells; ``::clock(offsets)`` as
  measured on build 1 below (the clock offsets report of its route stage).
- ``flow/common.tcl``: a delay beyond 5 ns for a branch stops the flow, since
  it comes from a missing arrival (build 2 below).

Chip builds
-----------

Each build is the whole chip flow on the lane of the last record (its DEF is
unchanged); the offsets are the ``::clock(offsets)`` that the clock stage
took. "SPI" and "sample" give each domain's median from the levels' mean in
scan shift after the trim, "joint" the two domains' median, which flat timing
judges.

.. list-table::
   :header-rows: 1

   * - build
     - change
     - offsets from
     - SPI / sample / joint
     - other figures
   * - 1
     - a ``buf_8`` feed at the entry, tap and delay cells at the mux, no gate
     - build 6 of ``runs/reset_and_express_trees.rst``
     - -0.012 / +0.008, then +0.002 / -0.001 / -0.001 ns
     - flat skew 0.479 ns; top clock power 2.629 mW (7.113 mW in all); top memories' fast leads 0.089, 0.094 and 0.091 ns (the trim's best)
   * - 2
     - an AND gate and a ``buf_8`` feed
     - build 5 of the last record
     - the clock stage ran out of memory
     - the function mode holds TEST_MODE at 0, so the test inputs had no arrival and a branch's delay came out beyond any bound: the tree stage now times the feeds with the gates' other input at 1, and a delay beyond 5 ns stops the flow; run again, the undelayed mux domains set the target 0.08 to 0.10 ns above the top's median, and the trim stopped on the SPI tap, which had no cell ahead of it to resize
   * - 3
     - as build 2
     - build 1
     - +0.041 / +0.013 / +0.040 ns
     - the SPI domain at its least delay; an AND gate and a buffer are four stages
   * - 4
     - a NAND and an ``inv_8`` feed
     - build 1
     - -
     - TEST_MODE's release at the lane pins missed its bound by 0.252 ns at the route stage: the clock stage's repair took the enable buffer out and hung the NANDs' long wire on the net of TEST_MODE's bypass selects; the gates, feeds and enable buffer are now ``dont_touch``
   * - 5
     - as build 4
     - build 1
     - -0.038 / +0.009 / -0.000 ns
     - flat skew 0.466 ns in function and 0.538 ns in scan shift, where the SPI domain's earliest register (``u_spi_port.miso_q``, 2.349 ns) is the least sink: the SPI tap hangs on its feed with no delay cell, and the clock stage left the domain 0.027 ns early at the estimate, under the step of one delay buffer; top clock power 2.537 mW; sign-off's ``equiv``, ``structure`` and ``rtl`` pass
   * - 6
     - a landing ``buf_4`` at the mux's end of the feed, the tap behind it
     - build 5; build 1
     - +0.140; +0.060 ns for SPI
     - a tap that drives only the mux's pin has no reach: the trim found no size nearer the target
   * - 7
     - the clock stage sizes the feed's inverter with the tap (``inv_4`` to ``inv_16``)
     - build 5
     - 0.000 / +0.093 / +0.063 ns
     - the sample feed took an ``inv_4``, whose long wire came 0.083 ns from what the offset measured with an ``inv_8`` gave
   * - 8
     - as build 7, ``inv_8`` and ``inv_16`` only
     - build 5
     - +0.101 / +0.085 / +0.098 ns
     - the read-data registers of the epoch memories 0.12 and 0.14 ns after the top's median
   * - 9
     - as build 5
     - those of the last record, the mux domains' from build 5
     - +0.012 / +0.004 / +0.010 ns
     - flat skew 0.544 and 0.564 ns, the read-data registers 0.04 to 0.08 ns after the top's median; fast leads 0.091 to 0.097 ns
   * - 10
     - as build 5, a mux's tap also ``buf_1``
     - build 1
     - -0.038 / +0.014 / +0.004 ns
     - the figures of build 5; the final chip
   * - 11
     - as build 10, one ``buf_1`` ahead of the SPI tap where the tap leaves the domain early
     - build 1
     - +0.091 / -0.002 / +0.077 ns
     - the step buffer that the estimate gave 0.05 ns took 0.13 ns on the layout; with the trim also free to resize it, the same
   * - 12
     - as build 10, the mux domains' split taps ``buf_4`` in place of ``buf_8``
     - build 1
     - +0.082 / -0.018 / +0.034 ns
     - the epoch memory 1's read-data registers 0.08 ns after the top's median

Builds 5 and 10 are the same but for the routed trim's choice of ``buf_1``
for the sample tap. The offsets do not carry from one build to the next
where the trees ahead of a branch change, and a change in one place moves the
others (builds 8, 9 and 12 moved the read-data registers behind the express
gates by up to 0.14 ns). The SPI domain needs some 0.04 ns more delay than
its least; the tap's sizes reach less, one delay buffer is 0.13 ns on the
layout, and three attempts (builds 6, 11, 12) did not bring it within
0.02 ns. Build 10 is the chip of this state.

Two attempts on the metal-only chip's clock coupling were made on the
metal-only chip of the last record and not kept: the held clock wires of a
non-default rule were widened in the routing session's DEF alone by their
rule's spacing beyond the layer's spacing for wide wires, so that the
changed nets would keep the rule's spacing from them. Widened by the whole
difference, adjacent held clock wires came closer than the layer's spacing
(28 violations among the held wires, three of them shorts); by half of it,
9 violations remained, each between a widened wire and the same net's other
shapes. Neither routed clean, so the routing keeps the wires as they are.

Final layouts
-------------

Build 10 is the chip of this state. The lane (its DEF unchanged), the chip,
the ECO chip (``make eco-chip``: 144 cells added and 12 removed by the same
script) and the metal-only chip (``make metal-chip``: 48 spares used, 150
nets routed again) were signed off by whole runs with ``--record``, the lane
first and the three chips side by side. Flat timing of each chip with
sign-off's parasitics at the slow corner, against the final layouts of
``runs/reset_and_express_trees.rst``:

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - before (chip)
     - chip
     - ECO chip
     - metal-only chip
   * - registers behind the clock muxes, scan shift
     - within 0.02 ns
     - +0.044 ns
     - +0.004 ns (SPI -0.038, sample +0.014)
     - +0.004 ns
     - +0.011 ns (+0.051 before)
   * - flat clock skew
     - 0.6 ns, 0.50 ns in the budget
     - 0.487 ns, every mode
     - 0.466 ns in function and BIST, 0.538 ns in scan shift
     - 0.466 and 0.538 ns
     - 0.466 and 0.537 ns (0.534 ns before)
   * - level register medians
     - within 0.02 ns of their mean
     - -0.012 to +0.015 ns
     - -0.008 to +0.007 ns
     - -0.007 to +0.007 ns
     - -0.004 to +0.006 ns
   * - lanes' accumulator memory leads
     - 0.30 ns within 0.02 ns
     - 0.300 ns
     - 0.300 to 0.302 ns
     - 0.300 to 0.302 ns
     - 0.300 to 0.302 ns
   * - epoch memories' leads
     - 0.30 ns within 0.02 ns
     - 0.294 and 0.295 ns
     - 0.298 and 0.307 ns
     - 0.299 and 0.308 ns
     - 0.302 and 0.311 ns
   * - parameter memory's lead
     - 0.30 ns within 0.02 ns
     - 0.315 ns
     - 0.300 ns
     - 0.300 ns
     - 0.304 ns (0.322 ns before)
   * - top memories' fast leads
     - 0.449 of the slow lead within 0.02 ns
     - 0.109, 0.100 and 0.109 ns
     - 0.109, 0.111 and 0.106 ns
     - 0.109, 0.112 and 0.107 ns
     - 0.110, 0.112 and 0.107 ns (0.114, 0.105 and 0.114 ns before)
   * - macro paths' setup
     - at least 0.4 ns
     - 0.728 ns
     - 0.545 ns (the parameter memory's read path)
     - 0.545 ns
     - 0.545 ns
   * - TEST_MODE's release, least recovery of the lanes
     - at least 0
     - +1.051 ns
     - +1.257 ns (top +0.813 ns)
     - +1.255 ns
     - +1.254 ns (top +0.808 ns)
   * - chip clock power (top and four lanes)
     - 7.04 mW, at most 0.05 mW over
     - 7.117 mW (2.632 and 4 x 1.121)
     - 7.021 mW (2.537 and 4 x 1.121)
     - 7.041 mW (2.556 and 4 x 1.121)
     - 7.053 mW (2.568 and 4 x 1.121; 7.153 mW before)

.. list-table:: Whole sign-off runs with ``--record``
   :header-rows: 1

   * - level
     - verdict
     - setup / hold slack (ns)
     - workload power, clock power (mW)
     - static IR drop
   * - lane
     - SIGNOFF PASS, 29 groups
     - +0.613 / +0.107 (as before)
     - 6.477, 1.121 (as before)
     - 0.026% (0.31 mV)
   * - chip
     - SIGNOFF PASS, 30 groups (DRC, LVS 21 of 21, levels)
     - +0.362 / +0.140 (+0.346 / +0.074 before)
     - 30.524, top 2.537 (30.619, 2.632)
     - 0.38% (4.60 mV)
   * - ECO chip
     - SIGNOFF PASS, 31 groups (frozen, DRC, LVS)
     - +0.362 / +0.090 (+0.346 / +0.074)
     - 30.624, top 2.556 (30.722, 2.655)
     - 0.38% (4.60 mV)
   * - metal-only chip
     - SIGNOFF OPEN, 30 groups passed: ``goals`` open on ``cells_added`` (1, a ``tool:`` row, tried again); ``slack`` passes and ``nets_rerouted`` is 150 against 151
     - +0.041 / +0.104 (-0.061 / +0.074)
     - 30.637, top 2.568 (30.735, 2.668)
     - 0.38% (4.60 mV)

The lane's DEF is the one of the last record; it was laid out again with the
flow of this record, and its GDS, which carries the time of its writing, was
signed off again for the chip's ``levels``.

Own checks on the chip: ``scan-sim``, ``xcheck``, ``xcheck-gates``,
``utilization``, ``antenna`` (0 markers), ``pads``, ``current-density``
(0.193 of the limit at the chip, 0.134 in the lane), ``sdf-sim``,
``test-release`` and ``flat-timing`` pass with their failing cases;
``flat-timing`` passes with the rows of ``signoff/pending`` open, and with
these rows its summary of the sessions of the chip of
``runs/reset_and_express_trees.rst`` fails (the registers behind the muxes at
+0.044 ns and epoch memory 1's fast lead at 0.100 ns are no longer listed).
On the ECO chip ``scan-sim``, ``xcheck``, ``xcheck-gates``,
``current-density``, ``sdf-sim``, ``test-release``, ``antenna``,
``flat-timing`` (its rows open, run again after its rows were restated),
``eco-mutants`` and its case pass. On the metal-only chip ``scan-sim``,
``xcheck``, ``xcheck-gates``, ``sdf-sim``, ``test-release``, ``antenna``,
``metal-mutants``, ``metal-xor``, ``metal-equiv`` and their cases pass;
``flat-timing`` (its rows open) and ``current-density`` pass, run again after the metal-only chip's sign-off had written its parasitics and its drop, which their first run came before. The checks ran by their own targets with the variables of
``make eco-checks`` and ``make metal-checks``, beside the sign-off runs.

What stays open
---------------

- The budget's skew in scan shift: 0.538 ns on the chip and the ECO chip,
  0.537 ns on the metal-only chip, against 0.50 ns (0.487 ns before); the
  0.6 ns limit is met, and function and BIST keep 0.466 ns. The least sink is
  the SPI domain's earliest register, the domain's median 0.038 ns before
  the levels' mean with no cell left to trim (builds 5, 6, 11 and 12).
  Listed in ``signoff/pending``.
- The three top memories' fast-corner leads, 0.025 to 0.029 ns short of
  0.449 of their slow lead; the parameter memory's 0.106 ns on the chip is
  0.003 ns short of the 0.109 ns before, and on the metal-only chip epoch
  memory 0 and the parameter memory come 0.004 and 0.007 ns short of the
  figures before. The builds of this record gave 0.089 to 0.111 ns.
  Listed.
- The metal-only chip's ``cells_added``: sign-off counts 1, its own lists
  none; a ``tool:`` row, tried again in this record's whole run.
- No ``make signoff`` in one command and no release run were made; the
  levels were signed off by whole runs started by hand and the own checks by
  their own targets.
