Integration notes
=================

osoyoos-corr is delivered as a finished chip: the pad ring, the top logic, the three top memories and four hardened ``corr_lane`` instances. This page tells you what the hand-off holds, how the levels fit together, and what you must keep when you place the die in a package or change the flow.

Hand-off views
--------------

``make chip`` builds every view from a clean checkout. All files are written under ``build/``, which is never committed.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - chip GDS (pad ring, bond pads, lanes, memories)
     - ``build/osoyoos_corr/final.gds``
   * - chip layout as DEF
     - ``build/osoyoos_corr/final.def``
   * - chip netlist after synthesis
     - ``build/osoyoos_corr/synth/osoyoos_corr.v``
   * - lane GDS, DEF and netlist
     - ``build/corr_lane/final.gds``, ``final.def``, ``synth/corr_lane.v``
   * - lane abstract and timing views
     - ``build/corr_lane/views/corr_lane.lef``, ``corr_lane_slow.lib``, ``corr_lane_typ.lib``, ``corr_lane_fast.lib``
   * - constraints
     - ``constraints/osoyoos_corr_{func,shift,bist}.sdc``, ``constraints/corr_lane_{func,shift,bist}.sdc``
   * - parasitics and the sign-off netlist
     - written by ``make signoff`` under ``build/signoff/<level>/``

The lane's Liberty views are each written in a session with one corner loaded, from constraints without a driving cell, so that the fast view carries the fast clock-to-output delays.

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
