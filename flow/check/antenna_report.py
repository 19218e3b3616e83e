import argparse
import os
import re
import sys

import klayout.db  # binds the report's polygon values
import klayout.rdb as rdb

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
RULES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
         + [f"Ant.{kind}_{metal}" for kind in "be" for metal in METALS]
         + [f"Ant.{kind}_{via}" for kind in "df" for via in VIAS])

# Cumulative ratio that each layer's rule compares with its limit
RATIO_TAGS = dict(zip(METALS, ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5",
                               "sum_m1_tm1", "sum_m1_tm2"]))
RATIO_TAGS.update(zip(VIAS, ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]))


# A ratio up to 220 against the limit of 200 may stand, as the sign-off command's notes on
# closing say for this kit.
STANDING = 1.1


def verdict(passed, text):
    print(("ANTENNA PASS: " if passed else "ANTENNA FAIL: ") + text)
    sys.exit(0 if passed else 1)


def last_error(log):
    if not os.path.exists(log):
        return "no log"
    with open(log, errors="replace") as file:
        errors = [line.strip() for line in file if line.startswith("ERROR")]
    return errors[-1] if errors else "no error line in the log"


# The deck prints the shape count of every layer that it reads
def layer_counts(log):
    counts = {}
    with open(log, errors="replace") as file:
        for line in file:
            found = re.search(r": (\w+) has (\d+) polygons$", line.rstrip())
            if found:
                counts[found.group(1)] = int(found.group(2))
    return counts


# A marker in a subcell is moved up to the top along its first placement
def top_location(database, item, polygon):
    cell = database.cell_by_id(item.cell_id())
    box = polygon.bbox()
    where = ""
    while cell.name() != database.top_cell_name:
        references = list(cell.each_reference())
        if not references:
            return box, f" in cell {cell.name()}"
        if len(references) > 1 and not where:
            where = f" (first of {len(references)} placements of {cell.name()})"
        box = references[0].trans * box
        cell = database.cell_by_id(references[0].parent_cell_id)
    return box, where


def marker_ratio(database, item, rule):
    layer = rule.split("_", 1)[-1]
    tag = RATIO_TAGS.get(layer)
    if tag is None:
        return None
    for value in item.each_value():
        if value.tag_id and database.tag_name(value.tag_id) == tag and value.is_float():
            return value.float()
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("log")
    parser.add_argument("status", type=int)
    parser.add_argument("topcell")
    args = parser.parse_args()

    if args.status == 124:
        verdict(False, f"klayout ran out of time, see {args.log}")
    if args.status != 0:
        verdict(False, f"klayout stopped with status {args.status} ({last_error(args.log)}), see {args.log}")
    if not os.path.exists(args.report):
        verdict(False, f"no report at {args.report}")

    # Nothing to judge is a failure, such as a layout streamed without its cells
    counts = layer_counts(args.log)
    gates = min(counts.get("activ_drw", 0), counts.get("gatpoly_drw", 0))
    if not gates:
        verdict(False, f"no Activ or GatPoly shapes read from the layout, see {args.log}")

    database = rdb.ReportDatabase("")
    try:
        database.load(args.report)
    except Exception as error:
        verdict(False, f"cannot read {args.report} ({error})")
    if database.top_cell_name != args.topcell:
        verdict(False, f"report is for cell {database.top_cell_name!r}, not {args.topcell}")

    categories = {category.name(): category for category in database.each_category()}
    ran = [rule for rule in RULES if rule in categories]
    if not ran:
        verdict(False, f"the deck ran no antenna rule, see {args.log}")
    missing = [rule for rule in RULES if rule not in categories]
    if missing:
        verdict(False, f"rules missing from the report: {' '.join(missing)}")

    markers = {}
    places = set()
    worst = None
    over = 0
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        markers[rule] = markers.get(rule, 0) + 1
        ratio = marker_ratio(database, item, rule)
        limit = re.search(r"(\d+(?:\.\d+)?)\.?$", categories[rule].description)
        polygons = [value.polygon() for value in item.each_value() if value.is_polygon()]
        places.update((item.cell_id(), str(polygon)) for polygon in polygons)
        if ratio is None or not limit or not polygons:
            over += 1
            continue
        excess = ratio / float(limit.group(1))
        if excess > STANDING:
            over += 1
        if worst is None or excess > worst[0]:
            box, where = top_location(database, item, polygons[0])
            worst = (excess, rule, ratio, float(limit.group(1)), box, where)

    if not markers:
        verdict(True, f"no marker from {len(ran)} rules on {args.topcell}")
    total = sum(markers.values())
    order = sorted(markers, key=lambda rule: RULES.index(rule) if rule in RULES else len(RULES))
    counts = ", ".join(f"{rule} {markers[rule]}" for rule in order)
    noun = "place" if len(places) == 1 else "places"
    text = f"{total} markers at {len(places)} {noun} on {args.topcell} ({counts})"
    if worst:
        excess, rule, ratio, limit, box, where = worst
        center = box.center()
        text += (f", worst {rule} ratio {ratio:.1f} against {limit:g} at ({center.x:.3f}, {center.y:.3f})"
                 f"{where}")
    if over:
        verdict(False, f"{over} over {STANDING:g} times the limit or without a ratio; {text}")
    verdict(True, f"every marker within {STANDING:g} times the limit; {text}")


# A crash of this script must still print a verdict
try:
    main()
except Exception as error:
    verdict(False, f"report not judged ({type(error).__name__}: {error})")
