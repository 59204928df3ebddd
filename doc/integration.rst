Integration notes
=================

osoyoos-corr is delivered as a finished chip: the pad ring, the top logic, the three top memories and four hardened ``corr_lane`` instances. This page tells you what the hand-off holds, how the levels fit together, and what you must keep when you place the die in a package or change the flow. For the board and the tester it gives the supplies, the reset, the clocks and port budgets that sign-off assumed, and how each mode is entered and left.

Hand-off views
--------------

``make chip`` builds both levels under ``build/``, which is never committed. ``make handoff`` then packs the views of the routed levels into ``build/handoff/``. It starts no step of the layout flow and fails when a routed database or final file is missing, so the hand-off always holds the layout that is in ``build/``. Run it after ``make chip`` and sign-off, on the same tree. It took 20 s from an empty folder. The release record ``runs/release_1.0.rst`` names the run and the commit that built each view.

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
     - one ``extract_parasitics`` of the routed level, its capacitance scaled for each corner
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

The parasitics are the ones that every timing view of the hand-off was written from. The flow extracts each routed level once, with the platform's rules file (the one sign-off reads) and the via resistances of the technology LEF, and gives the pad nets that abut no wire capacitance. Each corner's file is that extraction with its capacitance unit scaled as sign-off scales its corners: 1.12 at slow, 1.0 at typical and 0.88 at fast, with resistance nominal. The lane's views and the chip's views were written in one session a corner on these files. Sign-off extracts afresh in the same way and keeps its files under ``build/signoff/<level>/parasitics/``; the manifest gives each hand-off file's total capacitance against sign-off's file of the same corner.

Each mode's constraints source the level's common file from their own folder, so keep the ``sdc/`` folder together. The lane's common file also sources ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, which comes with the sign-off installation and is not part of the hand-off.

The manifest lists every file with its size, SHA-256, the command that made it and the commit, marked ``-dirty`` when the tree holds uncommitted changes. ``make handoff`` fails when a view is missing or empty, when the folder holds a file that the manifest does not list, or when one of the consistency checks below fails. ``make handoff-case`` shows it failing on six spoilt copies: an empty pad list, a lane abstract with a renamed pin, a chip abstract one nanometre wider than its die, a chip netlist short of one instance, a fast chip view that is the slow one and a fast lane SPEF at the nominal capacitance scale.

The figures below were measured by ``make handoff`` on commit 0b2706f, with uncommitted flow changes in the tree, and are recorded in the manifest's ``checks``. Release 1.0.1's manifest (commit c3a92c4) passed the same checks and gives its SPEF totals against sign-off's files: +0.9% at the chip and +2.3% at the lane at every corner (``runs/release_1.0.1.rst``).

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
     - 42 and 42 of 1,150,270 (64 and 70 of 1,268,002 at release 1.0.1)
     - none of 479,234 (45 and 48 of 549,528 at release 1.0.1)

LVS compares the GDS with the netlist that sign-off writes from the routed layout (``build/signoff/<level>/layout/final.pg.v``), not with the hand-off netlists. The sign-off runs in ``build/`` at the time of these figures were partial and ran no LVS, so the LVS figure is to come from the whole sign-off run.

Release 1.1, the ECO chip
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 adds the SAMPLE_LOST interrupt (:doc:`interface`, Sample loss) as an ECO on the routed chip of release 1.0.1. The lanes, their views, the pad ring, the die and every kept cell's place are those of release 1.0.1; only the top's netlist, routing and fill change. ``make eco-handoff`` packs the same views as ``make handoff`` into ``build/handoff_eco/``, with the chip's GDS, netlists, abstract, timing views and SPEF taken from the ECO's routed database (``build/eco/osoyoos_corr/``) and its parasitics checked against the ECO's sign-off run. The lane's files there equal those of ``build/handoff/``. The ECO chip's ports, pins and timing budgets are unchanged, so an integration that takes release 1.0.1 takes release 1.1 with new views and no other change. A host detects release 1.1 by writing IRQ_ENABLE bit 5 and reading it back.

Release 1.3, the metal-only chip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.3 both levels carry spare cells in their base layers (:doc:`specification`, Spare cells). The product chip is the ECO chip of that release, with SAMPLE_LOST made again on the new layout. The POLARITY register (:doc:`interface`, Pin polarity) is then made on the product chip on metal and via layers alone: spare cells are rewired where they stand, no cell is added, removed, moved or resized, and the front-end layers, Cont, TopVia1, TopMetal1, TopVia2 and TopMetal2 are those of the product chip, fill included. The change may alter Metal1 to Metal5 and Via1 to Via4 with their fill; ``make metal-xor`` compares the two GDS files layer by layer and fails on any other difference.

``make metal-handoff`` packs the metal-only chip's views into ``build/handoff_metal/`` as ``make eco-handoff`` does for the product chip, with ``masks.txt`` beside them, which names each mask that the change alters from the XOR and states that every other mask is the product chip's. At the pins the change alters only the levels of IRQ and EPOCH, and only after the host writes POLARITY; ports, pins, pad order and timing budgets are those of the product chip. The CORE_CLK to EPOCH arc passes one more gate after the pin register. On a board with active-low pins, IRQ and EPOCH are active from RST_N until the host writes POLARITY, and the pads have no enable that could hide this. A host tells the metal-only chip from every other by ID's revision field (0x0002).

Supplies and pads
-----------------

The core runs at 1.2 V on VDD and VSS, and the I/O ring at 3.3 V on IOVDD and IOVSS. Sign-off times the chip at the three corners of the kit's I/O Liberty files that ``signoff/osoyoos_corr.toml`` names.

.. list-table::
   :header-rows: 1

   * - corner
     - VDD
     - IOVDD
     - temperature
   * - slow
     - 1.08 V
     - 3.0 V
     - 125 C
   * - typical
     - 1.2 V
     - 3.3 V
     - 25 C
   * - fast
     - 1.32 V
     - 3.6 V
     - -40 C

The 56 pads are 14 a side, counted from the lower-left corner: the west side from south to north, the north side from west to east, the east side from north to south and the south side from east to west. Ten VDD and ten VSS pads feed the core ring, and six IOVDD and six IOVSS pads feed the I/O ring. They are spread by side as below (``doc/pads.rst``, Pin order). Note that the east side has no VSS pad.

.. list-table::
   :header-rows: 1

   * - side
     - VDD
     - VSS
     - IOVDD
     - IOVSS
   * - west
     - 2
     - 3
     - 1
     - 1
   * - north
     - 2
     - 2
     - 2
     - 2
   * - east
     - 1
     - 0
     - 1
     - 1
   * - south
     - 5
     - 5
     - 2
     - 2
   * - total
     - 10
     - 10
     - 6
     - 6

Every pad is a cell of the kit's I/O library with a 70 x 70 um bond pad (``bondpad_70x70``) outside it.

.. list-table::
   :header-rows: 1

   * - cell
     - pins
     - pads
   * - ``sg13g2_IOPadIn``
     - CORE_CLK, RST_N, SAMPLE_CLK, I[1:0], Q[1:0], SCLK, CS_N, MOSI, TEST_MODE, SCAN_EN, SCAN_IN[3:0]
     - 16
   * - ``sg13g2_IOPadOut16mA``
     - MISO, IRQ, EPOCH, BIST_DONE, SCAN_OUT[3:0]
     - 8
   * - ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``
     - VDD, VSS
     - 10 each
   * - ``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``
     - IOVDD, IOVSS
     - 6 each

Sign-off loads every output with 10 pF of board and drives every input from a cell of the strength of ``sg13g2_buf_4`` (``[[timing.port]]`` in ``signoff/osoyoos_corr.toml``, ``set_load`` and ``set_driving_cell`` in ``constraints/osoyoos_corr.sdc``). Into 10 pF the output pad takes about 4.2 ns at the slow corner, the figure in the EPOCH and IRQ budget of the specification (Floorplan and clocking). The 10 pF lie above the capacitance limit in the output pad's Liberty, though inside its delay tables, so a heavier board load has not been timed.

``doc/pads.rst`` lists every pad with its bond-pad centre, its lead and its wire length, and ``doc/bond_diagram.png`` draws the bonds. Because the specification gives no package, both assume a 56-lead QFN of 7 x 7 mm with a 0.4 mm lead pitch, a 4.5 x 4.5 mm exposed paddle and 25 um gold wire, and the project sets its own limit of 3.0 mm on each wire's length in the package plane (``doc/pads.rst``, Package). The 56 wires run from 2013 um (lead 8) to 2703 um (lead 43), and the die leaves 1054 um of paddle on each side. In the previously assumed 8 x 8 mm body 24 wires would be over the limit, the longest at 3513 um (``make pads-case``). These figures come from ``make pads`` at commit 2876b16 on the routed DEF of release 1.0, and ``make pads`` fails when any wire is over the limit or the die leaves less than 200 um of paddle. Check them against the assembly drawing and the wire rules of the package you choose.

The static drop budget is 2.0% from the pads to the lane pins and top cells, and 1.0% inside each lane. Sign-off gives 29.77 mW for the workload at the typical corner (``runs/chip_signoff.rst``).

Power-up and reset
------------------

Bring up the supplies with RST_N low, CS_N high and TEST_MODE low. Then start CORE_CLK and SAMPLE_CLK, and keep RST_N low for at least 245 ns (4 SAMPLE_CLK cycles) with both running (``doc/interface.rst``, Resets). SCLK may run during the reset. RST_N does not clear the SPI frame logic, which only CS_N high clears, so the host must hold CS_N high whenever RST_N is low.

RST_N is asynchronous. It resets every domain at once, and each domain's reset synchronizer (``rtl/reset_sync.sv``, two flops) releases it on the domain's own clock. The lanes sit behind the tracking synchronizer and have one of their own, so they need two edges more.

.. list-table::
   :header-rows: 1

   * - domain
     - synchronizer
     - clock
     - released at, after RST_N rises
   * - register file, block receiver and issue, memory wrappers, BIST controller
     - ``u_core_reset_sync``
     - CORE_CLK
     - the 2nd rising edge
   * - epoch timer, dump stage, vector engine
     - ``u_track_reset_sync``
     - CORE_CLK
     - the 2nd rising edge
   * - lanes
     - ``u_track_reset_sync``, then ``u_reset_sync`` in each lane
     - CORE_CLK
     - the 4th rising edge
   * - sample capture
     - ``u_sample_reset_sync``, ``u_capture_reset_sync``
     - SAMPLE_CLK
     - the 2nd rising edge
   * - SPI domain
     - ``u_spi_reset_sync``
     - SCLK
     - the 2nd rising edge, within the first frame
   * - SPI frame logic
     - none
     - CS_N
     - when CS_N falls

The whole core side is therefore out of reset 4 core cycles (30 ns) after RST_N rises, and the sample side after 2 sample cycles (122 ns). You can start the first frame as soon as RST_N is high, because its request reaches the core only at the 24th SCLK edge. TRACK_RESET and CAPTURE_RESET have their own minimum lengths, given in ``doc/interface.rst`` (Resets).

The testbench (``power_on`` in ``tb/osoyoos_corr_tb.sv``) brings the chip up in two steps:

1. TEST_MODE goes high, RST_N is low for 100 ns and rises, and 100 ns later TEST_MODE goes low.
2. SCLK gives four cycles with CS_N high, and after 200 ns RST_N is low for 300 ns. The first frame, a read of ID, follows 100 ns later.

Every later reset in the bench is 245 ns long. The first step is there for the simulator, which starts from random register values and clears an asynchronous reset only on an edge (``runs/lane_signoff.rst``). With TEST_MODE high, RST_N reaches every domain and lane directly. The board needs only the second step. The bench fails when RST_N falls with CS_N low or CS_N falls with RST_N low.

Clocks and port timing
----------------------

The three clocks are asynchronous to each other. The constraints give each a 50% duty cycle, and 0.225 ns of setup and 0.05 ns of hold uncertainty (``constraints/osoyoos_corr.sdc``).

.. list-table::
   :header-rows: 1

   * - pin
     - function and BIST
     - scan shift and capture
   * - CORE_CLK
     - 7.518 ns (133.0 MHz)
     - 40 ns (25 MHz)
   * - SAMPLE_CLK
     - 61.095 ns (16.368 MHz)
     - a tester input, the domain runs on CORE_CLK
   * - SCLK
     - 40 ns (25 MHz) at most, SPI mode 0, most significant bit first
     - a tester input, the domain runs on CORE_CLK

Sign-off times the ports in function and BIST mode against the budgets below (``constraints/osoyoos_corr.sdc``, ``signoff/osoyoos_corr.toml`` and ``signoff/osoyoos_corr.limits.toml``). Each time counts from the clock edge at its pad, so the clock insertion inside the chip is part of the output budgets.

.. list-table::
   :header-rows: 1

   * - pins
     - reference
     - budget
   * - I[1:0], Q[1:0]
     - SAMPLE_CLK rising
     - change from 3.0 to 27.0 ns after the edge, taken at the next rising edge
   * - MOSI, CS_N
     - SCLK rising
     - change from 0 to 20.0 ns after the edge, taken at the next rising edge
   * - MISO
     - SCLK
     - launched at the falling edge, valid 8.0 ns before the next rising edge, where the host takes it
   * - EPOCH, IRQ
     - CORE_CLK rising
     - at most 12 ns from pad to pad into 10 pF
   * - BIST_DONE, SCAN_OUT[3:0]
     - CORE_CLK rising
     - at most 12 ns (``set_max_delay``), not in the chip's timing views
   * - SCAN_IN[3:0]
     - CORE_CLK rising
     - change from 25% to 50% of the period (1.88 to 3.76 ns), the tester budget
   * - RST_N, TEST_MODE
     - none
     - asynchronous and static

Inside the chip, the clock insertion from the CORE_CLK pad to any flop, latch or SRAM must be at most 3.5 ns (specification, Floorplan and clocking), and the skew over all of them at most 0.6 ns. ``make flat-timing`` judges both across the two levels in every mode at the slow and fast corners (``checks/flat.mk``), with the skew budget's 0.50 ns, the trim of each level's register median and of each SRAM's lead, and the registers behind the clock muxes in scan shift as a group of their own. ``runs/clock_tree.rst`` gives the figures of the released layouts, and ``runs/clock_skew.rst`` those of releases 1.0 to 1.1.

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

Function
~~~~~~~~

On the application board, tie TEST_MODE, SCAN_EN and SCAN_IN[3:0] low and leave SCAN_OUT[3:0] open. After the reset you load the parameter memory, set up the channels and start the capture as ``doc/interface.rst`` (Normal operation) describes.

Scan
~~~~

Run CORE_CLK at 25 MHz and set TEST_MODE to 1 for the whole scan session. TEST_MODE does the following:

- The clock muxes at the roots of the sample and SPI domains (``u_sample_clock_mux``, ``u_spi_clock_mux``) pass CORE_CLK in place of SAMPLE_CLK and SCLK.
- Every reset synchronizer, TRACK_RESET and CAPTURE_RESET are bypassed to the raw RST_N, so that shifting a chain never resets a domain.
- The SPI frame logic is cleared by RST_N in place of CS_N.

Every register then runs on CORE_CLK, and RST_N alone resets it, at once. Hold RST_N high while you shift and capture. Set SCAN_EN to 1 to shift. SCAN_EN also opens every clock gate through its test enable (``rtl/clock_gate.sv``). Each rising CORE_CLK edge moves the chains one place. Set SCAN_EN to 0 for the capture cycles, which the ``shift`` constraints time at the same 40 ns.

To leave scan, set SCAN_EN and TEST_MODE to 0, bring CORE_CLK to 133 MHz and give the reset of the previous section. Pulse RST_N after every change of TEST_MODE, because the clock muxes are plain multiplexers (``rtl/clock_mux.sv``) and can cut a clock pulse short while the clocks run.

With TEST_MODE at 1 and SCAN_EN at 0 the whole chip also works on CORE_CLK alone. The bench's ``test=bist`` run uses this to capture samples and to make an SPI read and a write, each frame started by an RST_N pulse with CS_N high (``run_test_mode`` in ``tb/osoyoos_corr_tb.sv``).

Memory BIST
~~~~~~~~~~~

BIST runs under function conditions, with TEST_MODE and SCAN_EN low and CORE_CLK at 133 MHz. Keep TRACK_RESET at 0 and TEST_MODE low during a run. TRACK_RESET during a run holds the lanes' BIST collars in reset, so that the lanes' memories go untested and the run can still report a pass; where the reset ends inside the run, as when TEST_MODE lifts it, the lanes' memories fail (the bench's ``test=bist`` run shows the latter). You start BIST with a write of 1 to bit 0 of the BIST register (0x0009). A start is ignored while BIST runs or while TRACK_RESET is 1. STATUS (0x0007) bit 1 is set while BIST runs.

The run takes about 2,600 core cycles against the specification's limit of 20,000 (2,573 in the bench run ``test=bist``). When it ends, BIST_DONE rises and stays high until the next start or RST_N, and IRQ_STATUS bit 3 is set, which raises IRQ when IRQ_ENABLE bit 3 is set. Then read the BIST register.

.. list-table::
   :header-rows: 1

   * - bits
     - meaning
   * - 0
     - running
   * - 1
     - done
   * - 2
     - pass
   * - 26..16
     - fail map, one bit a macro: lane ``k``'s state memory ``2k`` and accumulator memory ``2k+1``, the parameter memory 8, the epoch memories 9 and 10

Every start halts tracking, whether it was running or not, and blocks the functional accesses to the memories. STATUS bit 2 shows the halt. The memory contents afterwards are undefined. To leave BIST, write TRACK_RESET (CONTROL bit 4) to 1 and then to 0, and load the parameter memory and set up the channels again as after RST_N. RST_N also ends the halt and clears BIST_DONE.

Scan test timing
----------------

The tester timing in scan shift comes from ``[[timing.port]]`` in ``signoff/osoyoos_corr.toml`` and the tester budgets of ``constraints/osoyoos_corr.sdc``. Sign-off times shift and capture against it at 40 ns. Every time counts from the rising CORE_CLK edge at its pad.

.. list-table::
   :header-rows: 1

   * - pins
     - level or time after CORE_CLK rises
   * - TEST_MODE, RST_N
     - 1, static
   * - SCAN_EN, SCAN_IN[3:0], SAMPLE_CLK, I[1:0], Q[1:0], SCLK, MOSI, CS_N
     - driven from 10 to 20 ns (25% to 50% of the period)
   * - SCAN_OUT[3:0], MISO, EPOCH, IRQ, BIST_DONE
     - strobed from 30 to 40 ns (the last 25% before the next rising edge)

There are four chains. Chain ``k`` runs from SCAN_IN[k] through a quarter of the top's flops and through lane ``k``'s chain to SCAN_OUT[k]. Lockup latches sit where a chain changes clock branch, and they add no cycle. The bit taken at one rising edge appears at SCAN_OUT[k] after L - 1 further rising edges, where L is the chain length. ``u_spi_port.miso_q`` takes the falling SCLK edge and is kept out of the chains.

.. list-table::
   :header-rows: 1

   * - chain
     - SCAN_IN pad
     - SCAN_OUT pad
     - top flops
     - lane flops
     - length
   * - 0
     - 42
     - 41
     - 664
     - 1,377
     - 2,041
   * - 1
     - 40
     - 39
     - 664
     - 1,377
     - 2,041
   * - 2
     - 37
     - 36
     - 663
     - 1,377
     - 2,040
   * - 3
     - 35
     - 34
     - 664
     - 1,377
     - 2,041

The lengths come from the scan reports of the routed levels (``chain<k>_top_flops`` in ``build/osoyoos_corr/scan.rpt`` and ``chain_length`` in ``build/corr_lane/scan.rpt``), through which ``make scan-sim`` shifted a random pattern on the routed netlists (``doc/design_review.rst``, DR-7). A new layout can change them, so take them from the reports of the build that you release.

The scan bench (``tests/scan/scan_tb.sv``) does not use the tester timing. It changes SCAN_IN at the falling edge, takes SCAN_OUT 1 ns before it and gives every flop a 1 ns delay (``tests/scan/shift_delays.sdf``). It shows that each chain shifts. The tester timing is checked by static timing in the ``shift`` mode only.

Open items
----------

The following is not covered by the hand-off or its checks:

- The bond pad's 0.1 pF is an estimate from its 70 x 70 um Metal2 plate, since the kit has no timing view of it (``flow/flow.mk``). Every port is timed with it.
- The package sizes and the 3.0 mm wire limit in ``doc/pads.rst`` are assumed, not taken from a leadframe drawing or an assembly house's rules, so the bond table and wire lengths hold only for that package. Loop height and wire sweep are not modelled.
- The project gives no order between VDD and IOVDD at power-up, and no split of the power between the core and the I/O supplies.
- Simulation with delays from the layout covers the March C- BIST over SPI and the scan shift, at the slow and fast corners (``make sdf-sim``, ``runs/test_results.rst``). The functional runs of the bench are simulated without delays only.
- No capture cycle is simulated, since the scan bench keeps SCAN_EN at 1. Capture at 133 MHz is neither constrained nor simulated, and no test patterns or fault coverage figure come with the chip.
- The corner SPEF files scale one extraction, as sign-off does, rather than extracting with corner rules: the platform's rules hold one nominal model.
- The chip's timing views carry no 12 ns bound on BIST_DONE and SCAN_OUT, because ``write_timing_model`` leaves out exceptions that name ``-to``.
