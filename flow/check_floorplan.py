#!/usr/bin/env python3
"""Holds a placed DEF and the flow settings to the floorplan and scan targets."""

import argparse
import re
import sys
import tomllib
from pathlib import Path

# The outline's settings give the utilization range of the placed design,
# the macro-free strip on the south edge and the room in front of every pin
# edge.
EDGE_TOLERANCE = 0.01

SLVT_SHARE_MAX = 0.28
TOP_SIGNAL_LAYER = "M7"

# scan: the flow builds the scan_en tree at 24 loads a buffer
CHAINS = 8
CHAIN_IMBALANCE_MAX = 1
SCAN_ENABLE_FANOUT_MAX = 32

STREAM_PREFIXES = ("s_ana_", "s_equ_", "m_out_")
SCAN_PREFIX = "scan_"
SCAN_FLOP = re.compile(r"^SDFH")
PLAIN_FLOP = re.compile(r"^DFF")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")


class Failures:
    def __init__(self):
        self.items = []

    def check(self, condition, message):
        if not condition:
            self.items.append(message)
        return condition


def read_lefs(paths):
    masters = {}
    name = None
    pin = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "block": False, "outputs": set(), "inputs": set()}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["block"] = words[1].rstrip(";") == "BLOCK"
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1].rstrip(";") == "OUTPUT":
                masters[name]["outputs"].add(pin)
            elif words[0] == "DIRECTION" and pin and words[1].rstrip(";") == "INPUT":
                masters[name]["inputs"].add(pin)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters


def read_config(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def def_statements(lines, start, end):
    text = []
    for line in lines[start + 1:end]:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text).split()
            text = []


def read_def(path):
    lines = Path(path).read_text().replace("\\[", "[").replace("\\]", "]").splitlines()
    sections = {}
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES") and words[-1] == ";":
            sections[words[0]] = [index, None]
        elif words[0] == "END" and len(words) > 1 and words[1] in sections:
            sections[words[1]][1] = index

    design = {"units": 1000.0, "rows": [], "components": {}, "pins": {}, "nets": {}}
    for line in lines:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            design["units"] = float(words[3])
        elif words and words[0] == "DIEAREA":
            numbers = [float(w) for w in words if re.match(r"^-?\d+$", w)]
            design["die"] = numbers[:4]
        elif words and words[0] == "ROW":
            design["rows"].append(words)
        elif words and words[0] == "COMPONENTS":
            break
    units = design["units"]
    design["die"] = [v / units for v in design["die"]]

    start, end = sections["COMPONENTS"]
    for words in def_statements(lines, start, end):
        name, master = words[1], words[2]
        place = None
        status = None
        for key in ("PLACED", "FIXED", "FIRM", "COVER"):
            if key in words:
                i = words.index(key)
                place = (float(words[i + 2]) / units, float(words[i + 3]) / units, words[i + 5])
                status = key
        design["components"][name] = {"master": master, "place": place, "status": status}

    start, end = sections["PINS"]
    for words in def_statements(lines, start, end):
        name = words[1]
        pin = {"net": None, "layer": None, "rect": None, "place": None, "use": None}
        for i, word in enumerate(words):
            if word == "NET":
                pin["net"] = words[i + 1]
            elif word == "USE":
                pin["use"] = words[i + 1]
            elif word == "LAYER" and pin["layer"] is None:
                pin["layer"] = words[i + 1]
                pin["rect"] = [float(words[i + 3]), float(words[i + 4]), float(words[i + 7]), float(words[i + 8])]
            elif word in ("PLACED", "FIXED") and pin["place"] is None:
                pin["place"] = (float(words[i + 2]), float(words[i + 3]), words[i + 5])
        if pin["rect"] and pin["place"]:
            x, y, _ = pin["place"]
            r = pin["rect"]
            pin["box"] = [(x + r[0]) / units, (y + r[1]) / units, (x + r[2]) / units, (y + r[3]) / units]
        design["pins"][name] = pin

    start, end = sections["NETS"]
    for words in def_statements(lines, start, end):
        name = words[1]
        connections = []
        layers = set()
        i = 2
        while i < len(words):
            if words[i] == "(" and i + 3 < len(words) and words[i + 3] == ")":
                connections.append((words[i + 1], words[i + 2]))
                i += 4
                continue
            if words[i] in ("ROUTED", "NEW", "FIXED", "COVER") and i + 1 < len(words):
                layers.add(words[i + 1])
            i += 1
        design["nets"][name] = {"connections": connections, "layers": layers}
    return design


def layer_index(layer):
    match = re.match(r"^M(\d+)$", layer or "")
    return int(match.group(1)) if match else 99


def core_box(design):
    units = design["units"]
    boxes = []
    for words in design["rows"]:
        x, y = float(words[3]) / units, float(words[4]) / units
        count = int(words[7])
        step = float(words[11]) / units
        boxes.append((x, y, x + count * step, y))
    height = 0.27
    return [min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes) + height]


def footprint(place, size):
    x, y, orient = place
    w, h = size
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    return [x, y, x + w, y + h]


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def check_macros(design, masters, core, limits, failures):
    macros = {}
    for name, comp in design["components"].items():
        master = masters.get(comp["master"])
        if master and master["block"]:
            macros[name] = comp
    failures.check(len(macros) == 10, f"macros: {len(macros)} in the design, the plan has 10")
    west, south, east, north = core
    boxes = {}
    for name, comp in macros.items():
        if not failures.check(comp["place"] is not None, f"macro {name} is not placed"):
            continue
        orient = comp["place"][2]
        failures.check(orient in ("N", "FN"),
                       f"macro {name} has orientation {orient}, its pins need R0 (N) or MY (FN)")
        box = footprint(comp["place"], masters[comp["master"]]["size"])
        boxes[name] = box
        failures.check(box[0] >= west - 1e-6 and box[1] >= south - 1e-6 and box[2] <= east + 1e-6
                       and box[3] <= north + 1e-6, f"macro {name} lies outside the core")
        failures.check(box[1] >= south + limits["south_clearance"],
                       f"macro {name} reaches into the strip on the south edge")

    for name, box in boxes.items():
        for other, obox in boxes.items():
            if name < other:
                failures.check(not overlaps(box, obox), f"macros {name} and {other} overlap")

    # planned sides
    middle_x = (west + east) / 2
    middle_y = (south + north) / 2
    by_master = {}
    for name, comp in macros.items():
        if name in boxes:
            by_master.setdefault(comp["master"], []).append(name)
    for name in by_master.get("fakeregfile_128x64", []):
        box = boxes[name]
        failures.check(box[2] <= middle_x and box[3] <= middle_y, f"bin SRAM {name} is not in the south-west")
    for master in ("fakeram_256x64", "fakeram_256x128", "fakeram7_128x64"):
        for name in by_master.get(master, []):
            failures.check(abs(boxes[name][3] - north) <= EDGE_TOLERANCE, f"SRAM {name} is not flush with the north edge")
    for name in by_master.get("fakeram_256x64", []):
        failures.check(boxes[name][2] <= middle_x, f"pyramid SRAM {name} is not in the north-west")
    wide = sorted(by_master.get("fakeram_256x128", []), key=lambda n: boxes[n][0])
    failures.check(sum(1 for n in wide if boxes[n][0] >= middle_x) >= 4,
                   "fewer than four 256x128 SRAMs (background) in the north-east")
    if wide:
        failures.check(abs(boxes[wide[-1]][2] - east) <= EDGE_TOLERANCE, "no background SRAM is flush with the east edge")
    failures.check(any(abs(b[0] - west) <= EDGE_TOLERANCE for b in boxes.values()),
                   "no SRAM is flush with the west edge")

    # every pin edge faces a channel
    for name, box in boxes.items():
        orient = macros[name]["place"][2]
        if orient not in ("N", "FN"):
            continue
        if orient == "N":
            room = box[0] - west
            for other, obox in boxes.items():
                if other != name and obox[1] < box[3] and box[1] < obox[3] and obox[2] <= box[0] + 1e-6:
                    room = min(room, box[0] - obox[2])
        else:
            room = east - box[2]
            for other, obox in boxes.items():
                if other != name and obox[1] < box[3] and box[1] < obox[3] and obox[0] >= box[2] - 1e-6:
                    room = min(room, obox[0] - box[2])
        failures.check(room >= limits["pin_access"], f"pin edge of macro {name} faces only {room:.2f} um")
    return boxes


def check_keepouts(design, masters, boxes, settings, failures):
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    zones = [(name, [b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y]) for name, b in boxes.items()]
    inside = 0
    example = None
    for name, comp in design["components"].items():
        master = masters.get(comp["master"])
        if not master or master["block"] or comp["place"] is None:
            continue
        box = footprint(comp["place"], master["size"])
        for macro, zone in zones:
            if overlaps(box, zone):
                inside += 1
                example = example or f"{name} at {macro}"
                break
    failures.check(inside == 0, f"keep-outs: {inside} cells inside a macro halo, such as {example}")


def check_pins(design, plan, failures):
    west, south, east, north = design["die"]
    pins = design["pins"]
    missing = [name for name in plan if name not in pins]
    failures.check(not missing, f"pins: the plan names ports the design lacks: {' '.join(missing[:5])}")
    placed = [name for name in plan if name in pins and "box" in pins[name]]
    for name in placed:
        box = pins[name]["box"]
        failures.check(abs(box[1] - south) <= EDGE_TOLERANCE, f"pin {name} is not on the south edge")
    order = sorted(placed, key=lambda n: pins[n]["box"][0])
    failures.check(order == placed, "pins: the south edge does not follow the pin plan's order")
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if name.startswith(STREAM_PREFIXES) or name in ("clk", "rst_n"):
            failures.check(name in plan, f"stream pin {name} is missing from the pin plan")
        if name.startswith(SCAN_PREFIX):
            failures.check("box" in pin and abs(pin["box"][0] - west) <= EDGE_TOLERANCE,
                           f"scan pin {name} is not on the west edge")
        failures.check(layer_index(pin["layer"]) <= layer_index(TOP_SIGNAL_LAYER),
                       f"pin {name} is on {pin['layer']}, above {TOP_SIGNAL_LAYER}")


def check_chains(design, masters, failures):
    components = design["components"]
    loads = {}
    net_of = {}
    port_net = {}
    for net, info in design["nets"].items():
        for inst, pin in info["connections"]:
            if inst == "PIN":
                port_net[pin] = net
                continue
            net_of[(inst, pin)] = net
            master = masters.get(components.get(inst, {}).get("master"), {"outputs": set()})
            if pin not in master["outputs"]:
                loads.setdefault(net, []).append((inst, pin))

    def reached(net, wanted):
        """Pins named wanted behind net through buffers and inverters, with their inversion."""
        found = []
        ports = []
        fanouts = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, inverted = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            fanouts.append((current, len(loads.get(current, []))))
            for inst, pin in loads.get(current, []):
                master = components[inst]["master"]
                if pin == wanted and SCAN_FLOP.match(master):
                    found.append((inst, inverted))
                elif BUFFER.match(master) and (inst, "Y") in net_of:
                    stack.append((net_of[(inst, "Y")], inverted))
                elif INVERTER.match(master) and (inst, "Y") in net_of:
                    stack.append((net_of[(inst, "Y")], 1 - inverted))
            for port, pnet in port_net.items():
                if pnet == current:
                    ports.append(port)
        return found, ports, fanouts

    # Spare flops have their scan pins tied and stay off the chains.
    scan_flops = {n for n, c in components.items() if SCAN_FLOP.match(c["master"]) and not n.startswith("spare_")}
    plain_flops = {n for n, c in components.items() if PLAIN_FLOP.match(c["master"])}
    chained = set()
    lengths = []
    for chain in range(CHAINS):
        start = f"scan_in[{chain}]"
        end = f"scan_out[{chain}]"
        if not failures.check(start in port_net, f"chain {chain}: scan_in[{chain}] drives nothing"):
            continue
        net = port_net[start]
        length = 0
        ended = False
        while True:
            flops, ports, _ = reached(net, "SI")
            if end in ports and not flops:
                ended = True
                break
            if not failures.check(len(flops) == 1 and end not in ports,
                                  f"chain {chain}: after {length} flops the chain forks or stops"):
                break
            flop = flops[0][0]
            if not failures.check(flop not in chained, f"chain {chain}: flop {flop} is on a chain twice"):
                break
            chained.add(flop)
            length += 1
            net = net_of.get((flop, "QN"))
            if not failures.check(net is not None, f"chain {chain}: flop {flop} drives nothing"):
                break
        failures.check(ended, f"chain {chain} does not reach scan_out[{chain}]")
        lengths.append(length)

    unchained = scan_flops - chained
    failures.check(not unchained, f"scan: {len(unchained)} scan flops on no chain, such as {min(unchained, default='')}")
    if lengths:
        failures.check(max(lengths) - min(lengths) <= CHAIN_IMBALANCE_MAX,
                       f"scan: chain lengths {lengths} differ by more than {CHAIN_IMBALANCE_MAX}")

    # scan enable on a buffer tree to every scan flop
    enabled = set()
    widest = 0
    if failures.check("scan_en" in port_net, "scan: scan_en drives nothing"):
        found, _, fanouts = reached(port_net["scan_en"], "SE")
        enabled = {inst for inst, inverted in found if not inverted}
        widest = max(count for _, count in fanouts)
    failures.check(enabled >= scan_flops, f"scan: {len(scan_flops - enabled)} scan flops without scan_en")
    failures.check(widest <= SCAN_ENABLE_FANOUT_MAX,
                   f"scan: a net of the scan_en tree drives {widest} pins, more than {SCAN_ENABLE_FANOUT_MAX}")
    return lengths, len(scan_flops), len(plain_flops), widest


def rotate_one_macro(path, masters):
    """The DEF with its first macro turned by 90 degrees, to show that the check fails."""
    done = False
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not done and len(words) > 2 and words[0] == "-" and masters.get(words[2], {}).get("block"):
            line = re.sub(r"\)\s+F?[NSEW]\s*;", ") W ;", line)
            done = True
        print(line)


def pin_edge_rooms(design, masters):
    """Each macro's room in front of its pin edge, and the neighbour or core edge it faces."""
    core = core_box(design)
    boxes = {}
    for name, comp in design["components"].items():
        master = masters.get(comp["master"])
        if master and master["block"] and comp["place"]:
            boxes[name] = (comp["place"][2], footprint(comp["place"], master["size"]))
    rooms = {}
    for name, (orient, box) in boxes.items():
        if orient == "N":
            room = box[0] - core[0]
            for other, (_, obox) in boxes.items():
                if other != name and obox[1] < box[3] and box[1] < obox[3] and obox[2] <= box[0] + 1e-6:
                    room = min(room, box[0] - obox[2])
            rooms[name] = (room, -1)
        elif orient == "FN":
            room = core[2] - box[2]
            for other, (_, obox) in boxes.items():
                if other != name and obox[1] < box[3] and box[1] < obox[3] and obox[0] >= box[2] - 1e-6:
                    room = min(room, obox[0] - box[2])
            rooms[name] = (room, 1)
    return rooms


def report_channels(design, masters):
    """Room and logic cells in front of each macro's pin edge, along its height."""
    rooms = pin_edge_rooms(design, masters)
    places = []
    for name, comp in design["components"].items():
        master = masters.get(comp["master"])
        if master and not master["block"] and comp["place"] and not re.match(r"^(TAPCELL|FILLER|DECAP)", comp["master"]):
            places.append(comp["place"][:2])
    print("pin edges: room (um) and logic cells in front of each, along its height")
    for name in sorted(rooms):
        room, side = rooms[name]
        comp = design["components"][name]
        box = footprint(comp["place"], masters[comp["master"]]["size"])
        x1, x2 = (box[0] - room, box[0]) if side < 0 else (box[2], box[2] + room)
        cells = sum(1 for x, y in places if x1 <= x < x2 and box[1] <= y < box[3])
        print(f"  {name:64s} {room:7.2f} {cells:6d}")


def crowd_pin_edge(path, masters, limits):
    """The DEF with the macro of least pin-edge room moved towards what it faces, leaving 0.5 um less than the
    check asks, to show that the check fails."""
    design = read_def(path)
    rooms = pin_edge_rooms(design, masters)
    name = min(rooms, key=lambda n: rooms[n][0])
    room, side = rooms[name]
    shift = round((room - limits["pin_access"] + 0.5) * design["units"]) * side
    done = False
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not done and len(words) > 2 and words[0] == "-" and words[1].replace("\\", "") == name:
            match = re.match(r"^(.*\(\s*)(-?\d+)(\s+-?\d+\s*\).*)$", line)
            line = f"{match.group(1)}{int(match.group(2)) + shift}{match.group(3)}"
            done = True
        print(line)
    if not done:
        sys.exit(f"check_floorplan: macro {name} not found in {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--config")
    parser.add_argument("--pin-plan")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--settings", required=True, help="the outline's settings (TOML)")
    parser.add_argument("--rotate-one-macro", metavar="DEF")
    parser.add_argument("--crowd-pin-edge", metavar="DEF")
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    limits = tomllib.loads(Path(args.settings).read_text())["check"]
    utilization_min, utilization_max = limits["utilization"]
    if args.rotate_one_macro:
        rotate_one_macro(args.rotate_one_macro, masters)
        return 0
    if args.crowd_pin_edge:
        crowd_pin_edge(args.crowd_pin_edge, masters, limits)
        return 0

    failures = Failures()
    settings = read_config(args.config)
    plan = [line.strip() for line in Path(args.pin_plan).read_text().splitlines()
            if line.strip() and not line.startswith("#")]
    design = read_def(args.def_file)
    core = core_box(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    unknown = sorted({c["master"] for c in design["components"].values()} - set(masters))
    failures.check(not unknown, f"masters without a LEF view: {' '.join(unknown[:5])}")

    cells = 0
    cell_area = 0.0
    macro_area = 0.0
    slvt = 0
    for comp in design["components"].values():
        master = masters.get(comp["master"])
        if not master:
            continue
        area = master["size"][0] * master["size"][1]
        if master["block"]:
            macro_area += area
        elif not re.match(r"^(TAPCELL|FILLER|DECAP)", comp["master"]):
            cells += 1
            cell_area += area
            slvt += comp["master"].endswith("_SL")
    utilization = (cell_area + macro_area) / core_area
    failures.check(utilization_min <= utilization <= utilization_max,
                   f"utilization {100 * utilization:.1f}% is outside {100 * utilization_min:.0f} to "
                   f"{100 * utilization_max:.0f}%")
    share = slvt / cells if cells else 1.0
    failures.check(share <= SLVT_SHARE_MAX, f"SLVT share {100 * share:.1f}% is above {100 * SLVT_SHARE_MAX:.0f}%")

    boxes = check_macros(design, masters, core, limits, failures)
    check_keepouts(design, masters, boxes, settings, failures)
    check_pins(design, plan, failures)
    lengths, scan_flops, plain_flops, widest = check_chains(design, masters, failures)

    for key in ("MAX_ROUTING_LAYER", "MAX_CLK_ROUTING_LAYER"):
        if key in settings:
            failures.check(layer_index(settings[key]) <= layer_index(TOP_SIGNAL_LAYER),
                           f"{key} = {settings[key]} is above {TOP_SIGNAL_LAYER}")
    failures.check("MAX_ROUTING_LAYER" in settings, "MAX_ROUTING_LAYER is not set in the flow settings")
    high = [n for n, info in design["nets"].items()
            if any(layer_index(layer) > layer_index(TOP_SIGNAL_LAYER) for layer in info["layers"])]
    failures.check(not high, f"{len(high)} signal nets routed above {TOP_SIGNAL_LAYER}, such as {high[:1]}")

    print(f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, {cells} placed cells, "
          f"utilization {100 * utilization:.1f}%, SLVT {100 * share:.1f}%")
    print(f"scan: {scan_flops} scan flops, {plain_flops} plain flops, chains {lengths}, "
          f"widest scan_en net {widest} pins")
    report_channels(design, masters)
    for item in failures.items:
        print(f"FAIL {item}")
    print("check_floorplan: " + ("FAIL" if failures.items else "PASS"))
    return 1 if failures.items else 0


if __name__ == "__main__":
    sys.exit(main())
