#!/usr/bin/env python3
# Usage: chains.py NETLIST PLUSARGS [BLOCK=LENGTH0,LENGTH1,LENGTH2,LENGTH3 ...]
import re
import sys
from collections import defaultdict

CHAIN_CLOCKS = ["clk", "clk", "clk", "ring_clk"]

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^{}]*\}|\\\S+|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)\s*;", re.M)
OUTPUT_PINS = ("Q", "X", "Y", "GCLK", "L_HI", "L_LO")


def fail(message):
    print(f"SCAN CHAINS FAIL: {message}")
    sys.exit(1)


def read_pins(body):
    # A bus pin of a block is written as a concatenation, most significant bit first.
    pins = {}
    for pin, net in PIN.findall(body):
        if net.startswith("{"):
            bits = [bit.strip() for bit in net[1:-1].split(",")]
            for index, bit in enumerate(reversed(bits)):
                pins[f"{pin}[{index}]"] = bit
        else:
            pins[pin] = net
    return pins


def read_netlist(path, blocks):
    with open(path) as handle:
        text = handle.read()
    cells = {}
    loads = defaultdict(list)
    drivers = {}
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = read_pins(body)
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUT_PINS or pin.startswith("A_DOUT") or (master in blocks and pin.startswith("scan_out")):
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    # An assign gives a port the name of an internal net.
    for left, right in ASSIGN.findall(text):
        loads[right].append((left, "PORT"))
        drivers.setdefault(left, (right, "ALIAS"))
    return cells, loads, drivers


def is_flop(cells, name):
    return name in cells and "SCD" in cells[name][1]


def follow(cells, loads, blocks, net, inverted):
    """Flops, blocks and ports reached from net through buffers and inverters."""
    reached = []
    pending = [(net, inverted)]
    seen = set()
    while pending:
        current, parity = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current.startswith("scan_out["):
            reached.append(("port", current, parity))
        for name, pin in loads.get(current, []):
            if pin == "PORT":
                reached.append(("port", name, parity))
                continue
            master, pins = cells[name]
            if pin == "SCD" and is_flop(cells, name):
                reached.append(("flop", name, parity))
            elif master in blocks and pin.startswith("scan_in["):
                reached.append(("block", name, parity, pin))
            elif master.startswith(("sg13g2_buf_", "sg13g2_dlygate")) and pin == "A":
                pending.append((pins["X"], parity))
            elif master.startswith("sg13g2_inv_") and pin == "A":
                pending.append((pins["Y"], not parity))
    return reached


def clock_root(cells, drivers, net):
    for _ in range(64):
        if net in ("clk", "ring_clk"):
            return net
        if net not in drivers:
            return net
        name, pin = drivers[net]
        if pin == "ALIAS":
            net = name
            continue
        master, pins = cells[name]
        if master.startswith("sg13g2_slgcp_") or master.startswith("sg13g2_lgcp_"):
            net = pins["CLK"]
        elif master.startswith(("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_inv_")):
            # Buffers, delay cells (the balance's delay stages) and inverters pass the clock.
            net = pins["A"]
        else:
            return f"{master} {name}"
    return "loop"


def trace(cells, loads, drivers, chain, blocks=None):
    """Flops of the chain in order, the blocks that it passes, and its inversion."""
    blocks = blocks or {}
    net = f"scan_in[{chain}]"
    inverted = False
    flops = []
    passed = []
    visited = set()
    while True:
        reached = follow(cells, loads, blocks, net, inverted)
        steps = [entry for entry in reached if entry[0] in ("flop", "block")]
        ports = [entry for entry in reached if entry[0] == "port" and entry[1] == f"scan_out[{chain}]"]
        if len(steps) > 1:
            fail(f"chain {chain} forks after {len(flops)} flops at net {net}")
        if not steps:
            if not ports:
                fail(f"chain {chain} ends after {len(flops)} flops at net {net}, short of scan_out[{chain}]")
            return flops, passed, ports[0][2]
        kind, name, inverted = steps[0][:3]
        if name in visited:
            fail(f"chain {chain} loops at {name}")
        visited.add(name)
        if kind == "flop":
            flops.append(name)
            net = cells[name][1]["Q"]
        else:
            if steps[0][3] != f"scan_in[{chain}]":
                fail(f"chain {chain} enters {name} at {steps[0][3]}")
            passed.append(name)
            net = cells[name][1].get(f"scan_out[{chain}]", "")


def main():
    netlist, plusargs = sys.argv[1], sys.argv[2]
    blocks = {}
    for argument in sys.argv[3:]:
        master, lengths = argument.split("=")
        blocks[master] = [int(length) for length in lengths.split(",")]
    cells, loads, drivers = read_netlist(netlist, blocks)
    total = sum(1 for name in cells if is_flop(cells, name))
    counts = []
    stitched = 0
    for chain, expected in enumerate(CHAIN_CLOCKS):
        flops, passed, inverted = trace(cells, loads, drivers, chain, blocks)
        if not flops and not passed:
            fail(f"chain {chain} holds no flop")
        roots = sorted({clock_root(cells, drivers, cells[name][1]["CLK"]) for name in flops})
        if flops and roots != [expected]:
            fail(f"chain {chain} is clocked from {', '.join(roots)}, not {expected} alone")
        if passed != sorted(passed):
            fail(f"chain {chain} passes {', '.join(passed)} out of order")
        length = len(flops) + sum(blocks[cells[name][0]][chain] for name in passed)
        where = f" ({len(flops)} here, the rest in {', '.join(passed)})" if passed else ""
        print(f"chain {chain}: {length} flops on {expected}{where}, {'inverting' if inverted else 'not inverting'}")
        counts.append(f"+chain{chain}={length} +invert{chain}={int(inverted)}")
        stitched += len(flops)
    if stitched != total:
        fail(f"{total - stitched} of {total} scan flops are on no chain")
    print(f"all {total} scan flops are on a chain")
    with open(plusargs, "w") as handle:
        handle.write("\n".join(counts) + "\n")


if __name__ == "__main__":
    main()
