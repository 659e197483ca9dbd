import argparse
import csv
import json
import os
import re
import sys

import odb

# the specification's margin over the workload's power
LOAD_FACTOR = 1.25

WEST_GROUPS = [
    ("AXI4-Lite read address", r"axil_ar(addr|valid)\b"),
    ("AXI4-Lite write", r"axil_(aw|w|b)"),
    ("``rst_n``", r"rst_n$"),
    ("``lite_rst_n``", r"lite_rst_n$"),
    ("``lite_clk``", r"lite_clk$"),
    ("``clk``", r"clk$"),
    ("AXI4-Lite read data", r"axil_(arready|r(data|resp|valid|ready))"),
    ("``test_mode``, ``scan_en``", r"(test_mode|scan_en)$"),
    ("``scan_in``", r"scan_in\["),
    ("``scan_out``", r"scan_out\["),
]

INTERFACES = {
    "ingress": "ingress data, ``in{i}_t*``",
    "tready": "``in{i}_tready``",
    "egress": "egress data, ``out{j}_*``",
    "credit": "``out{j}_credit``",
    "axil_in": "AXI4-Lite inputs",
    "axil_out": "AXI4-Lite outputs",
    "rst_n": "``rst_n``",
    "lite_rst_n": "``lite_rst_n``",
    "scan_in": "``scan_in``",
    "scan_out": "``scan_out``",
    "clk_lite_clk": "``clk`` to ``lite_clk`` registers",
    "lite_clk_clk": "``lite_clk`` to ``clk`` registers",
}


class CannotRun(Exception):
    pass


def um(value):
    return f"{value:,.2f}"


def simple_table(title, header, rows):
    widths = [max(len(row[index]) for row in [header] + rows) for index in range(len(header))]
    rule = "   " + " ".join("=" * width for width in widths)

    def line(row):
        return ("   " + " ".join(cell.ljust(width) for cell, width in zip(row, widths))).rstrip()

    return "\n".join([f".. table:: {title}", "", rule, line(header), rule] + [line(row) for row in rows] + [rule])


def open_block(path):
    if not os.path.isfile(path):
        raise CannotRun(f"{path} is missing")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


# outline
def outline(block):
    scale = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    rows = [
        ["die", f"{um(die.dx() / scale)} by {um(die.dy() / scale)}", f"({um(die.xMin() / scale)}, {um(die.yMin() / scale)})",
         f"{die.dx() * die.dy() / scale ** 2 / 1e6:.3f}"],
        ["core", f"{um(core.dx() / scale)} by {um(core.dy() / scale)}", f"({um(core.xMin() / scale)}, {um(core.yMin() / scale)})",
         f"{core.dx() * core.dy() / scale ** 2 / 1e6:.3f}"],
    ]
    table = simple_table("Outline",
                         ["area", "width by height (um)", "lower left corner (um)", "mm\\ :sup:`2`"], rows)
    return table, die, scale, len(macros)


# signal pins
def pins(block, die, scale):
    found = []
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
        if len(boxes) != 1:
            raise CannotRun(f"pin {term.getName()} has {len(boxes)} shapes")
        box = boxes[0]
        if box.yMax() == die.yMax():
            edge, position = "north", (box.xMin() + box.xMax()) / 2
        elif box.yMin() == die.yMin():
            edge, position = "south", (box.xMin() + box.xMax()) / 2
        elif box.xMin() == die.xMin():
            edge, position = "west", (box.yMin() + box.yMax()) / 2
        elif box.xMax() == die.xMax():
            edge, position = "east", (box.yMin() + box.yMax()) / 2
        else:
            raise CannotRun(f"pin {term.getName()} lies on no edge of the die")
        found.append((term.getName().replace("\\", ""), edge, box.getTechLayer().getName(), position / scale))

    groups = [(f"``in{index}_*``", rf"in{index}_") for index in range(8)]
    groups += [(f"``out{index}_*``", rf"out{index}_") for index in range(8)]
    groups += WEST_GROUPS
    members = {name: [] for name, _ in groups}
    for pin in found:
        matches = [name for name, pattern in groups if re.match(pattern, pin[0])]
        if len(matches) != 1:
            raise CannotRun(f"pin {pin[0]} falls in {len(matches)} interfaces")
        members[matches[0]].append(pin)

    rows = []
    for name, _ in groups:
        group = members[name]
        if not group:
            raise CannotRun(f"no pin of {name}")
        edges = sorted({pin[1] for pin in group})
        layers = sorted({pin[2] for pin in group})
        positions = sorted(pin[3] for pin in group)
        steps = sorted(round(b - a, 2) for a, b in zip(positions, positions[1:]))
        pitch = um(steps[len(steps) // 2]) if steps else ""
        rows.append([name, ", ".join(edges), ", ".join(layers), str(len(group)), um(positions[0]), um(positions[-1]), pitch])
    table = simple_table("Signal pins",
                         ["interface", "edge", "layer", "pins", "first (um)", "last (um)", "usual pitch (um)"], rows)
    return table, len(found)


# supply pads and the current that each carries
# a pad's current is what leaves its TopMetal1 shape, summed over the solver's
# resistors that have one node inside the shape and the other outside it
def pads(block, scale, run_dir, factor):
    shapes = []
    for term in block.getBTerms():
        if term.getSigType() not in ("POWER", "GROUND"):
            continue
        for pin in term.getBPins():
            for box in pin.getBoxes():
                shapes.append([term.getNet().getName(), box.getTechLayer().getName(),
                               box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale, 0.0])
    if not shapes:
        raise CannotRun("the database has no supply pins")
    shapes.sort(key=lambda shape: shape[2])

    tolerance = 0.005
    for net in sorted({shape[0] for shape in shapes}):
        path = os.path.join(run_dir, "ir", f"{net}.current.csv")
        if not os.path.isfile(path):
            raise CannotRun(f"{path} is missing")
        own = [shape for shape in shapes if shape[0] == net]

        def inside(layer, x, y):
            for shape in own:
                if layer == shape[1] and shape[2] - tolerance <= x <= shape[4] + tolerance \
                        and shape[3] - tolerance <= y <= shape[5] + tolerance:
                    return shape
            return None

        with open(path, newline="") as stream:
            reader = csv.reader(stream)
            next(reader)
            for row in reader:
                if row[0] != "TopMetal1" and row[3] != "TopMetal1":
                    continue
                first = inside(row[0], float(row[1]), float(row[2]))
                second = inside(row[3], float(row[4]), float(row[5]))
                if (first is None) != (second is None):
                    (first or second)[6] += abs(float(row[6]))

    rows = []
    for index, (net, layer, x0, y0, x1, y1, current) in enumerate(shapes):
        if current <= 0:
            raise CannotRun(f"no current leaves the {net} pad at ({um(x0)}, {um(y0)})")
        rows.append([str(index), net, um((x0 + x1) / 2), um((y0 + y1) / 2), f"{x1 - x0:g} by {y1 - y0:g}", layer,
                     f"{1e3 * current * factor:.1f}"])
    table = simple_table("Supply pads", ["*k*", "net", "*x* (um)", "*y* (um)", "size (um)", "layer",
                                         f"current at {LOAD_FACTOR} times the workload's power (mA)"], rows)
    totals = {net: sum(shape[6] for shape in shapes if shape[0] == net) for net in {shape[0] for shape in shapes}}
    return table, totals


# power of the workload and of the IR run
def powers(run_dir):
    path = os.path.join(run_dir, "report.json")
    if not os.path.isfile(path):
        raise CannotRun(f"{path} is missing")
    with open(path) as stream:
        report = json.load(stream)
    figures = report.get("figures", {})
    if "power_mw" not in figures:
        raise CannotRun(f"{path} has no power_mw figure")
    runs = {}
    for net in ("VDD", "VSS"):
        log = os.path.join(run_dir, "ir", f"{net}.log")
        if not os.path.isfile(log):
            raise CannotRun(f"{log} is missing")
        with open(log) as stream:
            power = re.findall(r"^Total power\s*:\s*(\S+) W", stream.read(), re.M)
        if not power:
            raise CannotRun(f"{log} has no total power")
        runs[net] = 1e3 * float(power[-1])
    return figures, runs


# layers used by the signal routes and by the grid
def layers(block, figures):
    tech = block.getDataBase().getTech()
    grid = {}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    grid.setdefault(box.getTechLayer().getName(), set()).add(net.getName())
    rows = []
    for layer in tech.getLayers():
        if layer.getType() != "ROUTING":
            continue
        name = layer.getName()
        key = f"wire_length_{name}_um"
        if key not in figures:
            raise CannotRun(f"the sign-off report has no {key}")
        length = figures[key] / 1e3
        rows.append([name, f"{length:,.0f}" if length else "none", ", ".join(sorted(grid.get(name, []))) or "none"])
    return simple_table("Layers", ["layer", "signal wire (mm)", "supply grid"], rows)


# clock arrival at the port registers, from the port-register clock check
def arrivals(path):
    if not os.path.isfile(path):
        raise CannotRun(f"{path} is missing")
    rows = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 8 and words[0] == "func" and words[1] in ("slow", "fast"):
                mode, corner, clock, registers, low, mean, high, spread = words
                rows.append([f"``{clock}``", corner, registers, low, mean, high, spread])
    if len(rows) != 4:
        raise CannotRun(f"{path} has {len(rows)} func rows for two clocks at two corners")
    rows.sort(key=lambda row: (row[0] != "``clk``", row[1] != "slow"))
    return simple_table("Clock arrival at the port registers",
                        ["clock", "corner", "registers", "earliest (ns)", "mean (ns)", "latest (ns)", "spread (ps)"], rows)


# worst slack of each interface, from one timing session per corner
def slacks(paths):
    found = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CannotRun(f"{path} is missing")
        with open(path) as stream:
            for line in stream:
                corner, name, count, budget, setup, setup_port, hold, hold_port = line.rstrip("\n").split("\t")
                found.setdefault(name, {})[corner] = (count, budget, setup, setup_port, hold, hold_port)

    def point(name):
        return f"``{re.sub(r'[$]_[A-Z0-9_]+/[A-Z_]+$', '', name)}``"

    rows = []
    for name, label in INTERFACES.items():
        corners = found.get(name, {})
        if set(corners) != {"slow", "fast"}:
            raise CannotRun(f"interface {name} lacks a corner: {sorted(corners)}")
        count, budget, setup, setup_point, slow_hold = corners["slow"][:5]
        fast_hold, fast_point = corners["fast"][4:]
        row = [label, count.replace("-", ""), budget, f"{float(setup):+.3f}"]
        if slow_hold == "-":
            row += ["not timed", "not timed", point(setup_point), ""]
        else:
            row += [f"{float(slow_hold):+.3f}", f"{float(fast_hold):+.3f}", point(setup_point), point(fast_point)]
        rows.append(row)
    return simple_table("Port timing", ["interface", "ports", "budget (ns)", "setup, slow (ns)", "hold, slow (ns)",
                                        "hold, fast (ns)", "worst setup at", "worst fast hold at"], rows)


# replace each generated table of a document, found by its title
def update(document, tables, write):
    with open(document) as stream:
        text = stream.read()
    differ = []
    for table in tables:
        title = table.splitlines()[0]
        pattern = re.compile(rf"^{re.escape(title)}\n(?:(?:   .*)?\n)*?(?=\S|\Z)", re.M)
        match = pattern.search(text)
        if match is None and write:
            raise CannotRun(f"{document} has no table '{title[len('.. table:: '):]}'")
        if match is None:
            differ.append(title[len(".. table:: "):] + " (missing)")
            continue
        old = match.group(0)
        new = table + "\n\n"
        if old != new:
            differ.append(title[len(".. table:: "):])
            text = text[:match.start()] + new + text[match.end():]
    if write:
        with open(document, "w") as stream:
            stream.write(text)
    return differ


def main():
    parser = argparse.ArgumentParser(prog="integration_tables")
    parser.add_argument("database")
    parser.add_argument("signoff_dir", help="the folder of the own checks' logs, build/signoff")
    parser.add_argument("--run-dir", help="the sign-off run, by default shadbush_voq in the same folder")
    parser.add_argument("slack", nargs=2, help="interface slack of the slow and the fast corner")
    parser.add_argument("--output", help="write the tables to this file")
    parser.add_argument("--document", help="replace the tables of this document")
    parser.add_argument("--compare", help="name the tables that differ in this document")
    arguments = parser.parse_args()

    try:
        run_dir = arguments.run_dir or os.path.join(arguments.signoff_dir, "shadbush_voq")
        figures, runs = powers(run_dir)
        block = open_block(arguments.database)
        outline_table, die, scale, macros = outline(block)
        pin_table, count = pins(block, die, scale)
        factor = LOAD_FACTOR * figures["power_mw"] / runs["VDD"]
        pad_table, totals = pads(block, scale, run_dir, factor)
        tables = [
            outline_table,
            pin_table,
            pad_table,
            arrivals(os.path.join(arguments.signoff_dir, "port_register_skew.log")),
            slacks(arguments.slack),
            layers(block, figures),
        ]
    except CannotRun as error:
        print(f"integration_tables: cannot run: {error}")
        sys.exit(1)

    text = "\n\n".join(tables) + "\n"
    if arguments.output:
        with open(arguments.output, "w") as stream:
            stream.write(text)
    else:
        print(text)
    for net in sorted(totals):
        print(f"integration_tables: {net} pads carry {1e3 * totals[net]:.1f} mA in the IR run, "
              f"{runs[net]:.1f} mW, and {1e3 * totals[net] * factor:.1f} mA at {LOAD_FACTOR} times the workload's "
              f"{figures['power_mw']:.1f} mW", file=sys.stderr)
    print(f"integration_tables: {count} signal pins, {macros} macros", file=sys.stderr)

    status = 0
    for document, write in ((arguments.document, True), (arguments.compare, False)):
        if not document:
            continue
        try:
            differ = update(document, tables, write)
        except CannotRun as error:
            print(f"integration_tables: cannot run: {error}")
            sys.exit(1)
        if write:
            print(f"integration_tables: {len(differ)} tables of {document} rewritten", file=sys.stderr)
        elif differ:
            print(f"integration_tables: {document} differs in: {', '.join(differ)}")
            status = 1
        else:
            print(f"integration_tables: {document} holds these tables")
    sys.exit(status)


main()
