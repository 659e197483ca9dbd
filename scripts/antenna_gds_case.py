import re
import sys

import klayout.db as db

layers_def, folder = sys.argv[1:3]

names = ["activ", "gatpoly", "cont", "metal1", "via1", "metal2", "via2", "metal3", "via3", "metal4"]
numbers = {}
with open(layers_def) as deck:
    for line in deck:
        match = re.match(r"\s*(\w+)_drw = get_polygons\((\d+), (\d+)\)", line)
        if match and match.group(1) in names:
            numbers[match.group(1)] = (int(match.group(2)), int(match.group(3)))
missing = [name for name in names if name not in numbers]
if missing:
    sys.exit(f"antenna_gds_case: no layer for {' '.join(missing)} in {layers_def}")


def write(name, diode):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(name)

    def box(layer, left, bottom, right, top_edge):
        index = layout.layer(*numbers[layer])
        top.shapes(index).insert(db.DBox(left, bottom, right, top_edge))

    def via(layer, x, y):
        box(layer, x - 0.095, y - 0.095, x + 0.095, y + 0.095)

    # gate of 0.25 um2, poly pad above the active area
    box("activ", 0.0, 0.0, 1.5, 0.5)
    box("gatpoly", 0.5, -0.3, 1.0, 1.1)
    box("cont", 0.67, 0.77, 0.83, 0.93)

    # stack to a metal3 wire of 100 um2
    box("metal1", 0.45, 0.6, 1.05, 1.1)
    via("via1", 0.75, 0.85)
    box("metal2", 0.45, 0.6, 1.05, 1.1)
    via("via2", 0.75, 0.85)
    box("metal3", 0.5, 0.6, 200.5, 1.1)

    # diode of 1 um2 without pSD
    if diode == "metal1":
        box("activ", -3.0, 0.0, -2.0, 1.0)
        box("cont", -2.58, 0.42, -2.42, 0.58)
        box("metal1", -2.8, 0.3, 1.05, 1.1)
    elif diode == "metal4":
        box("activ", 100.0, -4.0, 101.0, -3.0)
        box("cont", 100.42, -3.58, 100.58, -3.42)
        box("metal1", 100.2, -3.8, 100.8, -3.2)
        via("via1", 100.5, -3.5)
        box("metal2", 100.2, -3.8, 100.8, -3.2)
        via("via2", 100.5, -3.5)
        box("metal3", 100.2, -3.8, 100.8, -3.2)
        via("via3", 100.5, -3.5)
        box("metal4", 100.2, -3.8, 100.8, 1.1)
        via("via3", 100.5, 0.85)

    layout.write(f"{folder}/{name}.gds")


write("antenna_no_diode", None)
write("antenna_diode_metal4", "metal4")
write("antenna_diode_metal1", "metal1")
