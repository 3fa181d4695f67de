# ======================================================================
# check_floorplan.py  placed design against the floorplan and scan rules
# ======================================================================

import argparse
import os
import re
import sys

import odb

BANK_MASTER = "RM_IHPSG13_1P_512x64_c2_bm_bist"
LINK_MASTER = "RM_IHPSG13_2P_512x16_c2_bm_bist"
TOP_LAYER   = "TopMetal1"
TOLERANCE   = 0.01

# ----------------------------------------------------------------------
# Floorplan targets
# ----------------------------------------------------------------------

UTILIZATION_RANGE = (0.50, 0.56)
ASPECT_RANGE      = (2.7, 3.4)
BANK_GAP_RANGE    = (39.0, 41.0)
STREET_RANGE      = (100.0, 140.0)
SOUTH_ROW_RANGE   = (180.0, 220.0)
LINK_X_SHARE      = 0.35

PIN_EDGES = [
    (r"lane\d_\w+|rx_clk\d", "south"),
    (r"radio_\w+", "west"),
    (r"bb_\w+", "north"),
    (r"axi_\w+|core_clk|cfg_clk|\w+_rst\d?_n|scan_en|test_mode|scan_in|scan_out", "east"),
]

misses = []


def miss(text):
    misses.append(text)
    print(f"MISS  {text}")


def passed(text):
    print(f"ok    {text}")


def expect(condition, text):
    if condition:
        passed(text)
    else:
        miss(text)
    return condition


# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

def settings(path):
    values = {}
    for line in open(path):
        found = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if found:
            values[found.group(1)] = found.group(2)
    return values


def kit_lefs():
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    return [os.path.join(platform, "sg13g2_tech.lef"), os.path.join(platform, "sg13g2_stdcell.lef"),
            os.path.join(sram, BANK_MASTER + ".lef"), os.path.join(sram, LINK_MASTER + ".lef")]


def load(odb_path=None, def_path=None):
    database = odb.dbDatabase.create()
    if odb_path:
        odb.read_db(database, odb_path)
    else:
        for lef in kit_lefs():
            odb.read_lef(database, lef)
        odb.read_def(database.getTech(), def_path)
    return database.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box(block, rect):
    return tuple(microns(block, value) for value in (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))


def overlaps(first, second):
    return first[0] < second[2] - TOLERANCE and second[0] < first[2] - TOLERANCE and \
        first[1] < second[3] - TOLERANCE and second[1] < first[3] - TOLERANCE


# ----------------------------------------------------------------------
# Utilization and outline
# ----------------------------------------------------------------------

def check_outline(block, label):
    core = box(block, block.getCoreArea())
    width, height = core[2] - core[0], core[3] - core[1]
    area = sum(microns(block, inst.getMaster().getWidth()) * microns(block, inst.getMaster().getHeight())
               for inst in block.getInsts() if not inst.getMaster().isFiller())
    utilization = area / (width * height)
    expect(UTILIZATION_RANGE[0] <= utilization <= UTILIZATION_RANGE[1],
           f"{label} utilization {100 * utilization:.1f}% within {100 * UTILIZATION_RANGE[0]:.0f} "
           f"to {100 * UTILIZATION_RANGE[1]:.0f}%")
    expect(ASPECT_RANGE[0] <= width / height <= ASPECT_RANGE[1],
           f"core {width:.1f} x {height:.1f} um, aspect {width / height:.2f} near 3:1")
    return core


# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

def find_macros(block):
    banks, links = {}, []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master == BANK_MASTER:
            found = re.match(r"u_crossbar\.\D*(\d+)", inst.getName())
            if expect(found is not None, f"bank {inst.getName()} lies in u_crossbar"):
                banks[int(found.group(1))] = inst
        elif master == LINK_MASTER:
            expect(inst.getName().startswith("u_buffer_manager."), f"link SRAM {inst.getName()} lies in u_buffer_manager")
            links.append(inst)
    return banks, links


def check_macros(block, core, banks, links):
    if not expect(sorted(banks) == list(range(8)) and len(links) == 1, "eight banks and one link SRAM"):
        return {}
    boxes = {}
    for index, inst in banks.items():
        boxes[f"bank {index}"] = box(block, inst.getBBox())
        expect(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
               f"bank {index} fixed ({inst.getPlacementStatus()})")
    boxes["link"] = box(block, links[0].getBBox())

    for name, place in boxes.items():
        expect(place[0] >= core[0] - TOLERANCE and place[1] >= core[1] - TOLERANCE and
               place[2] <= core[2] + TOLERANCE and place[3] <= core[3] + TOLERANCE, f"{name} inside the core")
    names = list(boxes)
    for first in range(len(names)):
        for second in range(first + 1, len(names)):
            if overlaps(boxes[names[first]], boxes[names[second]]):
                miss(f"{names[first]} overlaps {names[second]}")

    # North row, R0 with pins facing south, flush with the north edge
    for index in range(4):
        orient = banks[index].getOrient()
        expect(orient == "R0", f"bank {index} orientation {orient}, R0 wanted")
        expect(abs(boxes[f"bank {index}"][3] - core[3]) < TOLERANCE, f"bank {index} flush with the north core edge")
    for index in range(3):
        gap = boxes[f"bank {index + 1}"][0] - boxes[f"bank {index}"][2]
        expect(BANK_GAP_RANGE[0] <= gap <= BANK_GAP_RANGE[1], f"banks {index} and {index + 1} {gap:.1f} um apart")

    # South row, MX with pins facing north, street in the middle
    for index in range(4, 8):
        orient = banks[index].getOrient()
        expect(orient == "MX", f"bank {index} orientation {orient}, MX wanted")
        height = boxes[f"bank {index}"][1] - core[1]
        expect(SOUTH_ROW_RANGE[0] <= height <= SOUTH_ROW_RANGE[1], f"bank {index} {height:.1f} um above the south edge")
    for index, limits in ((4, BANK_GAP_RANGE), (5, STREET_RANGE), (6, BANK_GAP_RANGE)):
        gap = boxes[f"bank {index + 1}"][0] - boxes[f"bank {index}"][2]
        expect(limits[0] <= gap <= limits[1], f"banks {index} and {index + 1} {gap:.1f} um apart")
    street = (boxes["bank 5"][2] + boxes["bank 6"][0]) / 2
    middle = (core[0] + core[2]) / 2
    expect(abs(street - middle) < 0.05 * (core[2] - core[0]), f"street at {street:.0f} um, die middle {middle:.0f} um")

    # Link SRAM, west center between the rows
    link = boxes["link"]
    expect(link[1] >= boxes["bank 4"][3] and link[3] <= boxes["bank 0"][1], "link SRAM between the bank rows")
    expect(link[0] < core[0] + LINK_X_SHARE * (core[2] - core[0]), "link SRAM in the west part of the core")
    expect(links[0].getOrient() in ("R0", "MX"), f"link SRAM orientation {links[0].getOrient()} keeps Metal4 supply pins upright")
    return boxes


def check_link_faces_manager(block, boxes, links):
    centers = [inst.getBBox() for inst in block.getInsts()
               if inst.getName().startswith("u_buffer_manager.") and not inst.getMaster().isBlock()
               and inst.isPlaced()]
    if not centers or not boxes:
        return
    spread = max(rect.yMax() for rect in centers) - min(rect.yMin() for rect in centers)
    if microns(block, spread) < 10.0:
        print("note  cells not placed yet, so the link SRAM's facing is not judged")
        return
    y = sum(microns(block, (rect.yMin() + rect.yMax()) / 2) for rect in centers) / len(centers)
    link = boxes["link"]
    facing_south = links[0].getOrient() == "R0"
    expect((y < link[1]) if facing_south else (y > link[3]),
           f"link SRAM pins face the buffer manager (cells centered at y = {y:.0f} um)")


# ----------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------

def check_keepouts(block, boxes, halo_x, halo_y, legal=True):
    zones = [(place[0] - halo_x, place[1] - halo_y, place[2] + halo_x, place[3] + halo_y) for place in boxes.values()]
    rows = [box(block, row.getBBox()) for row in block.getRows()]
    crossing = [row for row in rows if any(overlaps(row, zone) for zone in zones)]
    expect(not crossing, f"no cell row inside a macro halo of {halo_x} x {halo_y} um ({len(crossing)} found)")
    intruders = [inst for inst in block.getInsts()
                 if not inst.getMaster().isBlock() and inst.isPlaced()
                 and any(overlaps(box(block, inst.getBBox()), zone) for zone in zones)]
    if legal:
        names = [inst.getName() for inst in intruders]
        expect(not names, f"no cell inside a macro halo ({len(names)} found{': ' + names[0] if names else ''})")
        return

    # Global placement overlaps the halos. Detailed placement moves every
    # movable cell onto a row, and the rows stop short of the halos.
    fixed = [inst.getName() for inst in intruders if inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER")]
    print(f"note  {len(intruders) - len(fixed)} movable cells in a macro halo are left to detailed placement")
    expect(not fixed, f"no fixed cell inside a macro halo ({len(fixed)} found{': ' + fixed[0] if fixed else ''})")


# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

def pin_places(block):
    die = box(block, block.getDieArea())
    places = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                rect = box(block, shape)
                center = ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)
                distance = {"west": center[0] - die[0], "east": die[2] - center[0],
                            "south": center[1] - die[1], "north": die[3] - center[1]}
                places[bterm.getName()] = (min(distance, key=distance.get), center, shape.getTechLayer().getName())
    return places


def check_pins(block, core, boxes, places):
    ports = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
    unplaced = [name for name in ports if name not in places]
    expect(not unplaced, f"every signal port placed ({len(unplaced)} not)")
    wrong = []
    for name, (edge, center, layer) in places.items():
        base = name.split("[")[0]
        wanted = next((side for pattern, side in PIN_EDGES if re.fullmatch(pattern, base)), None)
        if wanted != edge:
            wrong.append(f"{name} on {edge}, {wanted} wanted")
    expect(not wrong, f"pin edges by interface ({len(wrong)} wrong{': ' + wrong[0] if wrong else ''})")

    # Backbone in the free north-west corner, clear of the corner itself
    if boxes:
        backbone = [center[0] for name, (edge, center, layer) in places.items() if name.startswith("bb_")]
        if backbone:
            expect(min(backbone) >= core[0] + 10.0 and max(backbone) <= boxes["bank 0"][0],
                   f"backbone pins from {min(backbone):.0f} to {max(backbone):.0f} um, clear of the corner and of bank 0")

    # Lanes west to east in PHY order, rx_clk in the middle of each group
    previous = None
    for lane in range(4):
        group = sorted((center[0], name) for name, (edge, center, layer) in places.items()
                       if re.fullmatch(rf"lane{lane}_\w+(\[\d+\])?|rx_clk{lane}", name))
        if not group:
            miss(f"lane {lane} has no pins")
            continue
        order = [name for x, name in group]
        bits = [name for name in order if name != f"rx_clk{lane}"]
        wanted = ([f"lane{lane}_data[{bit}]" for bit in range(15, 7, -1)] + [f"lane{lane}_k[1]", f"lane{lane}_k[0]"]
                  + [f"lane{lane}_data[{bit}]" for bit in range(7, -1, -1)])
        expect(bits == wanted, f"lane {lane} bits in order")
        if f"rx_clk{lane}" in order:
            expect(abs(order.index(f"rx_clk{lane}") - (len(order) - 1) / 2) <= 1, f"rx_clk{lane} in the middle of lane {lane}")
        if previous is not None:
            expect(group[0][0] > previous, f"lane {lane} east of lane {lane - 1}")
        previous = group[-1][0]


# ----------------------------------------------------------------------
# SRAM read data
# ----------------------------------------------------------------------

READ_PIN   = re.compile(r"[AB]_DOUT\[\d+\]")
READ_REACH = 80.0
READ_LOADS = 1


# Half-perimeter of every connected DOUT net and its number of loads
def check_read_data(block):
    connected, far, crowded = 0, [], []
    worst, worst_name = 0.0, None
    for inst in block.getInsts():
        if inst.getMaster().getName() not in (BANK_MASTER, LINK_MASTER):
            continue
        for pin in inst.getITerms():
            net = pin.getNet()
            if net is None or not READ_PIN.fullmatch(pin.getMTerm().getName()):
                continue
            loads = [iterm for iterm in net.getITerms() if iterm.getInst().getId() != inst.getId()]
            ports = list(net.getBTerms())
            if not loads and not ports:
                continue
            connected += 1
            name = f"{inst.getName()}/{pin.getMTerm().getName()}"
            if len(loads) + len(ports) > READ_LOADS:
                crowded.append(f"{name} with {len(loads) + len(ports)}")
            places = [box(block, iterm.getBBox()) for iterm in [pin] + loads]
            places += [box(block, shape) for port in ports for bpin in port.getBPins() for shape in bpin.getBoxes()]
            xs = [(place[0] + place[2]) / 2 for place in places]
            ys = [(place[1] + place[3]) / 2 for place in places]
            span = max(xs) - min(xs) + max(ys) - min(ys)
            if span > worst:
                worst, worst_name = span, name
            if span > READ_REACH:
                far.append(f"{name} {span:.1f} um")
    if not expect(connected > 0, f"SRAM read-data pins connected ({connected} found)"):
        return
    expect(not far, f"every SRAM read-data net within {READ_REACH:.0f} um half-perimeter "
           f"(worst {worst:.1f} um at {worst_name}, {len(far)} over{': ' + far[0] if far else ''})")
    expect(not crowded, f"at most {READ_LOADS} load on every SRAM read-data pin "
           f"({len(crowded)} with more{': ' + crowded[0] if crowded else ''})")


# ----------------------------------------------------------------------
# Routing layers and grid
# ----------------------------------------------------------------------

def check_layers(block, places, values, legal=True):
    expect(values.get("MAX_ROUTING_LAYER") == TOP_LAYER, f"MAX_ROUTING_LAYER {values.get('MAX_ROUTING_LAYER')}, {TOP_LAYER} wanted")
    tech = block.getTech()
    top = tech.findLayer(TOP_LAYER).getRoutingLevel()
    high = [name for name, (edge, center, layer) in places.items() if tech.findLayer(layer).getRoutingLevel() > top]
    expect(not high, f"no signal pin above {TOP_LAYER} ({len(high)} found)")

    above = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                layer = shape.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > top:
                    above.add(layer.getName())
    expect(not above, f"no supply wire above {TOP_LAYER} ({', '.join(sorted(above)) or 'none'})")

    # Cells added in global placement are joined to the grid after detailed
    # placement, so the database's own connection rules are applied here.
    rules = ""
    if not legal:
        print(f"note  {block.globalConnect(False, False)} supply pins joined by the stored connection rules")
        rules = " by the stored rules"
    floating = [f"{inst.getName()}/{iterm.getMTerm().getName()}" for inst in block.getInsts()
                for iterm in inst.getITerms()
                if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None]
    expect(not floating, f"every supply pin on a supply net{rules} ({len(floating)} not{': ' + floating[0] if floating else ''})")

    straps = {}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for shape in swire.getWires():
                layer = shape.getTechLayer()
                if layer is not None and not shape.isVia():
                    straps[(net.getName(), layer.getName())] = straps.get((net.getName(), layer.getName()), 0) + 1
    if straps:
        for net in ("VDD", "VSS"):
            expect(straps.get((net, TOP_LAYER), 0) > 0, f"{net} straps on {TOP_LAYER}")
            expect(straps.get((net, "Metal5"), 0) > 0, f"{net} straps on Metal5 over the SRAMs")
            expect(straps.get((net, "Metal1"), 0) > 0, f"{net} rails on Metal1")


# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

SCAN_DOMAINS = ["core_clk"] * 7 + ["cfg_clk", "rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3"]
SCAN_BALANCE = 0.10


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("sg13g2_sdf")


def signal_inputs(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]


# Input port behind a net, through buffers and clock gates (GCLK to CLK)
def input_port(net, roots):
    path = []
    root = None
    while net is not None and len(path) < 64:
        if net.getName() in roots:
            root = roots[net.getName()]
            break
        path.append(net.getName())
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            root = ports[0]
            break
        source = driver(net)
        if source is None:
            break
        inst = source.getInst()
        if inst.getMaster().getName().startswith("sg13g2_slgcp"):
            net = inst.findITerm("CLK").getNet()
            continue
        inputs = signal_inputs(inst)
        if len(inputs) != 1:
            break
        net = inputs[0].getNet()
    for name in path:
        roots[name] = root
    return root


# Flip-flops from scan_in to scan_out, or None after a miss
def trace_chain(block, chain):
    bterm = block.findBTerm(f"scan_out[{chain}]")
    net = bterm.getNet() if bterm is not None else None
    flops, seen = [], set()
    while net is not None:
        if any(other.getName() == f"scan_in[{chain}]" for other in net.getBTerms()):
            return flops[::-1]
        source = driver(net)
        if source is None:
            miss(f"chain {chain} ends at net {net.getName()} before scan_in[{chain}]")
            return None
        inst = source.getInst()
        if is_scan_flop(inst):
            if inst.getName() in seen:
                miss(f"chain {chain} loops at {inst.getName()}")
                return None
            seen.add(inst.getName())
            flops.append(inst)
            net = inst.findITerm("SCD").getNet()
            continue
        inputs = signal_inputs(inst)
        if len(inputs) != 1:
            miss(f"chain {chain} passes {inst.getName()}, which is not a buffer")
            return None
        net = inputs[0].getNet()
    miss(f"chain {chain} is open")
    return None


# Flip-flop whose D the first synchronizer stage drives
def second_stage(first):
    net = first.findITerm("Q").getNet()
    loads = [iterm.getInst() for iterm in (net.getITerms() if net is not None else [])
             if iterm.getMTerm().getName() == "D" and is_scan_flop(iterm.getInst())]
    return loads[0] if len(loads) == 1 else None


def check_scan(block, allow_unstitched=False):
    flops = [inst for inst in block.getInsts() if re.match(r"sg13g2_s?df", inst.getMaster().getName())]
    plain = [inst for inst in flops if not is_scan_flop(inst)]
    scan = [inst for inst in flops if is_scan_flop(inst)]
    expect(scan and not plain, f"scan flip-flops in place ({len(scan)} scan, {len(plain)} plain)")
    stitched = [inst for inst in scan if inst.findITerm("SCD").getNet() is not None]
    if not stitched:
        if allow_unstitched:
            print("note  scan chains are not stitched, as allowed")
        else:
            miss("scan chains stitched (no scan input connected)")
        return

    enable_roots, roots = {}, {}
    enables = [inst.getName() for inst in scan if input_port(inst.findITerm("SCE").getNet(), enable_roots) != "scan_en"]
    expect(not enables, f"every scan enable driven from scan_en ({len(enables)} not"
           f"{': ' + enables[0] if enables else ''})")

    on_chain, lengths = set(), {}
    for chain in range(12):
        members = trace_chain(block, chain)
        if members is None:
            continue
        lengths[chain] = len(members)
        on_chain.update(inst.getName() for inst in members)
        domains = sorted({str(input_port(inst.findITerm("CLK").getNet(), roots)) for inst in members})
        print(f"      chain {chain}: {len(members)} flip-flops on {', '.join(domains)}")
        expect(domains == [SCAN_DOMAINS[chain]], f"chain {chain} on {SCAN_DOMAINS[chain]} alone")
        if not members:
            miss(f"chain {chain} holds no flip-flop")
            continue
        last = members[-1].getName()
        expect("sync_stage1" not in last, f"chain {chain} ends off any first synchronizer stage (on {last})")
        following = {members[index].getName(): members[index + 1] for index in range(len(members) - 1)}
        split = [inst.getName() for inst in members if "sync_stage1" in inst.getName()
                 and second_stage(inst) is not None and following.get(inst.getName()) != second_stage(inst)]
        expect(not split, f"chain {chain} shifts each first synchronizer stage into its own second stage "
               f"({len(split)} not{': ' + split[0] if split else ''})")

    core = [lengths[chain] for chain in range(7) if chain in lengths]
    if len(core) == 7:
        expect(max(core) <= (1 + SCAN_BALANCE) * min(core),
               f"core_clk chains from {min(core)} to {max(core)} flip-flops, within {100 * SCAN_BALANCE:.0f}%")
    expect(len(lengths) == 12, f"twelve chains from scan_in to scan_out ({len(lengths)} found)")
    expect(len(on_chain) == len(scan), f"every scan flip-flop on a chain ({len(scan) - len(on_chain)} off)")


# ----------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------

def check_settings(values):
    expect(values.get("CORNERS", "").split() == ["slow", "fast"], "CORNERS slow fast")
    expect(values.get("ABC_AREA") == "1", "ABC_AREA 1")
    expect("RSE_HALO_X" in values and "RSE_HALO_Y" in values, "macro halos set")


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="hold the layout to the rse floorplan")
    parser.add_argument("--odb", help="placed database")
    parser.add_argument("--def", dest="def_path", help="placed DEF, read with the kit's LEFs")
    parser.add_argument("--floorplan", help="database right after floorplan init, for the starting utilization")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--allow-unstitched", action="store_true", help="pass a database whose chains are not stitched yet")
    parser.add_argument("--global-placement", action="store_true", help="database from global placement, not yet legal")
    options = parser.parse_args()
    if not options.odb and not options.def_path:
        sys.exit("check_floorplan.py: give --odb or --def")

    values = settings(options.config)
    check_settings(values)
    halo_x, halo_y = float(values.get("RSE_HALO_X", 0)), float(values.get("RSE_HALO_Y", 0))

    if options.floorplan:
        check_outline(load(odb_path=options.floorplan), "floorplan")
    block = load(odb_path=options.odb, def_path=options.def_path)
    core = check_outline(block, "placed") if not options.floorplan else box(block, block.getCoreArea())

    banks, links = find_macros(block)
    boxes = check_macros(block, core, banks, links)
    check_link_faces_manager(block, boxes, links)
    if boxes:
        check_keepouts(block, boxes, halo_x, halo_y, not options.global_placement)
    places = pin_places(block)
    check_pins(block, core, boxes, places)
    check_read_data(block)
    check_layers(block, places, values, not options.global_placement)
    check_scan(block, options.allow_unstitched)

    print(f"{len(misses)} missed")
    sys.exit(1 if misses else 0)


main()
