Integration notes
=================

osoyoos-corr is delivered as a finished chip: the pad ring, the top logic, the three top memories and four hardened ``corr_lane`` instances. This page tells you what the hand-off holds, how the levels fit together, and what you must keep when you place the die in a package or change the flow.

Hand-off views
--------------

``make chip`` builds both levels under ``build/``, which is never committed. ``make handoff`` then packs the views of the routed levels into ``build/handoff/``. It starts no step of the layout flow and fails when a routed database or final file is missing, so the hand-off always holds the layout that is in ``build/``. Run it after ``make chip`` and sign-off, on the same tree. It took 20 s from an empty folder.

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/handoff/``
     - made by
   * - chip GDS with seal ring and fill
     - ``osoyoos_corr.gds``
     - copy of ``build/osoyoos_corr/final.gds``
   * - lane GDS
     - ``corr_lane.gds``
     - copy of ``build/corr_lane/final.gds``
   * - chip abstract
     - ``osoyoos_corr.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the routed chip
   * - lane abstract
     - ``corr_lane.lef``
     - copy of ``build/corr_lane/views/corr_lane.lef``
   * - chip timing views
     - ``osoyoos_corr_slow.lib``, ``osoyoos_corr_typ.lib``, ``osoyoos_corr_fast.lib``
     - ``write_timing_model`` on the routed chip, one session a corner
   * - lane timing views
     - ``corr_lane_slow.lib``, ``corr_lane_typ.lib``, ``corr_lane_fast.lib``
     - copies of ``build/corr_lane/views/``
   * - netlists without supplies
     - ``osoyoos_corr.v``, ``corr_lane.v``
     - ``write_verilog``, physical-only cells left out
   * - netlists with supplies
     - ``osoyoos_corr_pg.v``, ``corr_lane_pg.v``
     - ``write_verilog -include_pwr_gnd``, every cell
   * - parasitics
     - ``<level>_slow.spef``, ``<level>_typ.spef``, ``<level>_fast.spef``
     - ``extract_parasitics`` and ``write_spef`` on the routed level, one session a corner
   * - constraints
     - ``sdc/<level>.sdc``, ``sdc/<level>_func.sdc``, ``sdc/<level>_shift.sdc``, ``sdc/<level>_bist.sdc``
     - copies of ``constraints/``
   * - pad list
     - ``pads.rst``
     - copy of ``doc/pads.rst``
   * - manifest
     - ``manifest.json``
     - ``flow/handoff_manifest.py``

The timing views of both levels are each written in a session with one corner loaded, from the ``func`` constraints without their driving cells, so that the fast view carries the fast delays. The chip's session loads the lane and bond pad views of the same corner and times the wires extracted from the routed chip. The clock-to-output arc from CORE_CLK to EPOCH starts at 5.62 ns in the slow view, 3.42 ns in the typical view and 2.32 ns in the fast view (first entry of each table). Note that ``write_timing_model`` leaves out exceptions that name ``-through`` or ``-to``, so the chip's views carry no 12 ns bound on BIST_DONE and SCAN_OUT.

The netlists without supplies leave out the cells that hold no logic: the row fill (``sg13g2_fill_1``, ``sg13g2_fill_2``), the pad ring fill (``sg13g2_Filler400``, ``sg13g2_Filler4000``) and the corner cells (``sg13g2_Corner``). The flow places no decap or tap cells. In these netlists the bond pads on supply pads are tied to ``1'b1`` or ``1'b0``. Use the netlists with supplies for anything that compares with the layout.

The parasitics come from the flow's own extraction with the platform's rules, which hold one nominal model. Sign-off extracts afresh, with the largest RC at the slow corner and the least at the fast one, and writes its files under ``build/signoff/<level>/parasitics/``. The three files of one level therefore carry the same nominal wires, apart from a few values near cell pins in the chip's files.

Each mode's constraints source the level's common file from their own folder, so keep the ``sdc/`` folder together. The lane's common file also sources ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, which comes with the sign-off installation and is not part of the hand-off.

The manifest lists every file with its size, SHA-256, the command that made it and the commit, marked ``-dirty`` when the tree holds uncommitted changes. ``make handoff`` fails when a view is missing or empty, when the folder holds a file that the manifest does not list, or when one of the consistency checks below fails. ``make handoff-case`` shows it failing on five spoilt copies: an empty pad list, a lane abstract with a renamed pin, a chip abstract one nanometre wider than its die, a chip netlist short of one instance and a fast chip view that is the slow one.

The figures below were measured by ``make handoff`` on commit 0b2706f, with uncommitted flow changes in the tree, and are recorded in the manifest's ``checks``.

.. list-table::
   :header-rows: 1

   * - check
     - osoyoos_corr
     - corr_lane
   * - LEF SIZE, GDS bounding box and DEF DIEAREA agree
     - 2392.74 x 2392.74 um
     - 1404.96 x 245.7 um
   * - LEF pins equal the ports of the netlist with supplies
     - 28, of which 4 supplies
     - 257, of which 2 supplies
   * - LEF signal pins equal the ports of the netlist without supplies
     - 24
     - 255
   * - instances of the netlist without supplies, against the DEF components less physical-only cells, master by master
     - 19,478 = 212,178 - 192,700
     - 7,556 = 28,585 - 21,029
   * - instances of the netlist with supplies, against the DEF components
     - 212,178
     - 28,585
   * - distinct timing views over the three corners
     - 3
     - 3
   * - SPEF lines of the typical and fast files that differ from the slow file
     - 42 and 42 of 1,150,270
     - none of 479,234

LVS compares the GDS with the netlist that sign-off writes from the routed layout (``build/signoff/<level>/layout/final.pg.v``), not with the hand-off netlists. The sign-off runs in ``build/`` at the time of these figures were partial and ran no LVS, so the LVS figure is to come from the whole sign-off run.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - CORE_CLK
     - held by case analysis
     - what is timed
   * - ``func``
     - 7.518 ns
     - TEST_MODE 0, SCAN_EN 0
     - all three clocks, the port budgets of the specification, crossings bounded by ``set_max_delay``
   * - ``shift``
     - 40 ns
     - TEST_MODE 1 (SCAN_EN free)
     - shift and capture on ``core_clk`` alone; the sample and SPI domains run from CORE_CLK through their test clock muxes
   * - ``bist``
     - 7.518 ns
     - TEST_MODE 0, SCAN_EN 0, the BIST enable register 1
     - the memories' BIST ports on the functional clock; functional memory controls blocked

Clocks and resets
-----------------

SAMPLE_CLK and SCLK are asynchronous to CORE_CLK and to each other. RST_N is asynchronous and must be low for at least 245 ns with CORE_CLK and SAMPLE_CLK running. TEST_MODE is static: tie it low on the application board. In TEST_MODE every reset synchronizer is bypassed to RST_N, so that a chain can be shifted with RST_N high and no domain is reset by the data in it.

Scan
----

There are four chains. Chain ``k`` runs from SCAN_IN[k] through a quarter of the top's flops and through lane ``k``'s chain to SCAN_OUT[k]. The chain lengths and their order are written by the flow to ``build/osoyoos_corr/scan.rpt``. A chain shifts at 25 MHz with TEST_MODE and SCAN_EN at 1. Lockup latches sit where a chain changes clock branch.

Power
-----

The core runs at 1.2 V (1.08 V at the slow corner) on VDD and VSS, and the I/O at 3.3 V on IOVDD and IOVSS. Ten VDD and ten VSS pads feed the core ring, spread over all four sides as the pad list gives. The static drop budget is 2.0% from the pads to the lane pins and top cells, and 1.0% inside each lane.

Pads
----

The 56 pads are 14 a side, counted from the lower-left corner: the west side from south to north, the north side from west to east, the east side from north to south and the south side from east to west. ``doc/pads.rst`` lists them with their bond-pad centres, written from the chip DEF by ``flow/pad_list.py``.
