Scan paths in the functional mode
=================================

The last layout at five taps missed setup at the chip on four scan paths,
although ``SCAN_EN`` is held at 0 in the functional constraints. The layout
was run again at three taps (``make synth``, then ``make chip-route``) with
the chain order and the scan output changed as below. Slack is that of the
flow at the slow corner, with 5% derate and 225 ps of setup uncertainty.

Failing paths
-------------

From ``build/osoyoos_corr/route_timing.rpt`` of the five-tap run::

    Startpoint: chain1_lockup2 (negative level-sensitive latch clocked by spi_clk)
    Endpoint: u_core.u_sample_reset_sync.meta_q$_DFF_PN0_ (... clocked by sample_clk)
       2265.877 ^ u_core.u_sample_reset_sync.meta_q$_DFF_PN0_/SCD (sg13g2_sdfrbpq_2)
         -2.909   slack (VIOLATED)

    Startpoint: chain3_lane_lockup (negative level-sensitive latch clocked by core_clk)
       5.847    9.606   clock network delay (propagated)
         -0.273   slack (VIOLATED)

    Startpoint: u_core.u_lane2 ...   Endpoint: SCAN_OUT[2] (output port)
       3.240    6.258 ^ u_core.u_lane2/scan_out (corr_lane)
         -0.406   slack (VIOLATED)

Diagnosis
---------

Case analysis on ``SCAN_EN`` cannot cut a scan input here. In the kit's
Liberty the ``SCD`` pin of every ``sg13g2_sdfrbpq`` cell has its
``setup_rising`` and ``hold_rising`` checks against ``CLK`` without any
``when`` or ``sdf_cond``; only the internal power groups name ``SCE``. The
timer disables a check only when its condition is false, so ``SCE`` at 0
leaves every ``SCD`` check active, and each shift path is timed as a data
path in the functional mode.

Most of these paths are harmless, because a shift path is one short wire
inside one clock, or crosses between ``core_clk`` and another clock, which
the crossing bounds of the functional constraints cover. The -2.909 ns path
crossed straight from ``spi_clk`` to ``sample_clk``, which have no crossing
of their own. The timer then expanded both periods to a common one and timed
the path as synchronous. It was the nearest-neighbour order of the clock
roots that put an SPI quarter next to a sample quarter.

The lockup latch into each lane was clocked from the last top register's
leaf, 5.8 ns late on the stock tree, and it launches on the falling edge. The
lane's first register takes the data at the next rising edge through the
lane's own tree, so that half cycle lost the whole skew between the two.

The lane's chain ended wherever the nearest-neighbour walk from ``scan_in``
stopped, so ``scan_out`` was driven across the lane (3.24 ns from ``clk``).
At the chip, ``SCAN_OUT[k]`` is bounded to 12 ns from the ``CORE_CLK`` pad,
and its pad is on the east side, across the whole core from the lane's port.

Fix
---

No exception was added. The layout was changed instead
(``stitch_chain`` in ``flow/common.tcl``):

* Each chain begins and ends on its main clock root, with the registers of
  at most one other root between an entry register and the rest. The entry
  register is the main root's flop nearest the scan input pad. The flow
  stops when a quarter holds two other roots. Every shift path then stays
  inside one clock or crosses between ``core_clk`` and one other clock on a
  scan input, under the functional crossing bounds. At three taps, chain 0
  holds 140 sample registers and chains 1 to 3 hold 36, 118 and 7 SPI
  registers.
* The chain is ordered back from its end, so that the last register sits
  next to the lane's ``scan_out`` or the lane's ``scan_in``.
* The lockup latch in front of each lane stays on the clock of the last top
  register, a ``core_clk`` leaf. With the clock spine that leaf comes about
  one lane insertion after the lane's ``clk`` pin, where the stock tree had
  it 3.3 ns after.
* The lane buffers its ports, and the chip puts a ``sg13g2_buf_8`` at each
  lane's ``scan_out``, held by ``set_dont_touch``, to drive the wire to the
  east pad.

Three other orders were tried on the way, each judged by the crossings
group (``signoff run signoff/osoyoos_corr.toml --only crossings``):

.. list-table::
   :header-rows: 1

   * - order, lockup into the lane
     - result
   * - main root first, lockup on the lane's clock tap
     - 3 unlisted crossings (the last SPI registers into the lockup) and
       ``u_sample_capture.block_q`` into ``chain0_lane_lockup`` unqualified
   * - main root first, lockup on the last register's clock
     - 4 unlisted crossings, each lockup (``sample_clk`` or ``spi_clk``) into
       its lane's ``scan_in`` (``core_clk``)
   * - other root first, main root last
     - no scan crossing, but the scan input then entered a sample or SPI
       register, whose path the flow timed at -0.96 ns. Timing-driven
       placement pulled those registers toward the east pads, and sign-off
       failed the slew on their ``SCE`` and ``RESET_B`` pins (2.87 ns,
       at most 2.507)
   * - entry register, other root, main root (kept)
     - no scan crossing

Results
-------

Flow figures are those of the last ``make chip-route``. The sign-off column is
``signoff run signoff/osoyoos_corr.toml --only timing,layout`` on that layout,
functional mode, slow corner.

.. list-table::
   :header-rows: 1

   * - path
     - five taps, stock tree, flow (ns)
     - three taps, spine, flow (ns)
     - three taps, spine, sign-off (ns)
   * - lockup to a sample register's ``SCD``
     - -2.909
     - no such path
     - no such path
   * - lockup into a lane's ``scan_in``, worst lane
     - -0.273
     - -0.294
     - +0.855
   * - lane ``scan_out`` to ``SCAN_OUT[k]``, worst lane
     - -0.406
     - -0.153
     - +1.842
   * - chip WNS after routing
     - -2.909
     - -0.294
     - +0.809 (functional)

The flow's extraction puts 1.62 pF of wire on every pad input net, and its
``CORE_CLK`` port then takes 2.1 ns to rise, and longer to fall, where
sign-off reads 0.19 ns. The flow's figures on these paths, which count the
falling edge or the clock's latency against a fixed bound, are low for that
reason (``runs/clock_spine.rst``). The sign-off timing group passes
every functional and BIST item. It still misses one shift path
(``SCAN_EN`` to the ``SCE`` pin of ``u_core.u_spi_port.miso_q``), which is
listed in ``signoff/pending``.

What was not checked
--------------------

The crossings group on the last layout reports no scan path. It still fails
``reset/RST_N`` on the SPI frame registers (``u_core.u_spi_port.count_q``
and 75 more), which the RTL sets and an older pending row covers. No shift
simulation was run through the new chain order.
