#!/usr/bin/env python3
# Usage: break_netlist.py cut|gate NETLIST BAD_NETLIST [BLOCK]
import os
import re
import sys

# The chain tracer lives beside the scan check.
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))
import chains


def rewire(text, instance, pin, net):
    found = re.search(rf"^\s*\w+\s+{re.escape(instance)}\s*\(", text, re.M)
    if not found:
        sys.exit(f"no instance {instance}")
    start = found.start()
    end = text.index(");", start)
    body, count = re.subn(rf"\.{pin}\((\\\S+ |[^()]*)\)", f".{pin}({net})", text[start:end], count=1)
    if count != 1:
        sys.exit(f"no pin {pin} on {instance}")
    return text[:start] + body + text[end:]


def main():
    kind, netlist, bad = sys.argv[1:4]
    blocks = {master: [] for master in sys.argv[4:]}
    with open(netlist) as handle:
        text = handle.read()
    cells, loads, drivers = chains.read_netlist(netlist, blocks)

    if kind == "cut":
        # The middle flop of chain 1 loses its scan input.
        flops, _, _ = chains.trace(cells, loads, drivers, 1, blocks)
        victim = flops[len(flops) // 2]
        text = rewire(text, victim, "SCD", "1'b0")
        print(f"cut the scan input of {victim}, flop {len(flops) // 2 + 1} of {len(flops)} on chain 1")
    elif kind == "gate":
        # The first clock gate that feeds chain 3 loses its test enable.
        flops, _, _ = chains.trace(cells, loads, drivers, 3, blocks)
        gates = []
        for name in flops:
            net = cells[name][1]["CLK"]
            gate = drivers.get(net, ("", ""))[0]
            if cells.get(gate, ("",))[0].startswith("sg13g2_slgcp_") and gate not in gates:
                gates.append(gate)
        if not gates:
            sys.exit("no clock gate feeds chain 3")
        victim = gates[0]
        text = rewire(text, victim, "SCE", "1'b0")
        print(f"tied the test enable of {victim} low, one of {len(gates)} gates on chain 3")
    else:
        sys.exit(f"unknown break '{kind}'")

    os.makedirs(os.path.dirname(bad), exist_ok=True)
    with open(bad, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
