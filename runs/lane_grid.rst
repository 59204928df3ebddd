Lane power grid on TopMetal1
============================

The lane's power grid ran Metal4 straps (1.6 um every 50.4 um) and Metal5 straps (1.6 um every 30.24 um) across its whole area, logic included, and joined Metal1 to Metal4, Metal4 to Metal5 and Metal5 to TopMetal1. The specification allows signals on Metal1 to Metal5 and the grid on TopMetal1 and TopMetal2, with Metal5 only over macros. ``flow/corr_lane/pdn.tcl`` now joins the Metal1 rails straight to the TopMetal1 straps, as the chip does, and keeps Metal5 straps over the two memories alone. The floorplan check (``flow/check_floorplan.tcl``, ``make flow-check``) fails on a supply strap outside the Metal1 rails, TopMetal1, TopMetal2 and Metal5 over a memory and its keep-out; ``make flow-check-case`` builds the former grid again on the placed lane (``tests/cases/floorplan/lane_old_grid.tcl``), which fails on its supply straps alone (81 of 273 supply shapes on Metal4 and Metal5 over the logic).

The lane, the chip, the ECO chip and the metal-only chip were laid out again on this grid, each once, and signed off with whole runs (below). The layouts were built on 2026-12-26 with ``make chip``, ``make eco-chip`` and ``make metal-chip`` at four router threads. A second build of the committed flow in another working tree made the lane again from its power grid stage and the chip from its plan: the lane's, the chip's and the ECO chip's final DEF files came out byte for byte the same, and the GDS files the same but for their time stamps. The metal-only chip was built and signed off in that second tree (its folder holds no locked limits beside it, so sign-off's ``lock`` group was not applicable there; it passed in the chip's, the lane's and the ECO chip's runs).

Other changes laid out with it
------------------------------

- The placed lane's equivalence job keeps its guard against pulses on clocks and clears on; the spare flops, which have no partner in the RTL, are checked on their own and taken out by name (``tests/equiv/drop_spares.py``). ``make equiv-lane-rule-case`` (an extra register on the lane's trees, which the job with the guard off passes) and ``make equiv-spare-case`` fail as they must. A TEST_MODE bypass built as an AND-OR with the select's inverse passed the job with the guard on, because the job's key that the reset synchronizer's clear select with equal arms needs lets such logic off; that weakness is listed in ``tools/README.rst``.
- The chip's unread route-stage load margin (``::repair(route_cap_margin)``) is gone; the route stage repairs with the scan-shift margin of a fifth, as it did (``runs/clock_tree.rst``, build 13).
- Flat timing opens a miss listed in ``signoff/pending`` only in the modes and corners that its row names and only up to its figure (``make flat-timing-pending-case``).
- The SAMPLE_LOST stage hangs a tap on a full reset or scan-enable net driven by an inverter as it does for a buffer: on this chip repair drove ``net3234`` from ``sg13g2_inv_1`` and the stage had stopped there. It added 140 cells and removed 12.
- The metal-only change routes on Metal1 to Metal5: with Metal2 to Metal5 the held wiring walled in two pins of a rerouted net's driver and the router stopped with 46 violations. Its round loop also leaves out a used spare beside a violation that the route left; the first round left one short at ``spare_c3_a22oi_1_2``'s tie net and the second, without that spare, routed the 151 changed nets with none.
- The trim stage now waits for the typical bond pad view, which a build from an empty folder had not yet written when the stage's sign-off parasitics run read it.

Sign-off
--------

Whole runs with ``--record``, one level at a time for the lane and then the chip, the ECO chip and the metal-only chip side by side (the chip's first run was killed by a stray command of this session before it ended, and was run again whole):

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup / hold slack (ns)
     - workload power, clock power (mW)
     - static IR drop
   * - lane
     - SIGNOFF PASS, 29 groups
     - +0.234 / +0.103 (+0.246 / +0.085 on the Metal4 and Metal5 grid)
     - 6.504, 1.162 (6.479, 1.112)
     - 0.028% (0.33 mV)
   * - chip
     - SIGNOFF PASS, 30 groups (DRC, LVS 21 of 21, levels)
     - +0.326 / +0.102
     - 30.575, top 2.481
     - 0.467% (5.61 mV)
   * - ECO chip
     - SIGNOFF PASS, 31 groups (frozen, DRC, LVS 21 of 21)
     - +0.325 / +0.101 (+0.302 / +0.067)
     - 30.686, top 2.509
     - 0.468% (5.61 mV)
   * - metal-only chip
     - SIGNOFF FAIL, 28 groups passed: ``goals`` fails on ``cells_added`` 1 (below), ``slack`` open
     - -0.852 (open) / +0.106
     - 30.699
     -

The lane's wire length fell from 689,193 to 676,227 um and the ECO chip's from 1,871,950 to 1,835,953 um. The chip's clock networks draw 7.128 mW (top 2.481 and four lanes of 1.162), against release 1.2's 6.45 mW plus the spare flops' share of 0.59 mW (``runs/spare_cells.rst``): 0.09 mW over. The chip's hold slack at the fast corner is +0.102 ns, above release 1.1's +0.080 ns.

The metal-only chip's ``goals`` item ``cells_added`` reads 1 while sign-off's own lists of the start and final instances (``frozen/start.txt`` and ``final.txt`` in its folder) are the same file, and the DEF components, netlist instances and GDS cells of the ECO chip and the metal-only chip are the same; the flow's edit finds nothing added, removed, moved or resized. It stays open in ``signoff/pending`` as a ``tool:`` row. Its setup miss is the POLARITY write path again, now -0.852 ns (-1.23 ns on the earlier layout).

Own checks
----------

On the chip: ``scan-sim`` (chains of 2,058, 2,057, 2,058 and 2,057 flops), ``xcheck``, ``xcheck-gates``, ``utilization``, ``antenna`` (0 markers), ``pads`` and their cases pass; ``current-density`` passes (worst 0.265 of the limit, VSS Metal1, at the chip; 0.112 in the lane). On the ECO chip ``scan-sim``, ``xcheck``, ``xcheck-gates``, ``current-density``, ``sdf-sim``, ``antenna``, ``eco-mutants`` and its case pass. On the metal-only chip ``scan-sim``, ``xcheck`` and ``xcheck-gates`` (after the two fixes of their settings named in the commit that made them), ``current-density``, ``sdf-sim``, ``antenna``, ``metal-mutants`` and its case pass. On the chip ``sdf-sim`` passes too. ``flat-timing`` and ``test-release`` miss on all three chips (below) and are reported open under their rows in ``signoff/pending``: with the rows of commit 8cf7222, ``make flat-timing`` passes with its misses open on the chip, and ``make eco-checks`` and ``make metal-checks`` (in the second tree) end with every check passing and ``test-release`` open, ``metal-xor``, ``metal-equiv`` and their cases among them; the failing cases of the flat-timing, current-density, sdf-sim and test-release checks ran on the chip (``flat-timing-case`` after its sed was made to match the lane's new root buffer, ``sg13g2_buf_8``).

Flat timing (``make flat-timing``) on the chip at the slow corner: skew 0.448 ns in function and BIST (0.230 ns fast), 0.789 ns in scan shift (0.274 ns fast), insertion 2.843 ns (3.183 ns in shift), every memory path at least 0.785 ns of setup slack (the lanes' accumulator read paths 0.793 ns), setup +0.234 ns and hold +0.102 ns. Its misses, each listed in ``signoff/pending`` with its figure, modes and corner and opened only up to it:

.. code-block:: text

   core_clk.skew                shift slow   0.789 ns  against <= 0.6
   behind_mux.median_offset     shift slow  +0.185 ns  against within 0.02
   u_epoch_ram0 clock_lead      all   slow   0.331 ns  against 0.30 within 0.02
   u_epoch_ram1 clock_lead      all   slow   0.342 ns  against 0.30 within 0.02
   lanes' u_acc_ram clock_lead  all   slow   0.275 to 0.276 ns  against 0.30 within 0.02
   u_lane3 median_offset        all   slow  -0.020 ns  against within 0.02

The shift skew comes from the registers behind the SPI and sample clock muxes, which arrive 0.185 ns after the levels' mean (2.905 against 2.720 ns); the trim stage resizes their taps at the clock entry and left them there. The ECO chip gives the same misses within 2 ps (skew 0.470 ns in function, 0.788 ns in shift), the metal-only chip the same with the shift group at +0.235 ns, the top's median at +0.022 ns and lane 2's median at -0.021 ns. The fast-corner leads of the top memories, open on the earlier layout, pass.

What was not run or stays open
------------------------------

- No ``make signoff`` in one command and no release run: the levels were signed off by whole runs started by hand, and the own checks run by their own targets.
- The misses above, TEST_MODE's release and the metal-only chip's setup and ``cells_added`` stay open in ``signoff/pending``. The clock offsets of both levels were not measured again for this layout.
- No script or patch of an ECO or a metal change became unneeded with this layout.
