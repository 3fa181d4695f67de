#!/usr/bin/env python3
# ======================================================================
# cones.py  counter logic cones of two synthesized netlists
# ======================================================================
"""Count the cells in the fan-in cones of the event counters' flip-flops
(u_regs.count) in the flow's synthesis of release 1.0 and of the patched
RTL, and the cells of each that the other lacks by function. Prints the
figures from which the ECO's size is derived."""

import argparse
import re
from collections import Counter

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def liberty_outputs(path):
    outputs = {}
    cell = None
    pin = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            outputs.setdefault(cell, set())
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
            outputs[cell].add(pin)
    return outputs


def read_netlist(path, outputs):
    text = open(path).read()
    cells = {}
    for master, name, body in INSTANCE.findall(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[name] = (master, pins)
    driver = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in outputs.get(master, ()):
                driver[net] = name
    return cells, driver


def cone(cells, driver, registers):
    """Combinational cells behind the D pins of the registers."""
    found = set()
    nets = [cells[name][1]["D"] for name in registers]
    while nets:
        net = nets.pop()
        name = driver.get(net)
        if name is None or name in found:
            continue
        master, pins = cells[name]
        if "CLK" in pins:
            continue
        found.add(name)
        nets.extend(net for pin, net in pins.items() if pin not in ("X", "Y"))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--before", required=True, help="synthesis of release 1.0")
    parser.add_argument("--after", required=True, help="synthesis of the patched RTL")
    args = parser.parse_args()

    outputs = liberty_outputs(args.liberty)
    figures = {}
    for label, path in (("1.0", args.before), ("1.1", args.after)):
        cells, driver = read_netlist(path, outputs)
        registers = sorted(name for name in cells if re.match(r"^\\u_regs\.count\[\d+\]", name))
        if len(registers) != 800:
            raise SystemExit(f"cones: {len(registers)} counter flip-flops in {path}, 800 expected")
        found = cone(cells, driver, registers)
        masters = Counter(cells[name][0] for name in found)
        figures[label] = (len(cells), found, masters)
        print(f"{label}  {len(cells):7d} cells in the netlist, {len(found):5d} in the counters' cones")

    before, after = figures["1.0"][2], figures["1.1"][2]
    added = after - before
    removed = before - after
    print(f"cone cells by master that 1.1 has beyond 1.0: {sum(added.values())}")
    print(f"cone cells by master that 1.0 has beyond 1.1: {sum(removed.values())}")
    print(f"netlist cells, 1.1 less 1.0: {figures['1.1'][0] - figures['1.0'][0]:+d}")


if __name__ == "__main__":
    main()
