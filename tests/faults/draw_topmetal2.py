#!/usr/bin/env python3
import sys

import klayout.db as kdb

TOPMETAL2 = (134, 0)

# A 10 um strap and a 2 um line 3 um beside it over 100 um, near the die origin
layout = kdb.Layout()
layout.read(sys.argv[1])
tops = list(layout.top_cells())
if len(tops) != 1:
    sys.exit("draw_topmetal2: %d top cells in %s" % (len(tops), sys.argv[1]))
layer = layout.layer(*TOPMETAL2)
for box in [(20, 20, 30, 220), (33, 70, 35, 170)]:
    tops[0].shapes(layer).insert(kdb.DBox(*box))
layout.write(sys.argv[1])
print("draw_topmetal2: two TopMetal2 shapes drawn in %s of %s" % (tops[0].name, sys.argv[1]))
