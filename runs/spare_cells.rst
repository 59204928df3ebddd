Spare cells
===========

Release 1.3 puts spare cells into the base layers of the lane and the chip, as planned in ``doc/specification.rst`` (Spare cells). The figures below come from the layouts that ``make chip`` built in one working tree on 2026-12-26 with the flow of commit 0e7dab4, and from whole sign-off runs of them with ``--record``; they are not a release run. Release 1.2's figures come from its release run (``runs/release_1.2.rst``).

The layouts that followed, with the lanes' grid of TopMetal1 straps, are recorded in ``runs/lane_grid.rst``.

The first layout with spares placed the clusters before the timing-driven placement and held them only after legalization, so the cells drifted up to 608 um from their points (DR SP-1). The flow now legalizes every spare at its point as soon as it is added and holds it there, and the placement stage fails where a cluster spreads beyond 60 um (50 um in the lane).

Count and mix
-------------

.. list-table::
   :header-rows: 1

   * - level
     - plan
     - layout
   * - top
     - 4 register and 19 general clusters, 780 cells, 31 flops
     - 23 clusters, 780 cells, 31 flops (``build/osoyoos_corr/spares.rpt``)
   * - each lane
     - 1 register and 6 general clusters, 230 cells, 9 flops
     - 7 clusters, 230 cells, 9 flops (``build/corr_lane/spares.rpt``)

Every cluster holds its mix as planned, checked by the placement stage (a cluster with another count of cells fails it). The grid gave 12 open points at the top (the west channel beside the lanes and the top region, two of them in the gaps between the top memories) and 4 in a lane (east of the memory band; the 8 points over the memories are not open, so the band has only the sequencer's and the dump's clusters).

Spread of the clusters on the placed layout (Manhattan distance of each cell from its point):

.. list-table::
   :header-rows: 1

   * - level
     - mean of the clusters' means (um)
     - largest (um)
   * - top
     - 12.3
     - 56.9 (``c7`` at the parameter memory's read registers, in the 40 um band below the memory)
   * - lane
     - 10.1
     - 25.6

Distance from each register to the nearest cluster's center (``flow/spare_distance.py`` on the routed DEFs):

.. code-block:: text

   # build/osoyoos_corr/final.def: 23 clusters
   group                    registers  median     p90     max
   all                           2655     114     191     307
   register file                  309      81     141     217
   SPI                            158     106     168     198
   epoch timer                     81     143     179     193
   # build/osoyoos_corr/final.def: 4 clusters holding sg13g2_nand3b_1 (the register clusters)
   register file                  309      98     224     737
   # build/corr_lane/final.def: 7 clusters
   all                           1377     105     216     381
   sequencer                      101      74     155     206
   dump                           119      98     190     220

Area, utilization and leakage
-----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - layout
   * - spare area, top / each lane (um2)
     - 9,038 / 2,665
     - 9,038 / 2,665
   * - spare share of the core
     - 0.71%
     - 0.71%
   * - starting utilization with scan flops
     - 52.85% without spares, 53.56% with them
     - as planned (the floorplan is sized before the spares)
   * - final utilization
     - 
     - 58.64% (release 1.2: 57.84%), ``make utilization``
   * - spare leakage, top / each lane, typ / slow
     - 115 / 469 nW and 34 / 139 nW
     - lane: 0.033 uW in sign-off's power run (``flow/spare_power.py``)

Timing and clock figures
------------------------

Whole sign-off runs with ``--record`` of the lane (SIGNOFF PASS, 29 groups) and the ECO chip made on the new chip (SIGNOFF PASS, 31 groups), against release 1.2's run:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - this layout
   * - lane setup / hold slack
     - +0.462 / +0.100 ns
     - +0.246 / +0.085 ns
   * - lane clock power, workload power
     - 1.043, 6.342 mW
     - 1.112, 6.479 mW
   * - lane spare flops' clock share (``flow/spare_power.py``)
     - 
     - 0.081 mW (the flops 0.052, their share of the leaves 0.030)
   * - ECO chip setup / hold slack
     - +0.358 / +0.019 ns
     - +0.302 / +0.067 ns
   * - ECO chip top clock power, workload power
     - 2.275, 29.54 mW
     - 2.646, 30.73 mW
   * - top spare flops' clock share
     - 
     - 0.269 mW (the flops 0.177, their share of the leaves 0.093; 11 leaf buffers drive only spare flops)
   * - chip clock power (top and four lanes)
     - 6.45 mW
     - 7.09 mW, against 6.45 + 0.59 mW of the spare flops' share: over by 0.05 mW

``make flat-timing`` on the ECO chip (the chip's clocks) fails on this layout, so the layouts are not a release candidate:

.. code-block:: text

   core_clk.skew func slow: 0.651 ns against <= 0.6 (7959 sinks from CORE_CLK)
   u_core.u_param_ram.u_macro.clock_lead func slow: 0.354 ns against 0.3 within 0.02
   u_core.u_epoch_ram0.u_macro.clock_lead func slow: 0.336 ns against 0.3 within 0.02
   u_core.u_epoch_ram1.u_macro.clock_lead func slow: 0.343 ns against 0.3 within 0.02
   u_core.u_lane0/u_acc_ram.u_macro.setup_out func slow: 0.345 ns against >= 0.4
   u_core.u_param_ram.u_macro.clock_lead_fast func fast: 0.125 ns against 0.174 within 0.02

The latest sinks are the parameter memory's 64 read registers behind its capture gate, at 3.055 ns against the top's median of 2.757 ns: their gate's tree took five levels. Cluster ``c7`` stands in the 40 um band between that memory and the top's logic, where the read registers lie, and holds 28 cells there from the first placement on; the lanes' dump clusters stand likewise near the accumulator memory's read registers, whose read path fell to 0.345 ns. ``make test-release`` fails too: at the slow corner the lanes' recovery from TEST_MODE's release is -0.265 to -0.507 ns, at the sequencer's ``slot_start_q``, whose reset now comes later inside the lane (the flow's bound assumed the lane's own path of release 1.2, 2.8 ns; ``::reset_feed(lane_release_path)``), and the simulation with the layout's delays (``make sdf-sim``) passed on the same ECO chip. ``scan-sim``, ``xcheck``, ``xcheck-gates`` and ``current-density`` passed on it. The spares anchored at the memories' read registers and at the sequencer are therefore the first things to move, and the memory leads and clock offsets are to be measured again on the layout that follows.

What failed or went unchecked
-----------------------------

- The flat clock skew (0.651 ns), the top memories' leads and the lanes' accumulator read paths miss on this layout (above), and the chip's clock power is 0.05 mW over release 1.2's plus the spare flops' share; the chip's hold slack is +0.067 ns at the fast corner, short of release 1.1's +0.080 ns.
- The chip's own whole sign-off with ``--record`` is not usable: it ran beside the lane's, whose folder it read while that run rewrote it, so its LVS item of the lane stopped, the levels check found no judgement of the lane's GDS, and its workload power came out at 4.71 mW without the lanes. Its DRC also reported 8,192 Metal1 pin markers off the 5 nm grid near (1404, 1341) um, which the ECO chip's DRC, on the same lanes and top, did not; this was not traced. Its figures were not recorded. Setup (+0.302 ns) and hold (+0.102 ns at the fast corner) passed in it. The ECO chip, this chip with SAMPLE_LOST, signed off with SIGNOFF PASS.
- The lane's setup slack fell from +0.462 to +0.246 ns. The register cluster sits at the center of the sequencer's registers and the general ones over the dump, held from the first placement on, so the timing-driven placement places the sequencer's and the dump's logic around them. The slack still passes; no other place for the clusters was tried.
- The grid does not guarantee that every row lies within a set distance of a cluster (the worst register of the top lies 307 um from one); a grid by rows was not built (DR SP-2).
- No spare flop is on SCLK or SAMPLE_CLK, so a change in those domains needs new base layers (DR SP-3).
- The lane's clock leaves are at the fanout limit of 8, so a lane change takes a clock pin one level above the leaves (DR SP-5); this was not tried on a lane.
