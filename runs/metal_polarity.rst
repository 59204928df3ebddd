POLARITY as a metal-only change
===============================

Release 1.3 adds the POLARITY register (0x000B: IRQ_LOW and EPOCH_LOW, section "Pin polarity" of ``doc/interface.rst``) and ID revision 0x0002 to the product chip, the ECO chip with SAMPLE_LOST, on metal and via layers alone. The RTL, model and bench changes stand in ``eco/pin_polarity/`` as patches that ``make metal-src`` applies to a copy after SAMPLE_LOST's. The figures below come from the layouts built by ``make chip``, ``make eco-chip`` and ``make metal-chip`` in one working tree on 2026-12-26 (the lane, the chip and the ECO chip with the flow of commit 0e7dab4, the metal-only chip with that of c05ce5f), not from a release run.

The change was made again on the layouts with the lanes' grid of TopMetal1 straps, routed on Metal1 to Metal5; that run's figures (45 spares, 151 nets, setup -0.852 ns) are in ``runs/lane_grid.rst``.

The change at gate level
------------------------

The patched RTL is synthesized again with every kind that the spare mix lacks set dont_use (``make metal-map``). ``flow/metal_patch.py`` simulates that netlist and the product chip's routed netlist from the same random values of registers, macro outputs and ports, half of them bit by bit at eight biases and half word by word with small values, so that decodes of a register's constants are met. An endpoint whose function differs is changed, and every net of the patch whose function equals a net of the product chip is taken from that net instead of being built; a match whose support has at most 22 inputs is proved exhaustively, and a wider one is accepted only on a balanced signature. The scan endpoints that the layout flow adds are left out.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - endpoints changed
     - ``irq_q`` and the read-data registers ``xfer_q[0]``, ``xfer_q[1]``, ``xfer_q[16]`` and ``xfer_q[17]`` (read-back and ID), and the EPOCH pad's input
   * - new registers
     - ``irq_low_q`` and ``epoch_low_q``
   * - gates of the patch
     - 46 with the fanout rule below (43 before it, of 11 kinds)
   * - nets of the product chip reused
     - 65, among them the command address bits, a write-strobe term that SAMPLE_LOST's stage built (``eco_n12``) and the read-data terms of the other registers

The edit on the spares
----------------------

``flow/osoyoos_corr/metal.tcl`` reads the product chip's routed database, takes the spare flop nearest the patch's center for each new register (both in register cluster ``c2``), and maps each gate onto the nearest free spare of its kind. It clears each used spare's dont_touch, moves its inputs from the tie nets to the patch, and moves the changed loads. The spare flops stay in their chains and on their clock, reset and scan-enable trees, so the chains keep their lengths. The stage fails if a cell was added, removed, moved or resized. With the mapping kept (below) it used 48 spares (``build/metal/osoyoos_corr/spares_used.rpt``).

The changed nets, 156 of them with the tie nets that lost their loads and the old input nets of the changed registers, lose their wiring and are routed in a session of their own from a DEF in which every other net's wiring is held as special wiring (``flow/def_hold.py``). Their wiring is then spliced into the patched DEF (``flow/def_splice.py``), which fails where any other net's connections differ. Six changed nets keep one pin and need no wire.

Two tries did not route:

- On Metal2 and Metal3 alone the global route overflowed in the register file's region, because nets of the product chip that gain a load are routed again whole, and the patch reuses 65 of them. The routing layers are therefore Metal2 to Metal5, the route stage's signal layers (``::metal(route_layers)``).
- The output pin of ``spare_c3_a22oi_1_2`` had no access point past the held wiring. The make rule leaves such a spare out and makes the edit again, and the second round routed with no violation (``build/metal/osoyoos_corr/excluded_spares.txt``).

Layers and masks
----------------

``make metal-xor`` compared the product chip's GDS and the metal-only chip's layer by layer (55 layers, 191 s at 4 threads): 12 differ, all on the plan's list, and no base layer, Metal1, TopVia1, TopMetal1, TopVia2 or TopMetal2 differs. The fill was made again on Metal1 to Metal5 only (``flow/finish_metal_gds.py``), and every cell, fill cell and front-end shape is the product chip's.

.. code-block:: text

   layer                    gds  xor shapes  base shapes   new shapes
   Via1.drawing            19/0         281      2641850      2641930
   Metal2.drawing          10/0         726      3295975      3296623
   Metal2.filler          10/22         271       134689       134673
   Via2.drawing            29/0         859      1915906      1916292
   Metal3.drawing          30/0         684      1647893      1649353
   Metal3.filler          30/22         410       132523       132552
   Via3.drawing            49/0         575      1177167      1177793
   Metal4.drawing          50/0         491       399743       401496
   Metal4.filler          50/22         722       181786       181642
   Via4.drawing            66/0         443      1156904      1157546
   Metal5.drawing          67/0         218       156576       157498
   Metal5.filler          67/22         506       144448       144153
   layers compared: 55, differing: 12, outside the allowed list: 0

The change therefore needs new masks for Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5; every other mask is the product chip's. ``make metal-xor-case`` moved one Activ shape of the product chip by 0.5 um and the check failed on Activ alone.

Equivalence
-----------

``make metal-equiv`` proved the metal-only chip's routed netlist equal to the patched RTL (exit 0, mode replace with free registers, SCAN_EN held low behind its pad on both sides, the lanes' scan inputs tied low and the scan outputs taken off with their pads, the guard against pulses off). ``make metal-equiv-case`` runs the same job on the product chip, which lacks POLARITY, and it gave exit 1 as it must.

Sign-off
--------

``signoff/osoyoos_corr_metal.toml`` holds the metal-only chip to the chip's locked limits, with a ``[frozen]`` table against the product chip's routed DEF that keeps ports, the clock tree, placement, base layers, pins, pin order, outline and the layers TopVia1 to TopMetal2, and goals of 0 on cells added, removed, moved and resized. Its frozen check passed (11 of 11 items).

The first mapping put seven loads on nets of the product chip that were already at the cells' fanout limit of 8; the patch now takes an equal net with room, or builds the function again, and no pin is over the limit. Setup at the slow corner then fails on one path family, the command address into the POLARITY register's write enable:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -1.2306 ns (at least 0),
        u_core.u_reg_file.cmd_addr_q[1]$_DFF_PN0_/Q to spare_c2_sdfrbpq_1_2/D; 2 of 6551 endpoints miss

   cmd_addr_q[1]/Q          0.638 ns  (8 loads)
   _11790_ (inv_1)          0.795 ns  127.8 fF
   _11791_ (inv_1)          1.272 ns  185.6 fF
   spare_c17_nand2_1_0      0.915 ns   45.2 fF
   spare_c3_nor2_1_2        1.443 ns  117.4 fF
   spare_c3_nand2_1_1       1.339 ns   85.8 fF
   spare_c4_o21ai_1_0       1.288 ns   66.4 fF

Each spare is a drive-1 cell at the end of a long wire, and the command address arrives 0.5 ns late through its clock gate. Three mappings were tried: each gate nearest the nets that feed it (-1.45 ns), nearest what it feeds, from the endpoints back (-1.23 ns, kept), and half way between (-1.97 ns). The miss stands in ``signoff/pending`` under ``osoyoos_corr_metal:slack``, and the change is open. Hold (+0.087 ns), slew, load and fanout passed in the same run.

A whole run of the metal-only chip with ``--record`` on this layout had passed 27 groups when this record was written, among them lock, design, structure, frozen, routing, placement, grid, antenna, crossings, equiv, rtl, bench, coverage, gatesim, mutants, LVS, IR drop, power and electrical; slack (the listed miss) and DRC had not reported, so its figures were not recorded. ``make metal-mutants`` caught all twelve mutants and ``make metal-mutants-case`` saw the comment-only patch survive.

What failed or went unchecked
-----------------------------

- The glitch that EPOCH can show when POLARITY loads at an edge of the EPOCH pulse was not simulated with delays; ``doc/interface.rst`` tells the host to write POLARITY during TRACK_RESET or before capture starts.
- The bench cannot see the edge at which POLARITY loads, and takes it from an IRQ_ENABLE write; a POLARITY write meeting an IRQ event, a write meeting an EPOCH edge and the scan shift of the two bits are not simulated.
- No hold or antenna repair was needed by the change, and none was made; antennas are judged by sign-off and ``make antenna`` on the metal-only chip.
- The held wiring in the routing session keeps only the default spacing from clock wires with a non-default rule, so a new wire may stand closer to a clock wire than its rule asks (the kit's rules still hold).
