import os
import sys

import klayout.db as db

folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)

# A die of 200 x 120 um, two rows and one 60 x 40 um SRAM.
with open(os.path.join(folder, "case.def"), "w") as stream:
    stream.write("""VERSION 5.8 ;
DESIGN fill_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 120000 ) ;
ROW ROW_1 CoreSite 10080 10080 FS DO 200 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10080 13860 N DO 200 BY 1 STEP 480 0 ;
COMPONENTS 1 ;
    - u_ram CASE_RAM + FIXED ( 120000 60000 ) N ;
END COMPONENTS
END DESIGN
""")
with open(os.path.join(folder, "case_ram.lef"), "w") as stream:
    stream.write("MACRO CASE_RAM\n  CLASS BLOCK ;\n  SIZE 60 BY 40 ;\nEND CASE_RAM\n")

good = {
    (1, 22): [(10.0, 40.0, 13.4, 43.4)],
    (5, 22): [(20.0, 40.0, 25.0, 41.4)],
    (8, 22): [(30.0, 40.0, 31.0, 41.0)],
    (10, 22): [(40.0, 40.0, 41.0, 41.0)],
    (30, 22): [(50.0, 40.0, 51.0, 41.0)],
    (50, 22): [(60.0, 40.0, 61.0, 41.0)],
    (67, 22): [(70.0, 40.0, 71.0, 41.0)],
    (126, 22): [(80.0, 40.0, 85.0, 50.0)],
}
cases = {
    "good": {},
    "edge_band": {(30, 22): [(199.7, 80.0, 200.7, 81.0)]},
    "topmetal1_band": {(126, 22): [(3.02, 100.0, 8.02, 110.0)]},
    "activ_in_sram": {(1, 22): [(130.0, 70.0, 133.4, 73.4)]},
    "gatpoly_on_row": {(5, 22): [(30.0, 11.0, 35.0, 12.4)]},
    "topmetal2": {(134, 22): [(90.0, 40.0, 95.0, 50.0)]},
    "metal_in_sram": {(67, 22): [(150.0, 90.0, 151.0, 91.0)]},
}
for name, extra in cases.items():
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("fill_case")
    shapes = {key: list(boxes) for key, boxes in good.items()}
    for key, boxes in extra.items():
        shapes.setdefault(key, []).extend(boxes)
    for (layer, datatype), boxes in shapes.items():
        target = top.shapes(layout.layer(layer, datatype))
        for box in boxes:
            target.insert(db.DBox(*box))
    layout.write(os.path.join(folder, name + ".gds"))

# A copy without TopMetal1 fill.
layout = db.Layout()
layout.read(os.path.join(folder, "good.gds"))
layout.clear_layer(layout.find_layer(126, 22))
layout.write(os.path.join(folder, "no_topmetal1.gds"))
print("fill_case: wrote %d cases in %s" % (len(cases) + 1, folder))
