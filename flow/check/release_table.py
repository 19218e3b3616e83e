"""Before-and-after table of two releases, in reStructuredText, from their build folders.

    python3 flow/check/release_table.py BEFORE_NAME BEFORE_BUILD AFTER_NAME AFTER_BUILD

Each build folder is read as `make signoff` leaves it:

- signoff/head_full/report.json and signoff/top_full/report.json (sign-off's figures and
  its IR drop items),
- flatcheck/power/head.tsv and top.tsv (`make check-clock-power`),
- flatcheck/wire/head.tsv and top.tsv (`make report-clock-wire`),
- flatcheck/top/slow and fast: clock_targets.log and flat_timing.log (`make
  check-clock-targets check-flat`).

A missing file, figure or verdict line, or a line that the script cannot read, stops it
with an error and status 1; it prints no table then.
"""
import json
import os
import re
import sys
from collections import defaultdict


class Missing(Exception):
    pass


def need(condition, what):
    if not condition:
        raise Missing(what)


def read_text(path):
    need(os.path.isfile(path), "no file " + path)
    with open(path) as file:
        return file.read()


# Clock cells are the kinds that clock_power.tcl counts in its total (its proc
# clock_cell_kind): everything but flops, SRAMs, partitions, other loads, logic and gates.
NOT_CLOCK_CELL = re.compile(r"^(flops|SRAMs|partitions|other clock loads|logic and other cells|clock gates)")
POWER_HEADER = ["level", "clock", "kind", "cell", "count", "internal_mw", "switching_mw",
                "wire_mw", "leakage_mw", "total_mw"]


def read_power(path, level):
    rows = []
    lines = read_text(path).splitlines()
    need(lines and lines[0].split("\t") == POWER_HEADER, "unexpected header in " + path)
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        need(len(fields) == len(POWER_HEADER) and fields[0] == level,
             "%s line %d cannot be read" % (path, number))
        try:
            count = int(fields[4])
            values = [float(value) for value in fields[5:]]
        except ValueError:
            raise Missing("%s line %d cannot be read" % (path, number))
        rows.append({"clock": fields[1], "kind": fields[2], "cell": fields[3], "count": count,
                     "wire": values[2], "leakage": values[3], "total": values[4]})
    need(rows, "no rows in " + path)
    return rows


def read_wire(path, level):
    figures = {}
    lines = read_text(path).splitlines()
    need(lines and lines[0] == "level\tfigure\tvalue", "unexpected header in " + path)
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        need(len(fields) == 3 and fields[0] == level, "%s line %d cannot be read" % (path, number))
        try:
            figures[fields[1]] = float(fields[2])
        except ValueError:
            raise Missing("%s line %d cannot be read" % (path, number))
    need("clock_wire_um" in figures, "no clock_wire_um in " + path)
    return figures


def read_report(path):
    report = json.loads(read_text(path))
    need(report.get("verdict") is not None and "figures" in report, "no verdict or figures in " + path)
    return report


def figure(report, name, path):
    need(name in report["figures"], "no figure %s in %s" % (name, path))
    return report["figures"][name]


def ir_items(report, path):
    items = {item["name"]: item["text"] for item in report["checks"].get("ir", {}).get("items", [])}
    result = {}
    for rail in ("VDD", "VSS"):
        text = items.get("drop/" + rail)
        need(text is not None, "no drop/%s item in %s" % (rail, path))
        match = re.match(r"([0-9.]+) % \(at most [0-9.]+\), ([0-9.]+) mV at (\S+) \(([0-9.]+), ([0-9.]+)\)", text)
        need(match, "drop/%s of %s cannot be read: %s" % (rail, path, text))
        result[rail] = match.groups()
    return result


TARGET_LINES = {
    "tap_spread": re.compile(r"^(PASS|FAIL) tap_spread: top \w+, (\d+) ps"),
    "insertion": re.compile(r"^(PASS|FAIL) insertion: top \w+, ([0-9.]+) ns"),
    "skew/clk": re.compile(r"^(PASS|FAIL) skew/clk: top \w+, ([0-9.]+) ns"),
    "skew/ring_clk": re.compile(r"^(PASS|FAIL) skew/ring_clk: top \w+, ([0-9.]+) ns"),
    "hold_buffers/top": re.compile(r"^(PASS|FAIL) hold_buffers/top: top \w+, ([0-9.]+)% of cell area \((\d+) hold"),
    "hold_buffers/head": re.compile(r"^(PASS|FAIL) hold_buffers/head: top \w+, ([0-9.]+)% of cell area \((\d+) hold"),
}
FLAT_LINE = re.compile(r"^FLAT TIMING (PASS|FAIL): top (\w+), setup (-?[0-9.]+) ns .*hold (-?[0-9.]+) ns")


def read_targets(path):
    found = {}
    for line in read_text(path).splitlines():
        for name, pattern in TARGET_LINES.items():
            match = pattern.match(line)
            if match:
                found[name] = match.groups()
    for name in TARGET_LINES:
        need(name in found, "no %s line in %s" % (name, path))
    need(re.search(r"^CLOCK TARGETS (PASS|FAIL)", read_text(path), re.M), "no verdict in " + path)
    return found


def read_flat(path):
    for line in read_text(path).splitlines():
        match = FLAT_LINE.match(line)
        if match:
            return match.groups()
    raise Missing("no FLAT TIMING verdict in " + path)


def load(build):
    run = {"power": {}, "wire": {}, "report": {}, "targets": {}, "flat": {}, "ir": {}}
    for level, folder in (("head", "head_full"), ("top", "top_full")):
        path = os.path.join(build, "signoff", folder, "report.json")
        run["report"][level] = read_report(path)
        run["ir"][level] = ir_items(run["report"][level], path)
        for name in ("power_mw", "leakage_power_mw", "setup_slack_ns", "hold_slack_ns", "cell_area_um2"):
            run[level + "_" + name] = figure(run["report"][level], name, path)
        run["power"][level] = read_power(os.path.join(build, "flatcheck", "power", level + ".tsv"), level)
        run["wire"][level] = read_wire(os.path.join(build, "flatcheck", "wire", level + ".tsv"), level)
    for corner in ("slow", "fast"):
        run["targets"][corner] = read_targets(os.path.join(build, "flatcheck", "top", corner, "clock_targets.log"))
        run["flat"][corner] = read_flat(os.path.join(build, "flatcheck", "top", corner, "flat_timing.log"))
    need("link_inputs" in run["wire"]["head"], "no link_inputs in the partition's wire table")
    return run


def kind_group(kind):
    # Tree stages are summed over their numbers: "tree, stage 12, gated" -> "tree stages, gated".
    return re.sub(r", stage \d+", " stages", kind)


def clock_kinds(rows):
    # Every row of the clock network: clock cells, clock gates, flop and SRAM clock pins.
    groups = defaultdict(lambda: [0, 0.0, 0.0])
    for row in rows:
        if row["kind"] in ("logic and other cells", "partitions"):
            continue
        key = (row["clock"], kind_group(row["kind"]))
        groups[key][0] += row["count"]
        groups[key][1] += row["total"]
        groups[key][2] += row["wire"]
    return groups


def clock_cells(rows):
    cells = defaultdict(lambda: [0, 0.0])
    total = 0.0
    for row in rows:
        if NOT_CLOCK_CELL.match(row["kind"]):
            continue
        cells[row["cell"]][0] += row["count"]
        cells[row["cell"]][1] += row["total"]
        total += row["total"]
    return cells, total


def mw(value):
    return "%.3f" % value


def table(rows, header):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def change(before, after):
    if before == 0:
        return ""
    return "%+.0f%%" % (100.0 * (after - before) / before)


def compare(names, runs):
    before, after = runs
    out = []
    rows = []

    def add(label, pick, form=mw, percent=True):
        values = [pick(run) for run in runs]
        rows.append([label] + [form(value) for value in values]
                    + [change(values[0], values[1]) if percent else ""])

    add("Top power_mw, four partitions and top (mW)", lambda r: r["top_power_mw"])
    add("Partition power_mw (mW)", lambda r: r["head_power_mw"])
    add("Top's own cells (mW)", lambda r: sum(x["total"] for x in r["power"]["top"] if x["kind"] != "partitions"))
    add("Clock cells of both levels (mW)",
        lambda r: 4 * clock_cells(r["power"]["head"])[1] + clock_cells(r["power"]["top"])[1])
    add("Clock cells, partition (mW)", lambda r: clock_cells(r["power"]["head"])[1])
    add("Clock cells, top (mW)", lambda r: clock_cells(r["power"]["top"])[1])
    add("Leakage, partition / top (uW)",
        lambda r: (1000 * r["head_leakage_power_mw"], 1000 * r["top_leakage_power_mw"]),
        lambda v: "%.2f / %.2f" % v, False)
    add("Cell area, partition / top (um2)", lambda r: (r["head_cell_area_um2"], r["top_cell_area_um2"]),
        lambda v: "{:,.0f} / {:,.0f}".format(*v), False)
    add("Sign-off setup / hold, partition (ns)", lambda r: (r["head_setup_slack_ns"], r["head_hold_slack_ns"]),
        lambda v: "%+.3f / %+.3f" % v, False)
    add("Sign-off setup / hold, top (ns)", lambda r: (r["top_setup_slack_ns"], r["top_hold_slack_ns"]),
        lambda v: "%+.3f / %+.3f" % v, False)
    add("Flat setup slow / hold fast (ns)", lambda r: (float(r["flat"]["slow"][2]), float(r["flat"]["fast"][3])),
        lambda v: "%+.3f / %+.3f" % v, False)
    for name, label, unit in (("insertion", "Insertion", "ns"), ("tap_spread", "Tap spread", "ps"),
                              ("skew/clk", "Skew clk", "ns"), ("skew/ring_clk", "Skew ring_clk", "ns")):
        add("%s, slow / fast (%s)" % (label, unit),
            lambda r, n=name: (r["targets"]["slow"][n][1], r["targets"]["fast"][n][1]),
            lambda v: "%s / %s" % v, False)
    add("Hold buffers, partition", lambda r: r["targets"]["slow"]["hold_buffers/head"][1:],
        lambda v: "%s%% (%s cells)" % v, False)
    add("Hold buffers, top", lambda r: r["targets"]["slow"]["hold_buffers/top"][1:],
        lambda v: "%s%% (%s cells)" % v, False)
    add("Link inputs with 1 / 2 delay cells (of 54)",
        lambda r: (r["wire"]["head"].get("link_inputs_with_1_delay_cells", 0),
                   r["wire"]["head"].get("link_inputs_with_2_delay_cells", 0)),
        lambda v: "%d / %d" % v, False)
    for level, label in (("head", "partition"), ("top", "top")):
        for rail in ("VDD", "VSS"):
            add("IR drop %s, %s" % (rail, label),
                lambda r, l=level, x=rail: r["ir"][l][x],
                lambda v: "%.3f%% at %s (%.0f, %.0f)" % (float(v[0]), v[2], float(v[3]), float(v[4])), False)
    out.append(table(rows, ["Figure", names[0], names[1], "Change"]))

    for level, label in (("head", "Partition"), ("top", "Top")):
        rows = []
        layers = sorted({key for run in runs for key in run["wire"][level]
                         if key.startswith("clock_wire_") and key != "clock_wire_um"},
                        key=lambda key: LAYER_ORDER.index(key[11:-3]) if key[11:-3] in LAYER_ORDER else 99)
        for key in layers + ["clock_wire_um"]:
            values = [run["wire"][level].get(key, 0.0) for run in runs]
            name = "all layers" if key == "clock_wire_um" else key[11:-3]
            rows.append([name] + ["{:,.0f}".format(value) for value in values] + [change(*values)])
        out.append("\n%s clock wire (um), by layer\n\n" % label + table(rows, ["Layer", names[0], names[1], "Change"]))

    for level, label in (("head", "Partition (each of four)"), ("top", "Top's own")):
        kinds = [clock_kinds(run["power"][level]) for run in runs]
        rows = []
        for key in sorted(set(kinds[0]) | set(kinds[1])):
            values = [kinds[i].get(key, [0, 0.0, 0.0]) for i in range(2)]
            rows.append([key[0], key[1]] + ["%d, %s (%s)" % (v[0], mw(v[1]), mw(v[2])) for v in values])
        out.append("\n%s: clock network by kind (count, mW with the wire's share in brackets)\n\n" % label
                   + table(rows, ["Clock", "Kind", names[0], names[1]]))

        cells = [clock_cells(run["power"][level])[0] for run in runs]
        rows = []
        for cell in sorted(set(cells[0]) | set(cells[1])):
            values = [cells[i].get(cell, [0, 0.0]) for i in range(2)]
            rows.append([cell] + ["%d, %s" % (v[0], mw(v[1])) for v in values])
        out.append("\n%s: clock cells by type (count, mW)\n\n" % label
                   + table(rows, ["Cell", names[0], names[1]]))
    return "\n".join(out)


LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def main(argv):
    if len(argv) != 5:
        sys.exit(__doc__)
    try:
        runs = [load(argv[2]), load(argv[4])]
    except Missing as error:
        print("RELEASE TABLE FAIL: %s" % error)
        return 1
    print(compare([argv[1], argv[3]], runs))
    print("\nRELEASE TABLE PASS: %s against %s" % (argv[3], argv[1]))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
