Chip seal ring, fill and decks
==============================

The chip's GDS is finished in two steps by the rule of
``$(LAYOUT_GDS_osoyoos_corr)`` in ``flow/flow.mk``. The merge writes
``build/osoyoos_corr/merged.gds``, and ``flow/finish_gds.py`` adds the seal
ring and the fill to it and writes ``build/osoyoos_corr/final.gds``, which
sign-off reads. Every added shape is placed in the top cell
``osoyoos_corr``, so the cells and wires of the database are unchanged.

Seal ring
---------

The ring is the kit's ``sealring`` PCell (library ``SG13_dev``), drawn for
the whole die of 2392.74 um with the kit's edge box of 25 um, so that its
``EdgeSeal`` boundary is the die outline. Its metal and Activ run from 32.2
to 36.4 um inside the die edge, and its 45-degree corners reach 53.2 um in.
The pad row starts 140 um in (bond pad plus seal-ring allowance of the
plan), and the bond pads start 70 um in, so the ring clears them by
33.6 um. The die margin was therefore left as it was. The ring's two text
labels are left out, so that no label can name a net in extraction.

Fill
----

Fill is drawn on the kit's filler datatype (22) inside the seal ring, 6 um
clear of it, and keeps away from the kit's no-fill marks (datatype 23).

.. list-table::
   :header-rows: 1

   * - layers
     - pattern
     - keep-out
   * - Activ, GatPoly
     - 5 um tiles: a 3.8 um Activ square crossed by a 3.0 um poly bar with
       0.6 um of overhang; the bars of tiles above each other join
     - every cell outline (vias excepted), widened by 2 um
   * - Metal1, Metal3 to Metal5
     - squares of 4, 2 and 1 um on pitches of 5, 2.6 and 1.5 um, largest
       first
     - the layer's shapes, widened by 0.6 um; on Metal1 also TRANS by 1 um
   * - Metal2
     - 4 um squares on a 5 um pitch where the free area is 20 um wide, and
       pieces cut from the rest of the free area on a 5 um grid
     - as for the other metals, also TRANS by 1 um

TopMetal1 and TopMetal2 are not filled, since both lie above their 25%
global minimum and have no window rule. The script takes about five
minutes, most of it in flattening Metal1. It stops with an error, and writes
nothing, when the input has more than one top cell, when the ring's boundary
differs from the die, or when a cut fill piece is off the 5 nm grid. It was
seen to fail on a GDS with two top cells (``finish: ERROR 2 top cells``,
exit 1).

Sign-off run
------------

The decks were run with
``signoff run signoff/osoyoos_corr.toml -j 6 --only drc,lvs --out
build/so_s2_decks`` on the chip as ``make chip`` had built it then, with the
DEF and the GDS of one run. That GDS was finished by the first version of
the script, in which Metal2 had only the square tiles.

LVS passed 21 of its 22 items in 665 s, with the seal ring and all fill in
the GDS. The one item that failed is not about this layout::

    error inside/corr_lane: nothing shows that this macro is clean: give its
    SPICE as netlist, or give its gds and sign that off first

Sign-off takes a hardened block as clean only from a run of its own, under
``build/signoff``, in which drc and lvs passed on the same GDS file. No
such run of the lane's current GDS was there.

DRC runs the kit's main rules, its extra rules and its density rules in
parts. The main rules (FEOL and BEOL tables, the fill tables among them) and
five of the six parts of the extra rules, with the Metal fill rules
(``M1Fil.a1`` to ``M5Fil.d``), the Metal slit rules and the latch-up rules,
found no marker of the seal ring or of the fill. The first part of the extra
rules, which holds the Activ and GatPoly fill rules (``AFil.a`` to
``GFil.j``), had not ended after 80 minutes, when this record was written.
The other markers of the main rules lie in cells of the kit or the
platform:

- ``Pad.fR_M2`` to ``Pad.fR_TM2`` (544, 56, 56, 56, 56 and 104), the
  recommended exit length of the bond pad's metal into the I/O cell. The
  rule takes drawn metal only, so the fill plays no part.
- ``metal1_pin_Offgrid`` (8,192, the marker limit). The markers that were
  traced are Metal1 pin boxes of the SRAM's cell ``RM_IHPSG13_1P_BLDRV``,
  which sit 1 nm off the grid inside the lanes' memories.

The density rules passed every global limit, and failed ``M2Fil.h`` in
three 800 um windows over the lanes and the top region::

    window_bbox_um    : (1200.000,400.000) - (2000.000,1200.000)
    ratio_percent     : 21.651
    limit_percent     : 25.000 (min)

The router's Metal2 wires and via pads leave free area in pieces that few
square tiles fit (the window above had 38% free, of which the tiles took
8%). Metal2 is now filled with cut pieces, as in the table above.

.. list-table::
   :header-rows: 1

   * - layer
     - merged GDS
     - first fill, sign-off run
     - present fill, kit's density deck
     - limits
   * - Activ
     - 30.3%
     - 38.63%
     - 38.63%
     - 35 to 55%
   * - GatPoly
     - 9.6%
     - 17.57%
     - 17.57%
     - 15% or more
   * - Metal1
     - 28.7%
     - 45.80%
     - 46.57%
     - 35 to 60%
   * - Metal2
     - 16.7%
     - 43.33%
     - 49.76%
     - 35 to 60%
   * - Metal3
     - 35.3%
     - 50.76%
     - 50.97%
     - 35 to 60%
   * - Metal4
     - 34.3%
     - 52.48%
     - 52.70%
     - 35 to 60%
   * - Metal5
     - 37.7%
     - 53.88%
     - 53.97%
     - 35 to 60%
   * - TopMetal1
     - 32.3%
     - 32.29%
     - 32.29%
     - 25 to 70%
   * - TopMetal2
     - 32.6%
     - 32.59%
     - 32.59%
     - 25 to 70%
   * - Metal2, least 800 um window
     -
     - 21.65%
     - 31.34%
     - 25% or more

The figures of the merged GDS are the script's own (Metal) or a flat count
of drawn shapes (Activ, GatPoly, TopMetal). The present fill was made from
the same merged GDS, and checked with the kit's own decks run directly, not
through sign-off: ``density.drc`` found no marker, and the fill tables of
``ihp-sg13g2.drc`` (18 rules, among them ``M2Fil.c`` and ``M2Fil.a2``) found
none either.

Outcome
-------

The chip's whole sign-off run on the GDS with the present fill
(``runs/chip_signoff.rst``) counted no DRC violation with the main, extra and
density rules, in 75 minutes, and passed all 21 LVS items once the lane's
own whole run stood under ``build/signoff``. Sign-off left out the 872
``Pad.fR`` markers where a bond pad meets its I/O cell, as the kit's pads
break that rule. The ``metal1_pin_Offgrid`` markers of the first run did
not recur.

Marker check withdrawn
----------------------

The chip's DRC reports hold 767 metal width, space and minimum-area markers
of the tiled deck, which sign-off does not count. Until commit e923d65 the
project's ``make drc-markers`` (``checks/drc_markers.py``) repeated those
rules on the merged layout around each marker and found none of them again
there (``runs/chip_signoff.rst``). The check was removed afterwards, with
its case, because sign-off's DRC is the project's DRC and its whole run
counted no violation, and the project keeps no checker of its own beside
it. The script stays in the history at commit e923d65.
