"""Map every gate of the kit's standard cells to the pin that drives it.

The kit's antenna deck reports a gate as a polygon of gate poly over active
area. The strict antenna stage (antenna.tcl) takes each reported gate into the
frame of the cell that holds it and reads here which input pin the gate
belongs to, so that the diode goes on that pin's net.

Usage: python antenna_pins.py CELL_GDS OUTPUT

It extracts each cell of CELL_GDS, joining gate poly, contacts and Metal1 and
naming each net by the pin labels on Metal1, and writes one line a gate:
cell, pin and the gate's box in um in the cell's own frame. A gate on a net
without a label is written with the pin '-'. A layout without cells or gates,
or a cell whose frame does not start at the origin, stops the script.
"""

import sys

import klayout.db as db

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL1_LABEL = (8, 25)
BOUNDARY = (189, 4)


def fail(reason):
    print(f"antenna_pins: {reason}")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: antenna_pins.py CELL_GDS OUTPUT")
    source, output = sys.argv[1:3]
    layout = db.Layout()
    try:
        layout.read(source)
    except RuntimeError as error:
        fail(f"cannot read {source}: {error}")
    lines = []
    cells = 0
    for cell in layout.each_cell():
        boundary = cell.dbbox_per_layer(layout.layer(*BOUNDARY))
        if boundary.empty():
            continue
        if boundary.left != 0 or boundary.bottom != 0:
            fail(f"{cell.name}: its boundary starts at {boundary.p1}, not at the origin")
        cells += 1
        l2n = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, cell, []))
        activ = l2n.make_polygon_layer(layout.layer(*ACTIV), "activ")
        poly = l2n.make_polygon_layer(layout.layer(*GATPOLY), "poly")
        cont = l2n.make_polygon_layer(layout.layer(*CONT), "cont")
        metal1 = l2n.make_polygon_layer(layout.layer(*METAL1), "metal1")
        label = l2n.make_text_layer(layout.layer(*METAL1_LABEL), "label")
        for layer in (poly, cont, metal1):
            l2n.connect(layer)
        l2n.connect(poly, cont)
        l2n.connect(cont, metal1)
        l2n.connect(metal1, label)
        l2n.extract_netlist()
        gates = (poly & activ).merged()
        for gate in gates.each():
            box = gate.bbox()
            centre = db.DPoint((box.left + box.right) / 2 * layout.dbu, (box.bottom + box.top) / 2 * layout.dbu)
            net = l2n.probe_net(poly, centre)
            name = net.name if net is not None and net.name else "-"
            dbox = box.to_dtype(layout.dbu)
            lines.append(f"{cell.name} {name} {dbox.left:.3f} {dbox.bottom:.3f} {dbox.right:.3f} {dbox.top:.3f}")
    if cells == 0 or not lines:
        fail(f"{source}: no cell with a boundary and gates")
    with open(output, "w") as target:
        target.write("\n".join(lines) + "\n")
    print(f"antenna_pins: {len(lines)} gates in {cells} cells of {source}")


main()
