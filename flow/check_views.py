#!/usr/bin/env python3
"""Reads every hand-off view back and holds it to the layout, the pin plan and the mode SDCs."""

import argparse
import gzip
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

TOLERANCE = 0.001
SIGNAL_LAYERS = [f"M{index}" for index in range(1, 8)]
SUPPLY_LAYER = "M9"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SCAN_PREFIX = "scan_"

# Port groups as the mode SDCs budget them. scan_en is timed in shift only,
# and clk has no budget.
GROUPS = [
    ("analysis", "analysis stream", "input", "s_ana_tdata[*] s_ana_tvalid s_ana_tlast s_ana_tuser[*] s_ana_tid[*]"),
    ("equalization", "equalization stream", "input", "s_equ_tdata[*] s_equ_tvalid s_equ_tlast s_equ_tuser s_equ_tid[*]"),
    ("output_ready", "m_out_tready", "input", "m_out_tready"),
    ("scan_enable", "scan_en", "input", "scan_en"),
    ("scan_in", "scan_in", "input", "scan_in[*]"),
    ("reset", "rst_n", "input", "rst_n"),
    ("analysis_ready", "s_ana_tready", "output", "s_ana_tready"),
    ("equalization_ready", "s_equ_tready", "output", "s_equ_tready"),
    ("output", "output stream", "output", "m_out_tdata[*] m_out_tvalid m_out_tlast m_out_tuser[*] m_out_tid[*]"),
    ("scan_out", "scan_out", "output", "scan_out[*]"),
]
UNBUDGETED = {"clk"}

# rst_n is bounded by set_max_delay -ignore_clock_latency and has no hold
# check. Its model arc is measured on that bound, so it is held to the
# netlist like every other port.
RESET_GROUP = "reset"
SETUP_ONLY = {"rst_n"}

# Resolved inputs must time as the mode SDC does, to the rounding of the
# written delays.
RESOLVED_TOLERANCE = 0.5

# The model is held to the netlist port by port, and one-sided. It may read
# at most 0.5 ps more slack than the netlist at any port, which covers the
# interpolation of its tables between their slew points. Below the netlist
# it may read up to 4 ps. The views take the input nets' wire delay out of
# early paths and count it twice on late ones, which on the layout of
# release 1.1 costs up to 2.4 ps at s_ana_tlast, whose first cell is 55 um
# from its pin.
MODEL_OPTIMISM = 0.5
MODEL_PESSIMISM = 4.0

# Warnings that a session may give are listed, with their reasons, in the
# file of --allowed-warnings: a code, the sessions (all, or liberty for
# those that read the models) and a pattern of the message.
def read_allowed_warnings(path):
    rules = []
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        code, sessions, pattern = line.split(None, 2)
        if sessions not in ("all", "liberty"):
            sys.exit(f"check_views: {path}: unknown sessions '{sessions}'")
        rules.append((code, sessions, re.compile(pattern)))
    if not rules:
        sys.exit(f"check_views: {path} allows no warning")
    return rules


def warning_allowed(rules, session, line):
    code_match = re.search(r"\[(?:WARNING|ERROR) ([A-Z]+-\d+)\]", line)
    if not code_match:
        return False
    for code, sessions, pattern in rules:
        if code == code_match.group(1) and (sessions == "all" or session.endswith("_liberty")) and pattern.search(line):
            return True
    return False

# Unclocked registers are allowed only where every one listed is a spare
# flop, whose clock pin is tied low until a metal fix takes it into use.
UNCLOCKED = re.compile(r"^Warning: There are (\d+) unclocked register/latch pins\.$")
SPARE_CLOCK = re.compile(r"^spare_\d+_\d+_sdfh\w+/CLK$")

# The SRAMs are the kit's abstract macros, with no layout in the GDS.
EMPTY_CELL = re.compile(r"^fake")


class Failures:
    def __init__(self):
        self.items = []

    def check(self, condition, message):
        if not condition:
            self.items.append(message)
            print(f"  FAIL {message}")
        return condition


class Unreadable(Exception):
    pass


def micron(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


# layout and plan

def read_die(path):
    units = None
    for line in Path(path).open():
        words = line.replace("(", " ").replace(")", " ").split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(words[3])
        elif words and words[0] == "DIEAREA" and units:
            x0, y0, x1, y1 = (float(word) / units for word in words[1:5])
            return x0, y0, x1, y1
        elif words and words[0] in ("ROW", "COMPONENTS"):
            break
    raise Unreadable(f"{path}: no DIEAREA after UNITS")


def read_plan(path):
    names = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            names.append(line)
    return names


def bit_names(base, width, lsb=0):
    return [f"{base}[{lsb + index}]" for index in range(width)] if width else [base]


def pattern_regex(patterns):
    parts = [re.escape(pattern).replace(r"\*", ".*") for pattern in patterns.split()]
    return re.compile("^(" + "|".join(parts) + ")$")


# LEF

def read_lef(path):
    lef = {"macro": None, "class": None, "size": None, "origin": (0.0, 0.0), "pins": {}, "obstructions": {}}
    pin = None
    layer = None
    in_port = False
    in_obs = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0] == "#":
            continue
        key = words[0]
        if key == "MACRO":
            if lef["macro"] is not None:
                raise Unreadable(f"{path}:{number}: a second MACRO, {words[1]}")
            lef["macro"] = words[1]
        elif lef["macro"] is None:
            continue
        elif key == "CLASS" and pin is None:
            lef["class"] = words[1]
        elif key == "SIZE" and pin is None:
            if len(words) < 4 or words[2] != "BY":
                raise Unreadable(f"{path}:{number}: SIZE without BY")
            lef["size"] = (float(words[1]), float(words[3]))
        elif key == "ORIGIN" and pin is None:
            lef["origin"] = (float(words[1]), float(words[2]))
        elif key == "PIN":
            pin = words[1]
            if pin in lef["pins"]:
                raise Unreadable(f"{path}:{number}: pin {pin} twice")
            lef["pins"][pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
        elif key == "DIRECTION" and pin:
            lef["pins"][pin]["direction"] = words[1]
        elif key == "USE" and pin:
            lef["pins"][pin]["use"] = words[1]
        elif key == "PORT" and pin:
            in_port = True
        elif key == "OBS":
            in_obs = True
        elif key == "LAYER" and (in_port or in_obs):
            layer = words[1]
        elif key == "RECT" and (in_port or in_obs):
            if layer is None or len(words) < 5:
                raise Unreadable(f"{path}:{number}: RECT without a layer or four coordinates")
            rect = tuple(float(word) for word in words[1:5])
            if in_port:
                lef["pins"][pin]["shapes"].append((layer, rect))
            else:
                lef["obstructions"].setdefault(layer, []).append(rect)
        elif key == "END":
            name = words[1] if len(words) > 1 else None
            if in_port and name is None:
                in_port = False
                layer = None
            elif in_obs and name is None:
                in_obs = False
                layer = None
            elif pin and name == pin:
                pin = None
            elif name == lef["macro"]:
                break
    if lef["macro"] is None or lef["size"] is None:
        raise Unreadable(f"{path}: no MACRO with a SIZE")
    return lef


def edge_of(rect, die):
    x0, y0, x1, y1 = rect
    west, south, east, north = die
    edges = []
    if abs(y0 - south) <= TOLERANCE:
        edges.append("south")
    if abs(x0 - west) <= TOLERANCE:
        edges.append("west")
    if abs(x1 - east) <= TOLERANCE:
        edges.append("east")
    if abs(y1 - north) <= TOLERANCE:
        edges.append("north")
    return edges


def inside(rect, die):
    return (rect[0] >= die[0] - TOLERANCE and rect[1] >= die[1] - TOLERANCE
            and rect[2] <= die[2] + TOLERANCE and rect[3] <= die[3] + TOLERANCE)


def check_lef(lef, top, die, plan, failures):
    print("LEF")
    width, height = die[2] - die[0], die[3] - die[1]
    failures.check(lef["macro"] == top, f"LEF: macro {lef['macro']}, not {top}")
    failures.check(lef["class"] == "BLOCK", f"LEF: class {lef['class']}, not BLOCK")
    failures.check(abs(lef["size"][0] - width) <= TOLERANCE and abs(lef["size"][1] - height) <= TOLERANCE,
                   f"LEF: size {micron(lef['size'][0])} x {micron(lef['size'][1])} um, "
                   f"the die is {micron(width)} x {micron(height)} um")
    failures.check(lef["origin"] == (0.0, 0.0), f"LEF: origin {lef['origin']}, not 0 0")
    outline = (0.0, 0.0, width, height)

    signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    positions = {}
    for name, pin in sorted(signals.items()):
        if not failures.check(pin["shapes"], f"LEF: pin {name} has no shape"):
            continue
        failures.check(pin["direction"] in ("INPUT", "OUTPUT"), f"LEF: pin {name} has direction {pin['direction']}")
        for layer, rect in pin["shapes"]:
            failures.check(layer in SIGNAL_LAYERS, f"LEF: pin {name} is on {layer}, outside {SIGNAL_LAYERS[0]} to "
                                                   f"{SIGNAL_LAYERS[-1]}")
            failures.check(inside(rect, outline), f"LEF: pin {name} reaches outside the macro")
        edges = set.intersection(*(set(edge_of(rect, outline)) for _, rect in pin["shapes"]))
        if failures.check(len(edges) == 1, f"LEF: pin {name} is not on one edge of the macro"):
            rect = pin["shapes"][0][1]
            positions[name] = (edges.pop(), (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)

    missing = [name for name in plan if name not in signals]
    failures.check(not missing, f"LEF: the pin plan names {', '.join(missing[:4])}, which the LEF lacks")
    planned = [name for name in plan if name in positions]
    wrong_edge = [name for name in planned if positions[name][0] != "south"]
    failures.check(not wrong_edge, f"LEF: planned pins off the south edge: {', '.join(wrong_edge[:4])}")
    south = sorted((name for name in planned if positions[name][0] == "south"), key=lambda name: positions[name][1])
    in_plan = [name for name in plan if name in south]
    if not failures.check(south == in_plan, "LEF: the south edge does not follow the pin plan's order"):
        first = next(index for index, (seen, wanted) in enumerate(zip(south, in_plan)) if seen != wanted)
        print(f"       first difference, west to east: LEF {south[first:first + 3]}, plan {in_plan[first:first + 3]}")
    for name in signals:
        if name.startswith(SCAN_PREFIX):
            failures.check(positions.get(name, ("",))[0] == "west", f"LEF: scan pin {name} is not on the west edge")
        else:
            failures.check(name in plan, f"LEF: pin {name} is neither in the pin plan nor a scan pin")

    for name, use in SUPPLIES.items():
        pin = lef["pins"].get(name)
        if not failures.check(pin is not None, f"LEF: no supply pin {name}"):
            continue
        failures.check(pin["use"] == use, f"LEF: {name} has USE {pin['use']}, not {use}")
        failures.check(pin["direction"] == "INOUT", f"LEF: {name} has direction {pin['direction']}, not INOUT")
        layers = {layer for layer, _ in pin["shapes"]}
        failures.check(layers == {SUPPLY_LAYER}, f"LEF: {name} is on {sorted(layers)}, not {SUPPLY_LAYER}")
        failures.check(all(inside(rect, outline) for _, rect in pin["shapes"]), f"LEF: {name} reaches outside")

    for layer in SIGNAL_LAYERS:
        rects = lef["obstructions"].get(layer, [])
        if not failures.check(rects, f"LEF: no obstruction on {layer}"):
            continue
        box = (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects), max(r[3] for r in rects))
        failures.check(all(abs(a - b) <= TOLERANCE for a, b in zip(box, outline)),
                       f"LEF: the obstruction on {layer} spans {box}, not the macro")

    supply_shapes = {name: len(lef["pins"][name]["shapes"]) for name in SUPPLIES if name in lef["pins"]}
    print(f"  macro {lef['macro']} {micron(lef['size'][0])} x {micron(lef['size'][1])} um, "
          f"{len(signals)} signal pins, supply straps {supply_shapes}, "
          f"obstructions on {' '.join(sorted(lef['obstructions']))}")
    return signals


# netlist

def read_netlist_ports(path, top):
    text = Path(path).read_text()
    if len(re.findall(r"^\s*module\s+" + re.escape(top) + r"\b", text, re.M)) != 1:
        raise Unreadable(f"{path}: module {top} is not there exactly once")
    header = re.search(r"^\s*module\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S | re.M)
    if not header:
        raise Unreadable(f"{path}: module {top} has no port list")
    listed = [name.strip() for name in header.group(1).split(",")]
    ports = {}
    for line in text[header.end():].splitlines():
        match = re.match(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([\w$]+)\s*;\s*$", line)
        if match:
            direction, msb, lsb, name = match.groups()
            width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 0
            ports[name] = (direction, width, min(int(lsb), int(msb)) if msb is not None else 0)
        elif line.strip() and not re.match(r"^\s*wire\b", line):
            break
    if sorted(listed) != sorted(ports):
        raise Unreadable(f"{path}: the port list of {top} and its declarations differ")
    return ports


def check_netlist(ports, signals, failures):
    print("netlist")
    bits = {}
    for name, (direction, width, lsb) in ports.items():
        for bit in bit_names(name, width, lsb):
            bits[bit] = direction.upper()
    failures.check(not set(bits) - set(signals),
                   f"netlist: ports without a LEF pin: {', '.join(sorted(set(bits) - set(signals))[:4])}")
    failures.check(not set(signals) - set(bits),
                   f"netlist: LEF pins without a port: {', '.join(sorted(set(signals) - set(bits))[:4])}")
    for bit in sorted(set(bits) & set(signals)):
        failures.check(bits[bit] == signals[bit]["direction"],
                       f"netlist: {bit} is {bits[bit]} but {signals[bit]['direction']} in the LEF")
    lef_buses = {}
    for name in signals:
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        if match:
            lef_buses.setdefault(match.group(1), set()).add(int(match.group(2)))
    for name, (direction, width, lsb) in ports.items():
        if width:
            failures.check(lef_buses.get(name) == set(range(lsb, lsb + width)),
                           f"netlist: {name} is {width} bits wide, the LEF has bits {sorted(lef_buses.get(name, []))}")
    print(f"  {len(ports)} ports, {len(bits)} bits")
    return bits


# Liberty

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups if group.kind == kind and (name is None or group.args[:1] == [name])]


LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\r?\n|[(){}:;,]|[^\s(){}:;,"\\]+|\s+', re.S)


def read_liberty(path):
    text = Path(path).read_text()
    words = []
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            raise Unreadable(f"{path}: unreadable text at line {text.count(chr(10), 0, position) + 1}")
        position = match.end()
        word = match.group()
        if not (word[0].isspace() or word.startswith("/*") or word.startswith("\\")):
            words.append(word)
    if position != len(text):
        raise Unreadable(f"{path}: unreadable text at line {text.count(chr(10), 0, position) + 1}")

    index = 0

    def take():
        nonlocal index
        if index >= len(words):
            raise Unreadable(f"{path}: ends inside a group")
        index += 1
        return words[index - 1]

    def unquote(word):
        return word[1:-1] if word.startswith('"') else word

    def body(group):
        nonlocal index
        while True:
            name = take()
            if name == "}":
                return
            after = take()
            if after == ":":
                group.attributes[name] = unquote(take())
                if index < len(words) and words[index] == ";":
                    index += 1
            elif after == "(":
                args = []
                while (word := take()) != ")":
                    if word != ",":
                        args.append(unquote(word))
                if index < len(words) and words[index] == "{":
                    index += 1
                    child = Group(name, args)
                    body(child)
                    group.groups.append(child)
                else:
                    if index < len(words) and words[index] == ";":
                        index += 1
                    group.complex.setdefault(name, []).append(args)
            else:
                raise Unreadable(f"{path}: '{name} {after}' is neither an attribute nor a group")

    if take() != "library" or take() != "(":
        raise Unreadable(f"{path}: does not start with a library group")
    library = Group("library", [unquote(take())])
    if take() != ")" or take() != "{":
        raise Unreadable(f"{path}: library header is malformed")
    body(library)
    return library


def table_values(table, templates, path):
    values = [float(value) for row in table.complex.get("values", []) for entry in row for value in entry.split(",")
              if value.strip()]
    shape = templates.get(table.args[0], [1]) if table.args else [1]
    own = [len(table.complex[key][0][0].split(",")) for key in ("index_1", "index_2") if key in table.complex]
    expected = 1
    for count in own or shape:
        expected *= count
    if len(values) != expected:
        raise Unreadable(f"{path}: a {table.kind} table holds {len(values)} values, its indices ask for {expected}")
    return values


def kit_nominal(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        head = handle.read(20000)
    found = {}
    for key in ("nom_voltage", "nom_temperature"):
        match = re.search(key + r"\s*:\s*([-\d.]+)", head)
        if not match:
            raise Unreadable(f"{path}: no {key}")
        found[key] = float(match.group(1))
    return found


def check_liberty(path, library, top, corner, nominal, signals, failures):
    print(f"Liberty {corner}")
    name = f"{top}_{corner.lower()}"
    failures.check(library.args == [name], f"Liberty {corner}: library {library.args}, not {name}")
    failures.check(library.attributes.get("time_unit") == "1ps", f"Liberty {corner}: time unit is not 1ps")
    failures.check(library.complex.get("capacitive_load_unit") == [["1", "fF"]],
                   f"Liberty {corner}: load unit is not 1 fF")
    for key, value in nominal.items():
        seen = float(library.attributes.get(key, "nan"))
        failures.check(abs(seen - value) <= TOLERANCE, f"Liberty {corner}: {key} {seen}, the kit's {corner} has {value}")

    templates = {}
    for template in library.find("lu_table_template"):
        templates[template.args[0]] = [len(template.complex[key][0][0].split(","))
                                       for key in ("index_1", "index_2", "index_3") if key in template.complex]
    cells = library.find("cell", top)
    if not failures.check(len(cells) == 1, f"Liberty {corner}: {len(cells)} cells named {top}"):
        return None
    cell = cells[0]
    bus_widths = {}
    for kind in library.find("type"):
        bus_widths[kind.args[0]] = int(kind.attributes.get("bit_width", 0))

    pins = {}
    buses = {}
    for pin in cell.find("pin"):
        pins[pin.args[0]] = pin
    for bus in cell.find("bus"):
        buses[bus.args[0]] = bus_widths.get(bus.attributes.get("bus_type"), 0)
        for pin in bus.find("pin"):
            pins[pin.args[0]] = pin
    failures.check(set(pins) == set(signals),
                   f"Liberty {corner}: pins differ from the LEF's: "
                   f"{', '.join(sorted(set(pins) ^ set(signals))[:4])}")
    for bus, width in buses.items():
        bits = [pin for pin in pins if pin.startswith(bus + "[")]
        failures.check(width == len(bits), f"Liberty {corner}: bus {bus} is {width} wide with {len(bits)} bits")
    supplies = {pg.args[0]: pg.attributes.get("pg_type") for pg in cell.find("pg_pin")}
    failures.check(supplies == {"VDD": "primary_power", "VSS": "primary_ground"},
                   f"Liberty {corner}: supply pins {supplies}")

    summary = {"clock_tree": {}, "outputs": {}}
    for name, pin in sorted(pins.items()):
        direction = pin.attributes.get("direction")
        if name in signals:
            lef_direction = str(signals[name]["direction"]).lower()
            failures.check(direction == lef_direction,
                           f"Liberty {corner}: {name} is {direction}, {lef_direction} in the LEF")
        arcs = {}
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin")
            for table in timing.groups:
                values = table_values(table, templates, path)
                arcs.setdefault(kind, []).append((related, timing.attributes.get("sdf_cond"), table.kind, values))
        if pin.attributes.get("clock") == "true":
            failures.check(name == "clk", f"Liberty {corner}: {name} is a clock pin")
            for kind in ("min_clock_tree_path", "max_clock_tree_path"):
                if failures.check(kind in arcs, f"Liberty {corner}: clk has no {kind}"):
                    summary["clock_tree"][kind] = max(values[0] for *_, values in arcs[kind])
            continue
        if name in UNBUDGETED:
            continue
        if direction == "input":
            wanted = {"setup_rising"} if name in SETUP_ONLY else {"setup_rising", "hold_rising"}
            for kind in sorted(wanted):
                failures.check(any(related == "clk" for related, *_ in arcs.get(kind, [])),
                               f"Liberty {corner}: input {name} has no {kind} arc to clk")
        else:
            edges = [entry for entry in arcs.get("rising_edge", []) if entry[0] == "clk"]
            if failures.check(edges, f"Liberty {corner}: output {name} has no clock-to-output arc"):
                late = [values[0] for related, condition, kind, values in edges
                        if condition is None and kind == "cell_rise"]
                summary["outputs"][name] = max(late) if late else max(values[0] for *_, values in edges)
    print(f"  library {library.args[0]}, {len(pins)} pins in {len(buses)} buses and singles, "
          f"clock tree path {summary['clock_tree']}")
    return summary


def compare_corners(slow, fast, failures):
    """The fast view must be faster everywhere: a slow arc in it would hide hold misses at the top."""
    print("Liberty SS against FF")
    for kind, value in slow["clock_tree"].items():
        failures.check(fast["clock_tree"].get(kind, value) < value,
                       f"Liberty: FF {kind} {fast['clock_tree'].get(kind)} is not below SS {value}")
    slower = [name for name, value in fast["outputs"].items() if value >= slow["outputs"].get(name, 0)]
    failures.check(not slower, f"Liberty: FF clock-to-output is not below SS at {', '.join(slower[:4])}")


# GDS

def read_layer_map(path):
    text = Path(path).read_text()
    layers = {}
    for name, purpose, number, datatype in re.findall(r"'(\w+)(?:\.(\w+))?\s*:\s*(\d+)/(\d+)'", text):
        layers[(name, purpose or "drawing")] = (int(number), int(datatype))
    if not layers:
        raise Unreadable(f"{path}: no layer map")
    return layers


def check_gds(path, top, die, lef, layer_map, failures):
    print("GDS")
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if not failures.check(tops == [top], f"GDS: top cells {tops}, not {top} alone"):
        return
    cell = layout.top_cells()[0]
    box = cell.dbbox()
    outline = (box.left, box.bottom, box.right, box.top)
    failures.check(all(abs(a - b) <= TOLERANCE for a, b in zip(outline, (0, 0, die[2] - die[0], die[3] - die[1]))),
                   f"GDS: {top} spans {outline}, not the die")

    present = {}
    labels = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not cell.bbox_per_layer(index).empty():
            present[(info.layer, info.datatype)] = index
        for shape in cell.shapes(index).each(db.Shapes.STexts):
            text = shape.text
            labels.setdefault(text.string, []).append(((info.layer, info.datatype), text.x * layout.dbu,
                                                       text.y * layout.dbu))
    drawn = [f"M{n}" for n in range(1, 10)] + [f"V{n}" for n in range(1, 9)]
    for name in drawn:
        key = layer_map.get((name, "drawing"))
        failures.check(key in present, f"GDS: nothing drawn on {name} {key}")
    for name, pin in lef["pins"].items():
        found = labels.get(name, [])
        on_shape = False
        for layer, rect in pin["shapes"]:
            label = layer_map.get((layer, "LABEL"))
            on_shape = on_shape or any(key == label and rect[0] - TOLERANCE <= x <= rect[2] + TOLERANCE
                                       and rect[1] - TOLERANCE <= y <= rect[3] + TOLERANCE for key, x, y in found)
        failures.check(on_shape, f"GDS: no label {name} on the LEF pin's shape")
    unknown = sorted(set(labels) - set(lef["pins"]))
    failures.check(not unknown, f"GDS: labels without a LEF pin: {', '.join(unknown[:4])}")
    empty = sorted(other.name for other in layout.each_cell() if other.is_empty())
    failures.check(all(EMPTY_CELL.match(name) for name in empty), f"GDS: empty cells {empty}")
    print(f"  top {top}, {len(present)} layers, {len(labels)} labels, empty SRAM cells {', '.join(empty)}")


# SDC views

REFERENCE_LINE = re.compile(r"^#\s+(slow|fast): (-?[\d.]+) (-?[\d.]+) at (\S+)$", re.M)


def check_sdc_text(path, mode, failures):
    print(f"SDC {mode}")
    text = Path(path).read_text()
    for pattern, meaning in ((r"^\s*source\b", "sources a file"), (r"\$", "holds a variable"),
                             (r"\bexpr\b", "holds an expression"), (r"-reference_pin", "names a reference pin"),
                             (r"mean_clock_arrival|at_mean_arrival", "calls the arrival helper")):
        lines = [line for line in text.splitlines() if not line.startswith("#") and re.search(pattern, line)]
        failures.check(not lines, f"SDC {mode}: {meaning}: {lines[:1]}")
    delays = [line for line in text.splitlines() if re.match(r"set_(input|output)_delay\b", line)]
    failures.check(delays, f"SDC {mode}: no port delays")
    for line in delays:
        failures.check(re.match(r"set_(input|output)_delay -clock \w+ -(max|min) -?\d+\.\d+ \[get_ports ", line),
                       f"SDC {mode}: not a resolved port delay: {line[:80]}")
    references = {corner: (float(early), float(late), pin) for corner, early, late, pin in REFERENCE_LINE.findall(text)}
    if set(references) != {"slow", "fast"}:
        raise Unreadable(f"{path}: the header gives no reference arrival for both corners")
    print(f"  {len(delays)} port delays, reference arrival slow {references['slow'][:2]}, fast {references['fast'][:2]}")
    return references


# timer sessions

def run_session(timer, script, work, name, liberty, netlist, top, spef, sdc, groups):
    folder = work / name
    environment = dict(os.environ, VIEW_LIBERTY=" ".join(str(path) for path in liberty), VIEW_NETLIST=str(netlist),
                       VIEW_TOP=top, VIEW_SPEF=str(spef or ""), VIEW_SDC=str(sdc), VIEW_OUT=str(folder),
                       VIEW_GROUPS=" ".join(f"{key} {direction} {{{patterns}}}" for key, _, direction, patterns in groups))
    result = subprocess.run([timer, "-exit", "-no_init", str(script)], env=environment, capture_output=True,
                            text=True)
    log = result.stdout + result.stderr
    (work / f"{name}.log").write_text(log)
    return name, result.returncode, log, folder


def read_session(name, code, log, folder, failures, allowed):
    if not failures.check(code == 0, f"session {name} stopped: {log.strip().splitlines()[-1:]}"):
        return None
    lines = log.splitlines()
    for index, line in enumerate(lines):
        unclocked = UNCLOCKED.match(line.strip())
        if unclocked:
            pins = [pin.strip() for pin in lines[index + 1:index + 1 + int(unclocked.group(1))]]
            failures.check(len(pins) == int(unclocked.group(1)) and all(SPARE_CLOCK.match(pin) for pin in pins),
                           f"session {name}: {line.strip()}, not all of them spare flops")
        elif re.search(r"warning|error", line, re.I):
            failures.check(warning_allowed(allowed, name, line.strip()), f"session {name}: {line.strip()}")
    results = {}
    for key, _, direction, _ in GROUPS:
        for bound in ("max", "min"):
            report = folder / f"{key}.{bound}.json"
            text = (folder / f"{key}.{bound}.rpt").read_text() if (folder / f"{key}.{bound}.rpt").exists() else ""
            try:
                checks = json.loads(report.read_text())["checks"]
            except (OSError, ValueError, KeyError) as error:
                raise Unreadable(f"session {name}: {report} unreadable ({error})")
            if not checks:
                results[(key, bound)] = None
                continue
            path = checks[0]
            # The JSON gives four digits, which is 1 ps at the shift mode's
            # slacks of 5 ns, so the slack is read from the text report.
            slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)", text, re.M)
            if not slack:
                raise Unreadable(f"session {name}: no slack in {folder / f'{key}.{bound}.rpt'}")
            entry = {"slack": float(slack.group(1))}
            # The timer gives a setup check's constraint as its margin, and a
            # hold check's with the sign turned.
            if path["type"] == "check":
                entry["arc"] = path["margin"] * 1e12 * (1 if bound == "max" else -1)
            clock = [step["arrival"] for step in path.get("source_clock_path", []) if step["pin"] == "block/clk"]
            data = [step["arrival"] for step in path.get("source_path", []) if step["pin"].startswith("block/")]
            if direction == "output" and clock and data:
                entry["arc"] = (data[0] - clock[0]) * 1e12
            external = re.search(r"^\s*(-?\d+\.\d+)\s+-?\d+\.\d+\s+(?:[v^]\s+)?(?:input|output) external delay", text,
                                 re.M)
            entry["external"] = abs(float(external.group(1))) if external else None
            results[(key, bound)] = entry
    spef = folder / "spef.txt"
    if spef.exists():
        unannotated, partial, loaded = (int(word) for word in spef.read_text().split())
        failures.check(partial == 0 and loaded == 0,
                       f"session {name}: SPEF leaves {loaded} loaded nets and {partial} in part without parasitics")
        results["spef"] = (unannotated, partial, loaded)
    ports = {}
    for line in (folder / "ports.txt").read_text().splitlines():
        port, *slacks = line.split("\t")
        ports[port] = tuple(None if slack.strip().upper() in ("INF", "-INF") else float(slack) for slack in slacks)
    results["ports"] = ports
    latency = folder / "clock_latency.rpt"
    if latency.exists():
        match = re.search(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency", latency.read_text(), re.M)
        results["latency"] = (float(match.group(1)), float(match.group(2))) if match else None
    return results


def slack_text(entry):
    return "none" if entry is None else f"{entry['slack']:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pin-plan", required=True)
    parser.add_argument("--layer-map", required=True, help="KLayout technology file with the GDS layer map")
    parser.add_argument("--mode", action="append", default=[], metavar="NAME=SDC", help="mode SDC, func first")
    parser.add_argument("--slow-libs", nargs="+", required=True)
    parser.add_argument("--fast-libs", nargs="+", required=True)
    parser.add_argument("--timer", required=True, help="timer executable that runs Tcl scripts")
    parser.add_argument("--timer-script", required=True, type=Path)
    parser.add_argument("--allowed-warnings", required=True, type=Path, help="timer messages the sessions may give")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--table", type=Path)
    parser.add_argument("--lef", type=Path, help="LEF to read instead of the view")
    parser.add_argument("--liberty", action="append", default=[], metavar="CORNER=LIB",
                        help="Liberty model of corner SS or FF to read instead of the view")
    args = parser.parse_args()

    top = args.top
    views = args.views
    modes = dict(entry.split("=", 1) for entry in args.mode)
    files = {
        "gds": views / f"{top}.gds",
        "lef": args.lef or views / f"{top}.lef",
        "liberty SS": views / f"{top}_ss.lib",
        "liberty FF": views / f"{top}_ff.lib",
        "netlist": views / f"{top}.v",
        "spef": views / f"{top}.spef",
    }
    for mode in modes:
        files[f"sdc {mode}"] = views / f"{top}_{mode}.sdc"
    for entry in args.liberty:
        corner, path = entry.split("=", 1)
        if corner not in ("SS", "FF"):
            parser.error(f"--liberty {entry}: the corner is SS or FF")
        files[f"liberty {corner}"] = Path(path)

    failures = Failures()
    print("files")
    for kind, path in files.items():
        failures.check(path.is_file() and path.stat().st_size > 0, f"files: {kind} view {path} is missing or empty")

    def section(name, action, *arguments):
        try:
            return action(*arguments)
        except Unreadable as error:
            failures.check(False, f"{name}: could not be read: {error}")
        except Exception as error:
            failures.check(False, f"{name}: could not be read: {type(error).__name__} {error}")
        return None

    die = section("die", read_die, args.def_file)
    plan = section("pin plan", read_plan, args.pin_plan)
    lef = section("LEF", read_lef, files["lef"]) if files["lef"].is_file() else None
    signals = None
    if lef and die and plan is not None:
        signals = check_lef(lef, top, die, plan, failures)

    ports = section("netlist", read_netlist_ports, files["netlist"], top) if files["netlist"].is_file() else None
    if ports and signals is not None:
        check_netlist(ports, signals, failures)

    summaries = {}
    for corner, kit in (("SS", args.slow_libs[0]), ("FF", args.fast_libs[0])):
        path = files[f"liberty {corner}"]
        library = section(f"Liberty {corner}", read_liberty, path) if path.is_file() else None
        nominal = section(f"kit Liberty {corner}", kit_nominal, kit)
        if library and nominal and signals is not None:
            summaries[corner] = section(f"Liberty {corner}", check_liberty, path, library, top, corner, nominal,
                                        signals, failures)
    if summaries.get("SS") and summaries.get("FF"):
        compare_corners(summaries["SS"], summaries["FF"], failures)

    layer_map = section("layer map", read_layer_map, args.layer_map)
    if lef and die and layer_map and files["gds"].is_file():
        section("GDS", check_gds, files["gds"], top, die, lef, layer_map, failures)

    references = {}
    for mode in modes:
        path = files[f"sdc {mode}"]
        if path.is_file():
            references[mode] = section(f"SDC {mode}", check_sdc_text, path, mode, failures)

    # every port with a budget is in one group
    if ports:
        bits = [bit for name, (_, width, lsb) in ports.items() for bit in bit_names(name, width, lsb)]
        grouped = [bit for bit in bits if any(pattern_regex(patterns).match(bit) for *_, patterns in GROUPS)]
        left = sorted(set(bits) - set(grouped) - UNBUDGETED)
        failures.check(not left, f"groups: ports in no group: {', '.join(left[:4])}")
        counts = {key: sum(1 for bit in bits if pattern_regex(patterns).match(bit)) for key, _, _, patterns in GROUPS}
    else:
        counts = {}

    # timer sessions: the netlist and SPEF views with each mode's own SDC and
    # with its resolved view, and the Liberty views in a wrapper
    print("timing")
    needed = [files["netlist"], files["spef"], files["liberty SS"], files["liberty FF"]]
    needed += [files[f"sdc {mode}"] for mode in modes]
    if not (ports and all(path.is_file() for path in needed) and all(references.get(mode) for mode in modes)):
        failures.check(False, "timing: not run, since a view it reads is missing or unreadable")
        return finish(failures)
    args.work.mkdir(parents=True, exist_ok=True)
    wrapper = args.work / f"{top}_wrapper.v"
    names = list(ports)
    lines = [f"module {top}_wrapper ({', '.join(names)});"]
    for name, (direction, width, lsb) in ports.items():
        lines.append(f"  {direction} {f'[{lsb + width - 1}:{lsb}] ' if width else ''}{name};")
    lines.append(f"  {top} block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    wrapper.write_text("\n".join(lines) + "\n")

    libraries = {"SS": args.slow_libs, "FF": args.fast_libs}
    jobs = []
    for mode, sdc in modes.items():
        for corner in ("SS", "FF"):
            for kind, path in (("mode", sdc), ("view", files[f"sdc {mode}"])):
                jobs.append((f"{mode}_{corner}_{kind}", libraries[corner], files["netlist"], top, files["spef"], path))
    # The models are written in mode func and serve the top in both modes.
    func = next(iter(modes))
    for mode in modes:
        for corner in ("SS", "FF"):
            jobs.append((f"{mode}_{corner}_liberty", libraries[corner] + [files[f"liberty {corner}"]], wrapper,
                         f"{top}_wrapper", None, files[f"sdc {mode}"]))
    with ThreadPoolExecutor(max_workers=4) as pool:
        finished = list(pool.map(lambda job: run_session(args.timer, args.timer_script, args.work, *job, GROUPS),
                                 jobs))
    results = {}
    for name, code, log, folder in finished:
        results[name] = section(f"session {name}", read_session, name, code, log, folder, failures,
                                read_allowed_warnings(args.allowed_warnings))
    if not all(results.values()):
        return finish(failures)

    # Setup binds at SS and hold at FF, and those are the bounds that the
    # resolved delays reproduce.
    binding = (("SS", "max"), ("FF", "min"))
    for mode in modes:
        spread = {"SS": references[mode]["slow"][1] - references[mode]["slow"][0],
                  "FF": references[mode]["fast"][1] - references[mode]["fast"][0]}
        for corner, bound in binding:
            own = results[f"{mode}_{corner}_mode"]
            view = results[f"{mode}_{corner}_view"]
            for key, _, direction, _ in GROUPS:
                first, second = own[(key, bound)], view[(key, bound)]
                where = f"SDC {mode}: {key} {bound} at {corner}"
                if not failures.check((first is None) == (second is None), f"{where}: timed by only one of the two"):
                    continue
                if first is None:
                    continue
                change = second["slack"] - first["slack"]
                if direction == "input":
                    failures.check(abs(change) <= RESOLVED_TOLERANCE,
                                   f"{where}: slack {second['slack']:.2f} against {first['slack']:.2f} with the mode SDC")
                else:
                    failures.check(-spread[corner] <= change <= RESOLVED_TOLERANCE,
                                   f"{where}: slack {second['slack']:.2f} against {first['slack']:.2f} with the "
                                   f"mode SDC, outside the reference's spread of {spread[corner]:.1f}")
        print(f"  SDC {mode}: port slacks held to those of {modes[mode]} at SS setup and FF hold")

    # Each group must meet its budget at the binding corner of each bound.
    # Port by port, the model must time as the netlist does at both corners
    # and for both bounds, since the top may time it at either.
    check_name = {"max": "setup", "min": "hold"}
    for mode in modes:
        for corner, bound in binding:
            model = results[f"{mode}_{corner}_liberty"]
            netlist = results[f"{mode}_{corner}_view"]
            for key, _, _, _ in GROUPS:
                first, second = netlist[(key, bound)], model[(key, bound)]
                where = f"Liberty {corner} {mode}: {key} {bound}"
                if not failures.check((first is None) == (second is None),
                                      f"{where}: timed in only one of netlist and model"):
                    continue
                if first is not None:
                    failures.check(first["slack"] >= 0 and second["slack"] >= 0,
                                   f"{where}: misses its budget ({second['slack']:.2f} model, "
                                   f"{first['slack']:.2f} netlist)")
        for corner in ("SS", "FF"):
            model = results[f"{mode}_{corner}_liberty"]["ports"]
            netlist = results[f"{mode}_{corner}_view"]["ports"]
            for key, _, _, patterns in GROUPS:
                for port in sorted(port for port in netlist if pattern_regex(patterns).match(port)):
                    for index, bound in enumerate(("max", "min")):
                        seen, wanted = model.get(port, (None, None))[index], netlist[port][index]
                        where = f"Liberty {corner} {mode}: {port} {check_name[bound]}"
                        if not failures.check((seen is None) == (wanted is None),
                                              f"{where}: timed in only one of netlist and model"):
                            continue
                        if seen is None:
                            continue
                        failures.check(seen - wanted <= MODEL_OPTIMISM,
                                       f"{where}: slack {seen:.2f} in the model, {wanted:.2f} in the netlist, "
                                       f"optimistic by {seen - wanted:.2f} ps")
                        failures.check(wanted - seen <= MODEL_PESSIMISM,
                                       f"{where}: slack {seen:.2f} in the model, {wanted:.2f} in the netlist, "
                                       f"pessimistic by {wanted - seen:.2f} ps")
        print(f"  Liberty {mode}: every port's setup and hold slack at SS and FF held to the netlist's, at most "
              f"{MODEL_OPTIMISM} ps above it and {MODEL_PESSIMISM} ps below")
    spef = results[f"{func}_SS_view"]["spef"]
    print(f"  SPEF: {spef[0]} drivers without parasitics, all on nets without loads")

    if args.table:
        sections = [table_lines(top, mode, files, counts, results, references[mode], mode == func) for mode in modes]
        args.table.write_text("\n\n".join("\n".join(lines) for lines in sections) + "\n")
        print(f"  port table in {args.table}")
    return finish(failures)


def port_spread(model, netlist, patterns, bound):
    """Lowest and highest model slack less the netlist's among a group's ports"""
    index = 0 if bound == "max" else 1
    differences = [model["ports"][port][index] - slack for port, slacks in netlist["ports"].items()
                   if pattern_regex(patterns).match(port) and (slack := slacks[index]) is not None
                   and model["ports"].get(port, (None, None))[index] is not None]
    return f"{min(differences):+.1f}/{max(differences):+.1f}" if differences else "-"


def table_lines(top, mode, files, counts, results, reference, first):
    model = {corner: results[f"{mode}_{corner}_liberty"] for corner in ("SS", "FF")}
    netlist = {corner: results[f"{mode}_{corner}_view"] for corner in ("SS", "FF")}
    own = {corner: results[f"{mode}_{corner}_mode"] for corner in ("SS", "FF")}
    slow_latency, fast_latency = model["SS"]["latency"], model["FF"]["latency"]
    lines = [f"Port timing of {top} in mode {mode}, from its Liberty views", ""]
    if first:
        lines += [
            f"Written by flow/check_views.py. {files['liberty SS'].name} and {files['liberty FF'].name} are timed as one",
            "cell with the resolved SDC of each mode: its driving cell on every input, clk included, its load on",
            "every output, and its 5% derates on the cell, as a top applies them (without them the clock-to-output",
            "reads about 5% short). Setup is timed at SS against the -max budgets and hold at FF against the -min",
            "budgets. The arc columns give the model's setup or hold constraint at the block's pin, or its",
            "clock-to-output, on the worst path of the group. The netlist columns time the netlist and SPEF views",
            "with the same SDC, the mode columns with the mode's own SDC in constraints/. Outputs read stricter there",
            "by the clock reconvergence credit that the mode SDC's reference register earns and a number cannot.",
            "The by-port columns give the lowest and highest model slack less the netlist's among the group's",
            f"ports. The check holds every port's model slack, setup and hold at both corners, between "
            f"{MODEL_PESSIMISM} ps below",
            f"and {MODEL_OPTIMISM} ps above the netlist's. Times in ps.",
            "",
        ]
    lines += [
        f"clk insertion at the registers: {slow_latency[0]:.1f} to {slow_latency[1]:.1f} at SS, "
        f"{fast_latency[0]:.1f} to {fast_latency[1]:.1f} at FF",
        "Budgets count from the clock at a register near the mean arrival, early and late:",
        f"  SS {reference['slow'][0]:.2f} and {reference['slow'][1]:.2f} at {reference['slow'][2]}",
        f"  FF {reference['fast'][0]:.2f} and {reference['fast'][1]:.2f} at {reference['fast'][2]}",
        "",
    ]
    for direction, title, first_check, second_check in (("input", "Inputs", "setup", "hold"),
                                                        ("output", "Outputs", "clk-q", "clk-q")):
        lines.append(f"{title:<20}{'ports':>6}{'budget':>9}   {'SS ' + first_check:>9}{'slack':>8}{'netlist':>9}"
                     f"{'mode':>8}{'by port':>12}   {'FF ' + second_check:>9}{'slack':>8}{'netlist':>9}{'mode':>8}"
                     f"{'by port':>12}")
        for key, label, group_direction, patterns in GROUPS:
            if group_direction != direction:
                continue
            late, early = own["SS"][(key, "max")], own["FF"][(key, "min")]
            if key == RESET_GROUP or not late or late.get("external") is None:
                budget = "-"
            else:
                budget = f"{late['external']:.0f}/{early['external']:.0f}" if early and early.get("external") is not None \
                    else f"{late['external']:.0f}"
            cells = [f"{label:<20}{counts.get(key, 0):>6}{budget:>9}   "]
            for corner, bound in (("SS", "max"), ("FF", "min")):
                entry = model[corner][(key, bound)]
                if entry is None:
                    cells.append(f"{'-':>9}{'none':>8}{'':>9}{'':>8}{'':>12}   ")
                    continue
                arc = f"{entry['arc']:.1f}" if "arc" in entry else "-"
                spread = port_spread(model[corner], netlist[corner], patterns, bound)
                cells.append(f"{arc:>9}{entry['slack']:>8.1f}{slack_text(netlist[corner][(key, bound)]):>9}"
                             f"{slack_text(own[corner][(key, bound)]):>8}{spread:>12}   ")
            lines.append("".join(cells).rstrip())
        lines.append("")
    if model["SS"][(RESET_GROUP, "max")] is not None:
        bound = re.search(r"set_max_delay -ignore_clock_latency (\S+)", files[f"sdc {mode}"].read_text())
        if not bound:
            raise ValueError(f"{files[f'sdc {mode}']} bounds rst_n by no set_max_delay")
        lines += [
            f"rst_n is bounded by set_max_delay -ignore_clock_latency {bound.group(1)} from the port and has no hold "
            "check. Its",
            "setup arc in the model is measured on that bound: the data delay and the setup time, without the clock "
            "latency.",
        ]
    while lines[-1] == "":
        lines.pop()
    return lines


def finish(failures):
    print("check_views: " + ("FAIL" if failures.items else "PASS"))
    if failures.items:
        print(f"{len(failures.items)} failures, the first: {failures.items[0]}")
    return 1 if failures.items else 0


if __name__ == "__main__":
    sys.exit(main())
