# ======================================================================
# netlist_supply.py  supply pins of the netlist for LVS
# ======================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--lef", nargs="+", required=True)
args = parser.parse_args()

# Supply pins of every cell, power on VDD and ground on VSS
wanted = {}
for path in args.lef:
    macro = pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
                wanted.setdefault(macro, {})
            elif words[:1] == ["PIN"] and macro:
                pin = words[1]
            elif words[:1] == ["USE"] and macro and pin and words[1] in ("POWER", "GROUND"):
                wanted[macro][pin] = "VDD" if words[1] == "POWER" else "VSS"
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == macro:
                macro = pin = None

instance = re.compile(r"^\s*(\S+)\s+(\S+)\s+\(")
connection = re.compile(r"\.\\?([^\s(]+)\s*\(([^)]*)\)")

cells = 0
checked = 0
wrong = []
master = None
pins = {}
with open(args.netlist) as netlist:
    for line in netlist:
        if master is None:
            match = instance.match(line)
            if not match or match.group(1) in ("module", "input", "output", "inout", "wire"):
                continue
            master, name, pins = match.group(1), match.group(2), {}
            line = line[match.end():]
        for pin, net in connection.findall(line):
            pins[pin] = net.strip()
        if line.rstrip().endswith(");"):
            cells += 1
            for pin, net in wanted.get(master, {}).items():
                checked += 1
                if pins.get(pin) != net:
                    wrong.append(f"{name} ({master}) {pin} on {pins.get(pin, 'nothing')}, {net} wanted")
            master = None

print(f"{cells} cells, {checked} supply pins checked, {len(wrong)} wrong")
for line in wrong[:20]:
    print(f"VIEWS FAIL  {line}")
if wrong or checked == 0:
    sys.exit(1)
print("VIEWS DONE  supply pins")
