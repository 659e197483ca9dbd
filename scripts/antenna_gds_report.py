import math
import re
import sys
import xml.etree.ElementTree as tree

report, label, topcell = sys.argv[1:4]
metals = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
vias = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
required = ["Ant.a", "Ant.c"] + ["Ant.b_" + name for name in metals] + ["Ant.d_" + name for name in vias]
shapes = ("polygon", "box", "edge", "edge-pair", "path")
pair = re.compile(r"(-?[\d.]+(?:e[-+]?\d+)?),(-?[\d.]+(?:e[-+]?\d+)?)")


def cannot_run(reason):
    print(f"{label}: FAIL, cannot run: {reason}")
    sys.exit(2)


def short(layer):
    for long_name, short_name in (("TopMetal", "tm"), ("Metal", "m"), ("TopVia", "tv"), ("Via", "v")):
        if layer.startswith(long_name):
            return short_name + layer[len(long_name):]
    return layer


# the property that each cumulative rule compares with its limit
def ratio_key(category):
    rule, _, layer = category.partition("_")
    if rule in ("Ant.b", "Ant.e"):
        return "m1_ratio" if layer == "Metal1" else "sum_m1_" + short(layer)
    if rule in ("Ant.d", "Ant.f"):
        return "sum_v1" if layer == "Via1" else "sum_v1_" + short(layer)
    return None


def transform(text, x, y):
    match = re.fullmatch(r"([rm])([\d.]+) \*([\d.]+) (-?[\d.e+-]+),(-?[\d.e+-]+)", (text or "").strip())
    if not match:
        cannot_run(f"unread cell transformation '{text}'")
    kind, angle, scale, dx, dy = match.groups()
    angle = math.radians(float(angle) * (2 if kind == "m" else 1))
    if kind == "m":
        y = -y
    cosine, sine = math.cos(angle), math.sin(angle)
    scale = float(scale)
    return scale * (x * cosine - y * sine) + float(dx), scale * (x * sine + y * cosine) + float(dy)


try:
    root = tree.parse(report).getroot()
except (OSError, tree.ParseError) as error:
    cannot_run(f"report unreadable ({error})")
if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
    cannot_run("report has no categories or items")
if root.findtext("top-cell") != topcell:
    cannot_run(f"report is of cell {root.findtext('top-cell')}, not {topcell}")

# categories in report order
categories = {}


def read_categories(node, prefix):
    for category in node.findall("category"):
        name = prefix + category.findtext("name", "")
        limit = re.search(r"[:=] *(\d+(?:\.\d+)?)\.?$", category.findtext("description", ""))
        categories[name] = {"limit": limit.group(1) if limit else None, "items": []}
        if category.find("categories") is not None:
            read_categories(category.find("categories"), name + ".")


read_categories(root.find("categories"), "")
for name in required:
    if name not in categories:
        cannot_run(f"report has no category {name}")

# first placement of each cell in the top cell
parents = {}
for cell in root.iter("cell"):
    if cell.find("name") is not None:
        reference = cell.find("references/ref")
        if reference is not None:
            parents[cell.findtext("name")] = (reference.findtext("parent"), reference.findtext("trans"))

for item in root.find("items").findall("item"):
    category = item.findtext("category", "").replace("'.'", ".").strip("'")
    if category not in categories:
        cannot_run(f"item of unknown category '{category}'")
    cell = item.findtext("cell", "")
    centre = None
    values = {}
    for value in item.findall("values/value"):
        match = re.fullmatch(r"(?:\[#?([^\]]*)\] )?([\w-]+): (.*)", (value.text or "").strip(), re.S)
        if not match:
            cannot_run(f"unread value '{value.text}' in {category}")
        tag, kind, text = match.groups()
        if kind in shapes and centre is None:
            points = [(float(x), float(y)) for x, y in pair.findall(text)]
            if not points:
                cannot_run(f"unread shape '{text}' in {category}")
            xs, ys = [x for x, _ in points], [y for _, y in points]
            centre = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        elif tag:
            values[tag] = text
    if centre is None:
        cannot_run(f"item without a shape in {category}")

    x, y = centre
    inside = cell
    while inside != topcell:
        if inside not in parents:
            cannot_run(f"cell {inside} of an item has no placement in {topcell}")
        inside, trans = parents[inside]
        x, y = transform(trans, x, y)
    ratio = values.get(ratio_key(category))
    categories[category]["items"].append((cell, x, y, ratio, values))

# one line a category, then its items, worst ratio first
total = 0
positions = set()
for name, category in categories.items():
    items = category["items"]
    ratios = [float(ratio) for _, _, _, ratio, _ in items if ratio is not None]
    line = f"{label}: {name} {len(items)} item{'' if len(items) == 1 else 's'}"
    if ratios:
        line += f", worst ratio {max(ratios):g}"
    if category["limit"]:
        line += f" (limit {category['limit']})"
    print(line)
    total += len(items)
    positions.update((cell, round(x, 3), round(y, 3)) for cell, x, y, _, _ in items)
for name, category in categories.items():
    for cell, x, y, ratio, values in sorted(category["items"], key=lambda item: -float(item[3] or 0)):
        line = f"{label}: item {name} at {x:.3f} {y:.3f} um"
        if cell != topcell:
            line += f" (in {cell}, its first placement)"
        if ratio is not None:
            line += f", ratio {float(ratio):g}"
        shown = [f"{tag} {text}" for tag, text in sorted(values.items()) if text not in ("0", "0.0")]
        if shown:
            line += ": " + ", ".join(shown)
        print(line)

if total:
    places = f"{len(positions)} place{'' if len(positions) == 1 else 's'}"
    print(f"{label}: FAIL, {total} item{'' if total == 1 else 's'} over the kit's antenna rules, at {places}")
    sys.exit(1)
print(f"{label}: PASS, no item over the kit's antenna rules in {len(categories)} categories")
