# ======================================================================
# ports.py  port timing of the model against flat timing
# ======================================================================

import argparse
import re
import sys


def write_wrapper(netlist, out):
    header = []
    declarations = []
    with open(netlist) as source:
        for line in source:
            if not header:
                if line.startswith("module "):
                    header.append(line)
                continue
            if not header[-1].rstrip().endswith(");"):
                header.append(line)
                continue
            match = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);", line)
            if not match:
                break
            declarations.append(line)
    if not header or not declarations:
        sys.exit(f"no module header in {netlist}")
    names = [re.match(r"\s*\S+\s+(?:\[\d+:\d+\]\s+)?(\S+);", line).group(1) for line in declarations]
    with open(out, "w") as target:
        target.write("// Wrapper that places the timing model of rse as one instance\n")
        target.write("".join(header).replace("module rse ", "module rse_wrapper ", 1))
        target.write("".join(declarations))
        connections = ",\n    ".join(f".{name}({name})" for name in names)
        target.write(f"\n  rse block (\n    {connections});\nendmodule\n")
    print(f"wrapper with {len(names)} ports")


# Each timing group of the model: pin, related pin, timing type
def read_arcs(lib):
    arcs = []
    pin = None
    related = None
    with open(lib) as source:
        for line in source:
            match = re.match(r'\s*pin\("([^"]+)"\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*related_pin\s*:\s*"([^"]+)"', line)
            if match:
                related = match.group(1)
                continue
            match = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
            if match and pin and related:
                arcs.append((pin, related, match.group(1)))
                related = None
    return arcs


def write_arcs(lib, out):
    kinds = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "clock_to_output"}
    count = 0
    with open(out, "w") as target:
        for pin, related, timing_type in read_arcs(lib):
            if timing_type in kinds:
                target.write(f"{kinds[timing_type]}\t{pin}\t{related}\n")
                count += 1
    if count == 0:
        sys.exit(f"no port arcs in {lib}")
    print(f"{count} port arcs")


def read_table(path):
    values = {}
    with open(path) as source:
        for line in source:
            kind, port, clock, value = line.rstrip("\n").split("\t")
            values[(kind, port, clock)] = None if value == "none" else float(value)
    return values


def interface(port):
    for prefix, name in (("lane", "lanes"), ("rx_rst", "resets"), ("radio_in", "radio return"),
                         ("radio_out", "radio forward"), ("bb_", "backbone"), ("axi_", "AXI4-Lite"),
                         ("scan_", "scan"), ("core_rst", "resets"), ("cfg_rst", "resets")):
        if port.startswith(prefix):
            return name
    return "other"


def write_report(model_path, flat_path, derated_path, out, tsv):
    model = read_table(model_path)
    flat = read_table(flat_path)
    derated = read_table(derated_path)
    groups = {}
    unmatched = []
    with open(tsv, "w") as target:
        target.write("kind\tport\tclock\tmodel_ns\tflat_ns\tflat_derated_ns\n")
        for key in sorted(model):
            kind, port, clock = key
            values = (model[key], flat.get(key), derated.get(key))
            target.write("\t".join([kind, port, clock] + ["none" if v is None else f"{v:.3f}" for v in values]) + "\n")
            if None in values:
                unmatched.append(key)
                continue
            group = groups.setdefault((interface(port), kind), [])
            group.append((values[1] - values[0], values[2] - values[0], port, values))
    lines = []
    lines.append("Port timing of the slow-corner model against flat timing")
    lines.append("")
    lines.append("Setup and hold are the constraints at the port against the clock at its pin,")
    lines.append("clock to output is the delay from the clock pin at the port's load. Flat timing")
    lines.append("reads the routed database with the slow SPEF, once without derates as the model")
    lines.append("is written, once with the SDC's 5% early and late derates. Each difference is")
    lines.append("flat less model, so a positive one shows the model optimistic for setup, hold")
    lines.append("and the latest clock to output, and a negative one for the earliest.")
    lines.append("")
    head = f"{'interface':<15} {'kind':<20} {'arcs':>5} {'model worst':>12} {'flat worst':>11} {'max diff':>9} {'derated diff':>13}  port of max diff"
    lines.append(head)
    lines.append("-" * len(head))
    for (name, kind), entries in sorted(groups.items()):
        worst_model = max(entry[3][0] for entry in entries)
        worst_flat = max(entry[3][1] for entry in entries)
        largest = max(entries, key=lambda entry: abs(entry[0]))
        largest_derated = max(entries, key=lambda entry: abs(entry[1]))
        lines.append(f"{name:<15} {kind:<20} {len(entries):>5} {worst_model:>12.3f} {worst_flat:>11.3f} "
                     f"{largest[0]:>+9.3f} {largest_derated[1]:>+13.3f}  {largest[2]}")
    lines.append("")
    lines.append(f"{len(model)} model arcs, {len(unmatched)} without a flat figure")
    for kind, port, clock in unmatched:
        lines.append(f"  no figure: {kind} {port} {clock}")
    with open(out, "w") as target:
        target.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if unmatched:
        sys.exit(1)


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
wrapper = commands.add_parser("wrapper")
wrapper.add_argument("--netlist", required=True)
wrapper.add_argument("--out", required=True)
arcs = commands.add_parser("arcs")
arcs.add_argument("--lib", required=True)
arcs.add_argument("--out", required=True)
report = commands.add_parser("report")
report.add_argument("--model", required=True)
report.add_argument("--flat", required=True)
report.add_argument("--derated", required=True)
report.add_argument("--out", required=True)
report.add_argument("--tsv", required=True)
args = parser.parse_args()

if args.command == "wrapper":
    write_wrapper(args.netlist, args.out)
elif args.command == "arcs":
    write_arcs(args.lib, args.out)
else:
    write_report(args.model, args.flat, args.derated, args.out, args.tsv)
