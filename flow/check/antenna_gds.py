import re
import sys
import xml.etree.ElementTree as ET

NAME = "GDS ANTENNAS"

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]

# Cumulative ratio that each category's marker carries
RATIOS = {}
for name, key in zip(METALS, ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5",
                              "sum_m1_tm1", "sum_m1_tm2"]):
    RATIOS["Ant.b_" + name] = key
    RATIOS["Ant.e_" + name] = key
for name, key in zip(VIAS, ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1",
                            "sum_v1_tv2"]):
    RATIOS["Ant.d_" + name] = key
    RATIOS["Ant.f_" + name] = key
CATEGORIES = ["Ant.a", "Ant.c", *RATIOS, "Ant.g", "Ant.h", "Ant.i"]

NUMBER = r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
SHAPE = re.compile(r"^(polygon|box|path|edge|edge-pair|text): *\((.*)\)")
PROPERTY = re.compile(r"^\[#(\w+)\] *(?:float|int): *(" + NUMBER + ")$")
TRANS = re.compile(r"^([rm])(0|45|90|135|180|270)(?: \*(" + NUMBER + "))? (" + NUMBER + "),(" + NUMBER + ")$")


class Unreadable(Exception):
    pass


def text(element, tag, where):
    child = element.find(tag)
    if child is None:
        raise Unreadable(f"{where} has no <{tag}>")
    return (child.text or "").strip()


def unquote(name):
    if len(name) >= 2 and name[0] == name[-1] == "'":
        return name[1:-1]
    return name


# Rotation codes as KLayout writes a simple transformation
def transform(code, x, y):
    match = TRANS.match(code)
    if not match:
        raise Unreadable(f"transformation '{code}'")
    kind, angle, scale, dx, dy = match.groups()
    scale = float(scale) if scale else 1.0
    x, y = x * scale, y * scale
    if kind == "m":
        # A mirror at angle a is the mirror at the x axis followed by a rotation of 2a
        y = -y
        angle = str(2 * int(angle))
    turns = {"0": (1, 0), "90": (0, 1), "180": (-1, 0), "270": (0, -1)}
    if angle not in turns:
        raise Unreadable(f"transformation '{code}'")
    cos, sin = turns[angle]
    return x * cos - y * sin + float(dx), x * sin + y * cos + float(dy)


# A marker in a child cell is placed at the first instance that the report names, up to
# the top cell. The report names one instance of each cell only.
def to_top(cells, cell, x, y, top):
    seen = set()
    while cell != top:
        if cell in seen or cell not in cells:
            raise Unreadable(f"no path from cell {cell} to {top}")
        seen.add(cell)
        parent, code = cells[cell]
        x, y = transform(code, x, y)
        cell = parent
    return x, y


def read_cells(root):
    cells = {}
    section = root.find("cells")
    if section is None:
        raise Unreadable("no <cells> section")
    for cell in section.findall("cell"):
        name = unquote(text(cell, "name", "a cell"))
        ref = cell.find("references/ref")
        if ref is not None:
            cells[name] = (unquote(text(ref, "parent", name)), text(ref, "trans", name))
    return cells


def read_limits(root):
    limits = {}
    section = root.find("categories")
    if section is None:
        raise Unreadable("no <categories> section")
    for category in section.findall("category"):
        name = unquote(text(category, "name", "a category"))
        numbers = re.findall(NUMBER, text(category, "description", name).split(":")[-1])
        limits[name] = float(numbers[-1]) if numbers else None
    return limits


def read_marker(item, index, cells, top):
    where = f"item {index}"
    category = unquote(text(item, "category", where))
    cell = unquote(text(item, "cell", where))
    shape = None
    values = {}
    for value in item.findall("values/value"):
        content = (value.text or "").strip()
        if shape is None and SHAPE.match(content):
            shape = SHAPE.match(content).group(2)
            continue
        match = PROPERTY.match(content)
        if match:
            values[match.group(1)] = float(match.group(2))
    if shape is None:
        raise Unreadable(f"{where} ({category}) has no shape")
    points = [float(number) for number in re.findall(NUMBER, shape.split("/")[0])]
    if len(points) < 2 or len(points) % 2:
        raise Unreadable(f"{where} ({category}) has shape '{shape}'")
    xs, ys = points[0::2], points[1::2]
    x, y = to_top(cells, cell, (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2, top)
    ratio = values.get(RATIOS.get(category))
    return {"category": category, "cell": cell, "x": x, "y": y, "ratio": ratio}


# A marker fails the check unless it is of Ant.b and its ratio is at most the accepted
# ratio, and so does a report that is missing, empty, of another top cell or short of one of
# the deck's categories, or a marker that cannot be read.
def check(level, top, path, accepted):
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        raise Unreadable(f"{path}: {error}")
    if root.tag != "report-database":
        raise Unreadable(f"{path} is no report database")
    if text(root, "top-cell", path) != top:
        raise Unreadable(f"{path} is a report of cell {text(root, 'top-cell', path)}, not {top}")
    limits = read_limits(root)
    missing = [name for name in CATEGORIES if name not in limits]
    if missing:
        raise Unreadable(f"no category {', '.join(missing)} in {path}")
    cells = read_cells(root)
    items = root.find("items")
    if items is None:
        raise Unreadable(f"no <items> section in {path}")
    markers = [read_marker(item, index, cells, top) for index, item in enumerate(items.findall("item"))]
    for marker in markers:
        marker["accepted"] = (accepted is not None and marker["category"].startswith("Ant.b_")
                              and marker["ratio"] is not None and marker["ratio"] <= accepted)

    # Markers
    if markers:
        print(f"{'category':<18} {'cell':<32} {'x um':>10} {'y um':>10} {'ratio':>10}")
    for marker in markers:
        ratio = "-" if marker["ratio"] is None else f"{marker['ratio']:.2f}"
        state = "accepted" if marker["accepted"] else ""
        print(f"{marker['category']:<18} {marker['cell']:<32} {marker['x']:>10.3f} {marker['y']:>10.3f} {ratio:>10} {state}")

    # Count per category
    print()
    print(f"{'category':<18} {'markers':>8} {'accepted':>8} {'limit':>8}")
    counts = {name: [0, 0] for name in limits}
    for marker in markers:
        counts.setdefault(marker["category"], [0, 0])
        counts[marker["category"]][0] += 1
        counts[marker["category"]][1] += marker["accepted"]
    for name, (count, kept) in counts.items():
        limit = "-" if limits.get(name) is None else f"{limits[name]:g}"
        print(f"{name:<18} {count:>8} {kept:>8} {limit:>8}")
    print()

    # Worst ratio against its limit
    rated = [marker for marker in markers if marker["ratio"] is not None and limits.get(marker["category"])]
    if rated:
        worst = max(rated, key=lambda marker: marker["ratio"] / limits[marker["category"]])
        summary = (f"worst {worst['category']} ratio {worst['ratio']:.2f} over limit "
                   f"{limits[worst['category']]:g} at ({worst['x']:.3f}, {worst['y']:.3f})")
    elif markers:
        summary = "no marker carries a ratio"
    else:
        summary = "no marker"
    gates = len({(marker["x"], marker["y"]) for marker in markers})

    # Verdict
    failed = [marker for marker in markers if not marker["accepted"]]
    kept = len(markers) - len(failed)
    if not markers:
        print(f"{NAME} PASS: {level} no marker in {len(limits)} categories of {top}")
        return True
    if not failed:
        print(f"{NAME} PASS: {level} {len(markers)} markers of Ant.b at most {accepted:g} accepted, "
              f"on {gates} gate shapes of {top}, {summary}")
        return True
    for name, (count, kept_here) in counts.items():
        if count - kept_here:
            print(f"FAIL {name}: {count - kept_here} marker{'s' if count - kept_here > 1 else ''}")
    print(f"{NAME} FAIL: {level} {len(failed)} markers in "
          f"{len({marker['category'] for marker in failed})} categories of {top} "
          f"({kept} more accepted, {gates} gate shapes in all), {summary}")
    return False


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit("usage: antenna_gds.py LEVEL TOP_CELL REPORT.lyrdb [ACCEPTED_RATIO]")
    level, top, path = sys.argv[1:4]
    accepted = float(sys.argv[4]) if len(sys.argv) == 5 else None
    try:
        passed = check(level, top, path, accepted)
    except Unreadable as error:
        print(f"{NAME} FAIL: {level} cannot read the report, {error}")
        passed = False
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
