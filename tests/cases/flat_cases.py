import argparse
import fnmatch
import os
import re
import shutil
import sys

CORNERS = ("slow_1p08V_125C", "fast_1p32V_m40C")


def link(source, target):
    os.makedirs(os.path.dirname(target), exist_ok=True)
    if os.path.lexists(target):
        os.remove(target)
    os.symlink(os.path.abspath(source), target)


def fresh(folder):
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)


def short_period(args):
    fresh(args.out)
    changed = 0
    for name in sorted(os.listdir(args.sdc_dir)):
        if not name.endswith(".sdc"):
            continue
        with open(os.path.join(args.sdc_dir, name)) as file:
            text = file.read()
        text, count = re.subn(r"(create_clock -name clk -period )[0-9.]+", r"\g<1>" + args.period, text)
        changed += count
        with open(os.path.join(args.out, name), "w") as file:
            file.write(text)
    if not changed:
        sys.exit("no create_clock for clk in " + args.sdc_dir)


# A net is chosen by its name or by one of its pins, given as instance:pin. Every
# resistor of that net is scaled.
def slow_clock_net(args):
    fresh(args.out)
    link(os.path.join(args.signoff_out, "layout", "final.v"), os.path.join(args.out, "layout", "final.v"))
    os.makedirs(os.path.join(args.out, "parasitics"))
    for corner in CORNERS:
        source = os.path.join(args.signoff_out, "parasitics", corner + ".spef")
        target = os.path.join(args.out, "parasitics", corner + ".spef")
        chosen = scale_net(source, target, args.net, args.pin, float(args.factor))
        print(f"{corner}: resistance of {chosen} times {args.factor}")


def scale_net(source, target, net_pattern, pin, factor):
    names = {}
    chosen = None
    section = []
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            entry = re.match(r"^\*(\d+) (\S+)$", line)
            if entry and not section:
                names["*" + entry.group(1)] = entry.group(2)
            if line.startswith("*D_NET") and chosen is None:
                section = [line]
                continue
            if section:
                section.append(line)
                if line.startswith("*END"):
                    block, chosen = pick(section, names, net_pattern, pin, factor)
                    out.writelines(block)
                    section = []
                continue
            out.write(line)
    if chosen is None:
        sys.exit(f"no net matches {net_pattern or pin} in {source}")
    return chosen


def pick(section, names, net_pattern, pin, factor):
    net = section[0].split()[1]
    net_name = names.get(net, net)
    pins = []
    for line in section:
        connection = re.match(r"^\*[IP] (\S+) ", line)
        if connection:
            node = connection.group(1)
            instance, _, port = node.rpartition(":")
            pins.append(f"{names.get(instance, instance)}:{port}" if instance else names.get(node, node))
    wanted = fnmatch.fnmatchcase(net_name, net_pattern) if net_pattern else pin in pins
    if not wanted:
        return section, None
    block = []
    in_resistors = False
    for line in section:
        if line.startswith("*RES"):
            in_resistors = True
        elif line.startswith("*"):
            in_resistors = False
        fields = line.split()
        if in_resistors and len(fields) == 4:
            fields[3] = f"{float(fields[3]) * factor:g}"
            line = " ".join(fields) + "\n"
        block.append(line)
    return block, net_name


# Delay cells under the repair's name, tied low and driving nothing, so that the parasitics
# still fit the netlist.
def extra_hold_buffers(args):
    fresh(args.out)
    for corner in CORNERS:
        link(os.path.join(args.signoff_out, "parasitics", corner + ".spef"),
             os.path.join(args.out, "parasitics", corner + ".spef"))
    with open(os.path.join(args.signoff_out, "layout", "final.v")) as file:
        text = file.read()
    end = text.rfind("endmodule")
    cells = "".join(f" sg13g2_dlygate4sd3_1 hold_extra{index} (.A(1'b0));\n" for index in range(int(args.count)))
    os.makedirs(os.path.join(args.out, "layout"))
    with open(os.path.join(args.out, "layout", "final.v"), "w") as file:
        file.write(text[:end] + cells + text[end:])


# The power table loses the row of the first clock buffer, and the run's total loses its
# power with it, so that only the missing row can fail the breakdown.
def dropped_power_row(args):
    fresh(args.out)
    link(os.path.join(args.signoff_out, "layout", "final.v"), os.path.join(args.out, "layout", "final.v"))
    for kept in (os.path.join("parasitics", "typ_1p20V_25C.spef"), os.path.join("activity", "activity.tcl")):
        link(os.path.join(args.signoff_out, kept), os.path.join(args.out, kept))
    with open(os.path.join(args.signoff_out, "power", "instances.tsv")) as file:
        lines = file.read().splitlines()
    header = lines[0].split("\t")
    dropped = None
    kept = [lines[0]]
    for line in lines[1:]:
        fields = line.split("\t")
        if dropped is None and fields[header.index("instance")].startswith("clkbuf_"):
            dropped = fields
            continue
        kept.append(line)
    if dropped is None:
        sys.exit("no clkbuf_ row in " + args.signoff_out)
    os.makedirs(os.path.join(args.out, "power"))
    with open(os.path.join(args.out, "power", "instances.tsv"), "w") as file:
        file.write("\n".join(kept) + "\n")
    with open(os.path.join(args.signoff_out, "report.json")) as file:
        report = file.read()
    total = float(dropped[header.index("total_w")]) * 1e3
    report, count = re.subn(r'("power_mw"\s*:\s*)([0-9.eE+-]+)',
                            lambda match: match.group(1) + repr(float(match.group(2)) - total), report, count=1)
    if not count:
        sys.exit("no power_mw in " + args.signoff_out)
    with open(os.path.join(args.out, "report.json"), "w") as file:
        file.write(report)
    print(f"dropped {dropped[0]}, {total:.4f} mW")


# The files that the release table reads, linked into a new folder, with one of them copied
# without the lines that match a pattern.
TABLE_FILES = ["signoff/head_full/report.json", "signoff/top_full/report.json",
               "flatcheck/power/head.tsv", "flatcheck/power/top.tsv",
               "flatcheck/wire/head.tsv", "flatcheck/wire/top.tsv"] + [
    "flatcheck/top/%s/%s" % (corner, name) for corner in ("slow", "fast")
    for name in ("clock_targets.log", "flat_timing.log")]


def drop_line(args):
    fresh(args.out)
    if args.file not in TABLE_FILES:
        sys.exit("not a file of the release table: " + args.file)
    for name in TABLE_FILES:
        if name != args.file:
            link(os.path.join(args.build, name), os.path.join(args.out, name))
    with open(os.path.join(args.build, args.file)) as file:
        lines = file.readlines()
    kept = [line for line in lines if not re.search(args.pattern, line)]
    if len(kept) == len(lines):
        sys.exit("no line of %s matches %s" % (args.file, args.pattern))
    os.makedirs(os.path.dirname(os.path.join(args.out, args.file)), exist_ok=True)
    with open(os.path.join(args.out, args.file), "w") as file:
        file.writelines(kept)
    print(f"dropped {len(lines) - len(kept)} lines of {args.file}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    period = commands.add_parser("period")
    period.add_argument("sdc_dir")
    period.add_argument("out")
    period.add_argument("period")
    period.set_defaults(run=short_period)

    clock = commands.add_parser("clock-net")
    clock.add_argument("signoff_out")
    clock.add_argument("out")
    clock.add_argument("factor")
    chosen = clock.add_mutually_exclusive_group(required=True)
    chosen.add_argument("--net")
    chosen.add_argument("--pin")
    clock.set_defaults(run=slow_clock_net)

    holds = commands.add_parser("holds")
    holds.add_argument("signoff_out")
    holds.add_argument("out")
    holds.add_argument("count")
    holds.set_defaults(run=extra_hold_buffers)

    power = commands.add_parser("power-row")
    power.add_argument("signoff_out")
    power.add_argument("out")
    power.set_defaults(run=dropped_power_row)

    dropped = commands.add_parser("drop-line")
    dropped.add_argument("build")
    dropped.add_argument("out")
    dropped.add_argument("file")
    dropped.add_argument("pattern")
    dropped.set_defaults(run=drop_line)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
