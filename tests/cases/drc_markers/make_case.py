# Metal marker case: a Metal2 piece below its minimum area, a strip below its width and a gap below its space, with their markers

import sys

import klayout.db as db

gds, lyrdb = sys.argv[1], sys.argv[2]

# Draw a 0.2 x 0.5 um Metal2 piece (0.1 um2) beside a via pad that it does not touch
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("case")
metal2 = layout.layer(10, 0)
top.shapes(metal2).insert(db.Box(1000, 1000, 1200, 1500))
top.shapes(metal2).insert(db.Box(1600, 1000, 1810, 1290))
top.shapes(metal2).insert(db.Box(3000, 1000, 3150, 4000))
top.shapes(metal2).insert(db.Box(5000, 1000, 6000, 4000))
top.shapes(metal2).insert(db.Box(6150, 1000, 7150, 4000))
layout.write(gds)

# Mark the piece as the deck does
with open(lyrdb, "w") as out:
    out.write("<?xml version=\"1.0\" encoding=\"utf-8\"?>\n<report-database>\n <items>\n  <item>\n"
              "   <category>'M2.d'</category>\n   <values>\n"
              "    <value>polygon: (1,1;1,1.5;1.2,1.5;1.2,1)</value>\n"
              "   </values>\n  </item>\n  <item>\n"
              "   <category>'M2.a'</category>\n   <values>\n"
              "    <value>edge-pair: (3,2;3,2.5)|(3.15,2.5;3.15,2)</value>\n"
              "   </values>\n  </item>\n  <item>\n"
              "   <category>'M2.b'</category>\n   <values>\n"
              "    <value>edge-pair: (6,2;6,2.5)|(6.15,2.5;6.15,2)</value>\n"
              "   </values>\n  </item>\n </items>\n</report-database>\n")
print(f"make_case: wrote {gds} and {lyrdb}")
