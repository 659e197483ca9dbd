import argparse
import csv
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile

import odb

CHECK = "current_density"

# the specification's margin over the workload's power, and its share of the LEF limit
LOAD_FACTOR = 1.25
SHARE = 0.70

CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
BUCKET = 20.0
TOLERANCE = 0.005
VIA_REACH = 1.0


class CannotRun(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise CannotRun(f"{where}: '{text}' is not a number")


# limits
# routing layers in mA per um of width, cut layers in mA per cut, which is how
# the kit gives its via limits
def lef_limits(path):
    if not os.path.isfile(path):
        raise CannotRun(f"{path} is missing")
    limits = {}
    order = []
    layer = kind = None
    with open(path) as stream:
        for line in stream:
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and layer is None:
                layer, kind = words[1], None
            elif layer and words[0] == "TYPE":
                kind = words[1]
                if kind in ("ROUTING", "CUT"):
                    order.append((layer, kind))
            elif layer and words[0] == "DCCURRENTDENSITY":
                if len(words) != 3 or words[1] != "AVERAGE":
                    raise CannotRun(f"{path}: DCCURRENTDENSITY of {layer} is not a single average value: {line.strip()}")
                limits[layer] = number(words[2], path)
            elif layer and words[0] == "END" and words[1:] == [layer]:
                layer = None
    if not limits:
        raise CannotRun(f"{path} gives no DCCURRENTDENSITY")
    return limits, order


def cut_between(order, lower, upper):
    names = [name for name, _ in order]
    if lower not in names or upper not in names:
        raise CannotRun(f"no layer order for {lower} and {upper}")
    first, last = sorted((names.index(lower), names.index(upper)))
    cuts = [name for name, kind in order[first + 1:last] if kind == "CUT"]
    if len(cuts) != 1 or last - first != 2:
        raise CannotRun(f"{lower} and {upper} are not neighbours across one cut layer")
    return cuts[0]


# workload power and the power of the IR run
def workload_power(run_dir):
    path = os.path.join(run_dir, "report.json")
    if not os.path.isfile(path):
        raise CannotRun(f"{path} is missing")
    with open(path) as stream:
        report = json.load(stream)
    for figures in (report.get("figures", {}), report.get("checks", {}).get("power", {}).get("figures", {})):
        if "power_mw" in figures:
            return float(figures["power_mw"])
    raise CannotRun(f"{path} has no power_mw figure from the power check")


def ir_run(run_dir, net):
    path = os.path.join(run_dir, "ir", f"{net}.log")
    if not os.path.isfile(path):
        raise CannotRun(f"{path} is missing")
    with open(path) as stream:
        text = stream.read()
    power = re.findall(r"^Total power\s*:\s*(\S+) W", text, re.M)
    supply = re.findall(r"^Supply voltage\s*:\s*(\S+) V", text, re.M)
    if not power or not supply:
        raise CannotRun(f"{path} has no IR report with total power and supply voltage")
    power, supply = 1e3 * number(power[-1], path), number(supply[-1], path)

    # the solver turns each instance's power into current at the voltage that
    # the IR script gives the power nets, for the ground net too, whose own
    # report reads 0 V
    script = os.path.join(run_dir, "ir", f"{net}.tcl")
    if not os.path.isfile(script):
        raise CannotRun(f"{script} is missing")
    with open(script) as stream:
        volts = re.findall(r"^set ::so::volts \"([^\"]*)\"", stream.read(), re.M)
    if len(volts) != 1:
        raise CannotRun(f"{script} sets no single supply voltage (::so::volts)")
    volts = number(volts[0], script)
    if volts <= 0:
        raise CannotRun(f"{script} gives the power nets {volts:g} V")
    if supply != 0 and abs(supply - volts) > 1e-3 * volts:
        raise CannotRun(f"{path} reports {supply:g} V, but {script} gives the power nets {volts:g} V")
    return power, supply, volts


# basis voltage
# the specification states the limit at the slow corner's supply, so the
# currents are taken at the lowest supply of the slow corners that sign-off
# timed, from the nom_voltage of every Liberty file that each of them read
def liberty_voltage(path):
    if not os.path.isfile(path):
        raise CannotRun(f"{path} is missing")
    with open(path, errors="replace") as stream:
        for line in stream:
            found = re.match(r"\s*nom_voltage\s*:\s*([^;\s]+)\s*;", line)
            if found:
                return number(found.group(1), path)
    raise CannotRun(f"{path} gives no nom_voltage")


def slow_corner_voltage(run_dir):
    scripts = sorted(glob.glob(os.path.join(run_dir, "timing", "*", "slow*", "sta.tcl")))
    if not scripts:
        raise CannotRun(f"{run_dir}/timing holds no slow corner's timing script")
    corners = []
    for script in scripts:
        with open(script) as stream:
            found = re.findall(r"^set ::so::libs \[list (.*)\]\s*$", stream.read(), re.M)
        libraries = re.findall(r"\"([^\"]+)\"", found[0]) if len(found) == 1 else []
        if not libraries:
            raise CannotRun(f"{script} names no Liberty files (::so::libs)")
        volts = {liberty_voltage(library) for library in libraries}
        if len(volts) != 1:
            raise CannotRun(f"the Liberty files of {script} disagree on nom_voltage: {sorted(volts)}")
        corners.append((volts.pop(), os.path.basename(os.path.dirname(script))))
    volts, corner = min(corners)
    if volts <= 0:
        raise CannotRun(f"the slow corner {corner} gives {volts:g} V")
    return volts, corner


# grid geometry from the database, in um
class Index:
    def __init__(self):
        self.buckets = {}

    def add(self, box, item):
        x0, y0, x1, y1 = box
        for i in range(int(x0 // BUCKET), int(x1 // BUCKET) + 1):
            for j in range(int(y0 // BUCKET), int(y1 // BUCKET) + 1):
                self.buckets.setdefault((i, j), []).append((box, item))

    def find(self, x, y, reach=TOLERANCE):
        found = []
        i, j = int(x // BUCKET), int(y // BUCKET)
        for key in [(i + di, j + dj) for di in (-1, 0, 1) for dj in (-1, 0, 1)] if reach > TOLERANCE else [(i, j)]:
            for box, item in self.buckets.get(key, []):
                if box[0] - reach <= x <= box[2] + reach and box[1] - reach <= y <= box[3] + reach and (box, item) not in found:
                    found.append((box, item))
        return found


def grid_shapes(block, net_name):
    net = block.findNet(net_name)
    if net is None:
        raise CannotRun(f"the database has no net {net_name}")
    scale = block.getDbUnitsPerMicron()

    def microns(rect):
        return (rect.xMin() / scale, rect.yMin() / scale, rect.xMax() / scale, rect.yMax() / scale)

    wires = {}
    vias = {}
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                cuts = 0
                for shape in via.getBoxes():
                    layer = shape.getTechLayer()
                    if layer is not None and layer.getType() == "CUT":
                        cuts += 1
                    elif layer is not None and layer.getType() == "ROUTING":
                        plate = ((x + shape.xMin()) / scale, (y + shape.yMin()) / scale,
                                 (x + shape.xMax()) / scale, (y + shape.yMax()) / scale)
                        wires.setdefault(layer.getName(), Index()).add(plate, "strap")
                pair = (via.getBottomLayer().getName(), via.getTopLayer().getName())
                vias.setdefault(pair, Index()).add(microns(box), [cuts, 0])
            else:
                wires.setdefault(box.getTechLayer().getName(), Index()).add(microns(box), "strap")

    # the solver also runs current through the supply pins of cells and macros,
    # which are shown but are not straps of the grid
    for iterm in net.getITerms():
        kind = "macro pin" if iterm.getInst().getMaster().isBlock() else "cell pin"
        for layer, rect in iterm.getGeometries():
            if layer.getType() == "ROUTING":
                wires.setdefault(layer.getName(), Index()).add(microns(rect), kind)
    if not wires or not vias:
        raise CannotRun(f"{net_name} has no grid wires or vias in the database")
    return wires, vias


# width across the current's direction, from the widest shape under both ends,
# or else the narrower of the widest shapes under each end
def wire_width(index, x0, y0, x1, y1):
    across = 0 if abs(x1 - x0) < abs(y1 - y0) else 1

    def width(entry):
        return entry[0][across + 2] - entry[0][across]

    if index is None:
        return None, None
    first, second = index.find(x0, y0), index.find(x1, y1)
    if not first or not second:
        return None, None
    shared = [entry for entry in first if entry in second]
    if shared:
        entry = max(shared, key=lambda entry: (width(entry), entry[1] == "strap"))
    else:
        entry = min(max(first, key=width), max(second, key=width), key=width)
    return width(entry), entry[1]


def read_rows(path, header):
    if not os.path.isfile(path):
        raise CannotRun(f"{path} is missing")
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        if next(reader, None) != header:
            raise CannotRun(f"{path} does not start with the header {','.join(header)}")
        for count, row in enumerate(reader, start=2):
            if len(row) != len(header):
                raise CannotRun(f"{path}:{count}: unread line: {','.join(row)}")
            yield count, row


# densities of one net at the scaled power
# the solver splits a via array into several resistors between its nodes, so
# each resistor is given an equal share of the array's cuts
def net_densities(run_dir, net, wires, vias, limits, order, factor):
    path = os.path.join(run_dir, "ir", f"{net}.current.csv")
    straps = {}
    via_rows = []
    for count, row in read_rows(path, CURRENT_HEADER):
        lower, upper = row[0], row[3]
        x0, y0, x1, y1 = (number(value, f"{path}:{count}") for value in (row[1], row[2], row[4], row[5]))
        current = abs(number(row[6], f"{path}:{count}")) * 1e3 * factor
        middle = ((x0 + x1) / 2, (y0 + y1) / 2)
        if lower == upper:
            width, kind = wire_width(wires.get(lower), x0, y0, x1, y1)
            if width is None or width <= 0:
                raise CannotRun(f"{path}:{count}: no {lower} shape of {net} under the segment at ({middle[0]:.2f}, {middle[1]:.2f})")
            if lower not in limits:
                raise CannotRun(f"{lower} has no DCCURRENTDENSITY")
            density = current / width
            entry = (density / limits[lower], density, lower, middle, kind)
            if (lower, kind) not in straps or entry > straps[(lower, kind)]:
                straps[(lower, kind)] = entry
        else:
            # the solver may hang a via resistor between nodes in two arrays or
            # beside one, so the array under both nodes takes it, else the one
            # under its lower node, its upper node, its middle, or the nearest
            # within VIA_REACH of its middle
            pair = (lower, upper) if (lower, upper) in vias else (upper, lower)
            found = []
            if pair in vias:
                ends = [vias[pair].find(x0, y0), vias[pair].find(x1, y1)]
                found = [entry for entry in ends[0] if entry in ends[1]] or ends[0] or ends[1] \
                    or vias[pair].find(*middle) or vias[pair].find(*middle, VIA_REACH)
            if not found:
                raise CannotRun(f"{path}:{count}: no {lower}-{upper} via of {net} at ({middle[0]:.2f}, {middle[1]:.2f})")
            box, array = min(found, key=lambda entry: max(entry[0][0] - middle[0], middle[0] - entry[0][2], 0)
                             + max(entry[0][1] - middle[1], middle[1] - entry[0][3], 0))
            array[1] += 1
            cut = cut_between(order, lower, upper)
            if cut not in limits:
                raise CannotRun(f"{cut} has no DCCURRENTDENSITY")
            via_rows.append((current, array, cut, middle))
    cuts = {}
    for current, array, cut, middle in via_rows:
        density = current / (array[0] / array[1])
        entry = (density / limits[cut], density, cut, middle, "via")
        if cut not in cuts or entry > cuts[cut]:
            cuts[cut] = entry
    if not any(kind == "strap" for _, kind in straps) or not cuts:
        raise CannotRun(f"{path} has no strap or no via rows")
    return straps, cuts


def worst_drop(run_dir, net, supply):
    path = os.path.join(run_dir, "ir", f"{net}.voltage.csv")
    worst = None
    for count, row in read_rows(path, VOLTAGE_HEADER):
        drop = abs(number(row[5], f"{path}:{count}") - supply)
        if worst is None or drop > worst[0]:
            worst = (drop, row[0].replace("\\", ""), number(row[3], path), number(row[4], path))
    if worst is None:
        raise CannotRun(f"{path} has no voltages")
    return worst


def check(database, run_dir, lef):
    limits, order = lef_limits(lef)
    power = workload_power(run_dir)
    nets = sorted(os.path.basename(path)[:-len(".current.csv")]
                  for path in glob.glob(os.path.join(run_dir, "ir", "*.current.csv")))
    if not nets:
        raise CannotRun(f"{run_dir}/ir has no current files")
    basis, corner = slow_corner_voltage(run_dir)
    runs = {net: ir_run(run_dir, net) for net in nets}
    if not os.path.isfile(database):
        raise CannotRun(f"{database} is missing")
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()

    lines = []
    failed = []
    rows = []
    for net in nets:
        run_power, supply, run_volts = runs[net]
        factor = LOAD_FACTOR * power / run_power * run_volts / basis
        lines.append(f"{net}: the IR run drew {run_power:.1f} mW at {run_volts:g} V, so its currents are scaled by "
                     f"{factor:.3f} to {LOAD_FACTOR} times the workload's {power:.1f} mW at {basis:g} V "
                     f"(slow corner {corner})")
        wires, vias = grid_shapes(block, net)
        straps, cuts = net_densities(run_dir, net, wires, vias, limits, order, factor)
        rows += [(net, entry) for entry in list(straps.values()) + list(cuts.values())]
        drop, instance, x, y = worst_drop(run_dir, net, supply)
        lines.append(f"{net}: worst IR drop {1e3 * drop:.2f} mV at {instance} ({x:.2f}, {y:.2f}) in the run, "
                     f"{1e3 * drop * factor:.2f} mV ({100 * drop * factor / basis:.2f}% of {basis:g} V) "
                     f"at {LOAD_FACTOR} times the workload's power")

    # table and verdict
    # the supply pins of cells and macros are shown and not judged
    def place(row):
        net, (_, _, layer, _, kind) = row
        return net, order.index((layer, "CUT" if kind == "via" else "ROUTING")), kind

    table = [f"{'net':<5} {'layer':<10} {'kind':<9} {'density':>14} {'of limit':>9}  location (um)"]
    for net, (share, density, layer, (x, y), kind) in sorted(rows, key=place):
        unit = "mA/cut" if kind == "via" else "mA/um"
        table.append(f"{net:<5} {layer:<10} {kind:<9} {density:>7.3f} {unit:<6} {100 * share:>8.1f}%  ({x:.2f}, {y:.2f})")
        if share > SHARE and kind in ("strap", "via"):
            failed.append((share, net, layer, kind, x, y))
    for kind in ("strap", "via"):
        net, (share, density, layer, (x, y), _) = max((row for row in rows if row[1][4] == kind), key=lambda row: row[1][0])
        lines.append(f"worst {kind}: {layer} at ({x:.2f}, {y:.2f}) on {net}, {100 * share:.1f}% of the LEF limit")
    if failed:
        share, net, layer, kind, x, y = max(failed)
        lines.append(f"{CHECK}: FAIL, worst {layer} {kind} at ({x:.2f}, {y:.2f}) on {net} at {100 * share:.1f}% "
                     f"of the LEF limit, over {100 * SHARE:.0f}%")
    else:
        worst = max(row[1][0] for row in rows if row[1][4] in ("strap", "via"))
        lines.append(f"{CHECK}: PASS, every strap and via within {100 * SHARE:.0f}% of the LEF limit (worst {100 * worst:.1f}%)")
    return table + lines, bool(failed)


def run(database, run_dir, lef):
    try:
        lines, failed = check(database, run_dir, lef)
    except CannotRun as error:
        return [f"{CHECK}: FAIL, cannot run: {error}"], True
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        return [f"{CHECK}: FAIL, cannot run: {type(error).__name__}: {error}"], True
    return lines, failed


# edited databases and run folders
# each case must fail with the line that it expects
def scratch_run(run_dir, work):
    # the current and voltage files are linked, not copied, because of their
    # size, so a case must replace them and never write into them
    scratch = os.path.join(work, "run")
    for path in [os.path.join(run_dir, "report.json")] \
            + glob.glob(os.path.join(run_dir, "ir", "*")) \
            + glob.glob(os.path.join(run_dir, "timing", "*", "slow*", "sta.tcl")):
        target = os.path.join(scratch, os.path.relpath(path, run_dir))
        os.makedirs(os.path.dirname(target), exist_ok=True)
        if path.endswith(".csv"):
            os.symlink(os.path.abspath(path), target)
        else:
            shutil.copyfile(path, target)
    return scratch


def self_test(database, run_dir, lef):
    status = 0
    cases = sorted(glob.glob(os.path.join("tests", "cases", f"{CHECK}_*.tcl")))
    if not cases:
        print(f"{CHECK}: no cases in tests/cases")
        return 1
    for case in cases:
        name = os.path.basename(case)[:-len(".tcl")]
        with open(case) as stream:
            expected = [line[len("# expect: "):].strip() for line in stream if line.startswith("# expect: ")]
        with tempfile.TemporaryDirectory() as work:
            edited = os.path.join(work, "case.odb")
            scratch = scratch_run(run_dir, work)
            environment = dict(os.environ, CASE_INPUT=database, CASE_OUTPUT=edited, CASE_RUN=scratch)
            edit = subprocess.run(["openroad", "-exit", "-no_splash", "-no_init", "-threads", "4", case],
                                  env=environment, capture_output=True, text=True)
            if edit.returncode != 0:
                print(f"{name}: the edit did not run")
                status = 1
                continue

            # a case that edits only the run folder writes no database, and a
            # database case that failed to write one is caught when the check passes
            lines, failed = run(edited if os.path.isfile(edited) else database, scratch, lef)
        if not failed:
            print(f"{name}: the check passed the edited inputs")
            status = 1
        elif not expected or not any(expected[0] in line for line in lines):
            print("\n".join(lines))
            print(f"{name}: the check failed without the line: {expected[0] if expected else '(none given)'}")
            status = 1
        else:
            print(f"{name}: fails as expected: {next(line for line in lines if expected[0] in line)}")
    return status


def main():
    parser = argparse.ArgumentParser(prog=CHECK)
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("database")
    parser.add_argument("run_dir")
    parser.add_argument("lef")
    arguments = parser.parse_args()

    lines, failed = run(arguments.database, arguments.run_dir, arguments.lef)
    print("\n".join(lines))
    status = 1 if failed else 0
    if arguments.self_test and self_test(arguments.database, arguments.run_dir, arguments.lef):
        status = 1
    sys.exit(status)


main()
