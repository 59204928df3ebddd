TEST_MODE's release of the tracking reset
=========================================

The chip bench's BIST test (``run_test_release`` in ``tb/osoyoos_corr_tb.sv``)
holds the lanes with TRACK_RESET, raises TEST_MODE at the falling edge of
CORE_CLK near the lanes' first write of March element 4, and sweeps that
change over six cycles; at every step all four lanes must give the same
fail map. The specification (Test, "TEST_MODE and the resets") asks that
every register behind the tracking reset's bypass leaves reset on one edge.
No mode times that release: every mode holds TEST_MODE by case analysis.

Failure on the candidate of release 1.2
---------------------------------------

``make sdf-sim`` on the layouts of commit 74e4d1c (the candidate recorded in
``runs/release_1.2.rst``) failed the BIST run at the slow corner: with
TEST_MODE raised at cycle 1671 of BIST, lane 0's two memories failed where
the other lanes' passed (fail map ``00000000011``). The reset intervals that
the simulation writes for every flop (``build/checks/sdf/slow/bist.resets``)
gave, for that step, the release of each lane's 215 registers after the
change of TEST_MODE at its pin:

.. list-table::
   :header-rows: 1

   * - lane
     - first register
     - last register
     - BIST collar's write strobe register
   * - 3
     - 3.444 ns
     - 5.667 ns
     - 4.688 ns
   * - 2
     - 4.095 ns
     - 6.319 ns
     - 5.340 ns
   * - 1
     - 4.397 ns
     - 6.621 ns
     - 5.642 ns
   * - 0
     - 5.151 ns
     - 7.376 ns
     - 6.397 ns

The lanes' clock reaches these registers about 2.23 ns after the CORE_CLK
pin at the slow corner, so the rising edge after the change stands about
5.99 ns after it: lane 0's collar left reset after that edge, the other
lanes' before it, and lane 0 missed the write. Timing of the same path (the
``sta`` timer on sign-off's netlists and parasitics, no derates) gave the
cause: the repair on the placement had strung the four lanes' ``rst_n`` pins
along one chain of ten buffers from the tracking reset's bypass, lane 3
first and lane 0 last (1.70 to 3.07 ns from the bypass), and their
``test_mode`` pins along a second chain through the top's reset and clock
muxes (four buffers and inverters). Inside each lane the release runs through
the lane's own bypass and a chain of buffers for a further 2.8 ns to the
latest register.

The check
---------

``make test-release`` (``checks/test_release.tcl``) reads the mode ``bist``'s
constraints on flat timing of both levels with sign-off's netlists and
parasitics, frees TEST_MODE, and times every path from it through
``u_core.u_track_reset_sync.u_bypass/X`` to a register's reset pin: recovery
with TEST_MODE changed at the falling edge of CORE_CLK, removal with it
changed a quarter period earlier, with the mode's derates and uncertainty,
at the slow and fast corners. It fails where a slack of the lanes or the top
is negative, where a group has no timed register, or where a driver is not
annotated. ``make test-release-case`` changes TEST_MODE at the rising edge
itself and must fail every lane.

On the candidate's layouts (commit 74e4d1c, sign-off's netlists and
parasitics of its release run) the check failed, as the simulation did:

.. list-table::
   :header-rows: 1

   * - group
     - recovery slack, slow
     - recovery slack, fast
   * - lane 0
     - -2.598 ns
     - +1.249 ns
   * - lane 1
     - -1.806 ns
     - +1.529 ns
   * - lane 2
     - -1.473 ns
     - +1.657 ns
   * - lane 3
     - -0.789 ns
     - +1.917 ns
   * - top (425 registers)
     - +0.515 ns
     - +2.461 ns

The latest register in every lane is ``u_sequencer.slot_start_q``.

The fix
-------

The chip's route stage ends with a step of its own
(``flow/osoyoos_corr/reset_feed.tcl``, settings ``::reset_feed`` in
``flow/osoyoos_corr/setup.tcl``), on the routed database: each of the two lane
pins gets a feed, a buffer beside the tracking reset's bypass driving a trunk
to a buffer in the west channel at the middle of the four lane pins, which
drives the pins and their antenna diodes. Only the changed nets are routed
again, with every other cell locked. Each change below was made on the
candidate's chip (lane unchanged) and judged with sign-off's parasitics
(``signoff run --only parasitics,slack,clocks,electrical,power``) and the
check; the figure is the least recovery slack of the lanes at the slow
corner.

.. list-table::
   :header-rows: 1

   * - step
     - change
     - lanes' recovery slack, slow
   * - 1
     - ``rst_n`` feed (``sg13g2_buf_8`` root, ``sg13g2_buf_16`` branch)
     - -0.280 to -0.222 ns: the lanes within 0.06 ns of each other, the
       late path now through the lanes' ``test_mode`` chain
   * - 2
     - ``test_mode`` feed from the TEST_MODE pad, its trunk also driving the
       bypass's select
     - -0.121 to -0.088 ns
   * - 3
     - the bypass's select on a ``sg13g2_buf_4`` of its own, off the trunk's
       load
     - -0.033 to -0.002 ns
   * - 4
     - a ``sg13g2_buf_16`` at the pad, taking the pad's net of 1.4 mm, which
       the pad's output drove with a slew of 0.74 ns
     - +0.163 to +0.193 ns

Step 3's first run named the select buffer and its net alike, and
sign-off's parasitics and power groups failed on it (the netlist reader
refused a cell with a net's name); the net was renamed and the step run
again. Sign-off's setup slack of the chip was +0.370 ns before step 1 and
+0.359, +0.352, +0.360 and +0.358 ns after the four steps (``runs/runs.csv``).

Step 4 is the committed flow of release 1.2 (commit c5b65f4): its release run built the same chip DEF, byte for byte, and repeated the figures below in its own ``make test-release``, ``make sdf-sim`` and ``make flat-timing`` (``runs/release_1.2.rst``). The route stage removes two buffers that then
drive nothing (``load_slew3151`` of the old ``rst_n`` chain and
``rebuffer464`` of the old ``test_mode`` chain) and reroutes 14 nets. On its
layout:

- ``make test-release``: PASS. Recovery slack of the lanes +0.163 to
  +0.193 ns at slow and +2.147 to +2.169 ns at fast, the top +0.853 and
  +2.516 ns; removal slack at least +1.419 ns (lanes) and +0.645 ns (top).
- ``make test-release-case``: the check failed every lane (recovery
  -3.566 to -3.596 ns at slow), as it must.
- ``make sdf-sim``: BIST at slow: the sweep gave fail map ``00000000000`` at
  cycles 1669 to 1671 and ``00011111111`` at 1672 to 1674, BENCH PASS.
- Sign-off's partial run: chip setup +0.358 ns, hold +0.019 ns, workload
  power 29.541 mW, electrical and clock groups passed.
- ``make flat-timing``: insertion 2.825 ns and skew 0.415 ns as before; the
  reroute moved 1,698 of the 8,183 clock sinks' arrivals by 1 to 4 ps, and
  the shift group's median by 3 ps to -0.021 ns against the 0.02 ns trim
  tolerance (listed in ``signoff/pending``); the epoch memory 1's lead came
  inside its tolerance.

The ECO chip, made by its script on this routed chip, keeps the feeds:
``make test-release`` passed on it (lanes +0.162 to +0.192 ns at slow),
``make sdf-sim`` with the patched bench passed BIST at both corners, and
``make flat-timing`` gave the shift group -0.022 ns (listed) with the epoch
memories' leads inside their tolerance.

The lane's inner path (2.8 ns from its ``rst_n`` pin to
``u_sequencer.slot_start_q`` at slow) is the lane layout's, unchanged in this
release; it leaves 0.16 ns of the margin.

The lane's share, bounded in the lane
-------------------------------------

On the layouts of ``runs/grid_clock_trees.rst`` the check failed again in
all four lanes (recovery -0.123 to -0.040 ns at slow): the chip's feeds met
their bound with 0.40 ns to spare, but the lane's own path from ``rst_n`` to
its latest register had grown to 3.47 ns, through a chain of nine buffers
that repair by fanout and load had built on its reset net, against the
2.80 ns that the bound leaves it. The lane's constraints now hold that share
in scan shift (``constraints/corr_lane.sdc``), and the lane's clock stage
builds its reset tree in three levels in place of the chain
(``flow/corr_lane/reset_tree.tcl``, ``runs/reset_and_express_trees.rst``).
The lane of this state keeps 0.613 ns of slack on that bound in sign-off's
scan-shift mode at slow (its whole sign-off run), and on the chip of this
state ``make test-release`` passes with the lanes' recovery at +1.051 to
+1.362 ns at slow and +2.495 to +2.657 ns at fast, the top's at +0.792 and
+2.515 ns (build 6 of ``runs/reset_and_express_trees.rst``).
