#!/usr/bin/env python3
"""Power of a signed-off layout by group, by unit and by SRAM, and the hold buffers' share of it."""

import argparse
import gzip
import hashlib
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

# Standard cells that the flow adds under names of its own, and the row each
# goes to. Every other cell without a unit in its name belongs to a unit by
# its connections, and the clock tree is found by walking the clock net.
NAMED_GROUPS = [
    ("hold buffers", re.compile(r"hold\d+$")),
    ("scan enable and scan ports", re.compile(r"scan_")),
    ("port buffers", re.compile(r"(input|output)\d+$")),
    ("spare cells", re.compile(r"spare_")),
]
CLOCK_TREE = "clock tree"
BETWEEN_UNITS = "logic between units"
UNCONNECTED = "logic on no unit"
PHYSICAL = "fill, taps and row ends"
CLOCK_PORT = "clk"
CONNECTION_WORDS = {
    "loads": "by the one unit that their loads belong to",
    "drivers": "by the one unit that drives them",
    "both": "by the one unit on both sides",
    "between": "feeding and fed by several units",
    "none": "reaching no unit",
}
MACRO_CELL = re.compile(r"fake(ram|regfile)")
HOLD_CLASSES = ["port", "into SRAM", "from SRAM", "scan hop", "functional"]


class ReportError(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file():
        raise ReportError(f"{path}: no such file")
    return path


# Cell areas from LEF, pin directions from Liberty

LEF_SIZE = re.compile(r"^MACRO\s+(\S+)\s*$.*?^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", re.M | re.S)


def read_lef(paths):
    areas = {}
    for path in paths:
        for name, width, height in LEF_SIZE.findall(need(path).read_text()):
            areas[name] = float(width) * float(height)
    return areas


LIBERTY_TOKEN = re.compile(r"\b(cell|pin|pg_pin|bus)\s*\(\s*\"?([^)\"]*?)\"?\s*\)|\bdirection\s*:\s*\"?(\w+)")


def read_liberty(paths):
    directions = defaultdict(dict)
    for path in paths:
        path = need(path)
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = None
        pin = None
        for match in LIBERTY_TOKEN.finditer(text):
            group, name, direction = match.groups()
            if group == "cell":
                cell = name
                pin = None
            elif group in ("pin", "bus"):
                pin = name
            elif group == "pg_pin":
                pin = None
            elif cell and pin and pin not in directions[cell]:
                directions[cell][pin] = direction
    return directions


# Flat Verilog netlist

PUNCTUATION = set("().,;{}[]:=")
VERILOG_TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[().,;{}\[\]:=])")


def tokens(text, path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    position = 0
    found = []
    while True:
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                line = text.count("\n", 0, position) + 1
                raise ReportError(f"{path}:{line}: cannot read {text[position:position + 40].strip()!r}")
            return found
        word = match.group(1)
        found.append(word[1:] if word.startswith("\\") else word)
        position = match.end()


def read_netlist(path):
    """Instances as {name: (cell, {pin: [nets]})}."""
    words = tokens(need(path).read_text(), path)
    statements = []
    current = []
    for word in words:
        if word == "endmodule":
            continue
        current.append(word)
        if word == ";":
            statements.append(current)
            current = []
    if current:
        raise ReportError(f"{path}: the netlist ends inside a statement: {' '.join(current[:8])}")

    instances = {}
    for words in statements:
        keyword = words[0]
        if keyword in ("module", "input", "output", "inout", "wire"):
            continue
        if keyword == "assign":
            raise ReportError(f"{path}: assign statements are not read: {' '.join(words)}")
        instances.update([read_instance(words, path)])
    return instances


def read_instance(words, path):
    if len(words) < 5 or words[2] != "(" or words[-2] != ")":
        raise ReportError(f"{path}: cannot read the statement {' '.join(words[:12])}")
    cell, name = words[0], words[1]
    pins = {}
    body = words[3:-2]
    index = 0
    while index < len(body):
        if body[index] == ",":
            index += 1
            continue
        stop = body.index(")", index) if ")" in body[index:] else -1
        if body[index] != "." or body[index + 2:index + 3] != ["("] or stop < 0:
            raise ReportError(f"{path}: cannot read the pins of {name}: {' '.join(body[index:index + 8])}")
        pins[body[index + 1]] = net_list(body[index + 3:stop], name, path)
        index = stop + 1
    return name, (cell, pins)


def net_list(words, name, path):
    bus = bool(words) and words[0] == "{"
    if bus:
        if words[-1] != "}":
            raise ReportError(f"{path}: cannot read a bus at {name}: {' '.join(words)}")
        words = words[1:-1]
    nets = []
    index = 0
    while index < len(words):
        word = words[index]
        if word == ",":
            index += 1
        elif words[index + 1:index + 2] == ["["]:
            if words[index + 3:index + 4] != ["]"]:
                raise ReportError(f"{path}: cannot read a bit select at {name}: {' '.join(words)}")
            nets.append(f"{word}[{words[index + 2]}]")
            index += 4
        elif re.match(r"\d+'", word):
            nets.append(None)
            index += 1
        elif word in PUNCTUATION:
            raise ReportError(f"{path}: cannot read a net at {name}: {' '.join(words)}")
        else:
            nets.append(word)
            index += 1
    if len(nets) > 1 and not bus:
        raise ReportError(f"{path}: more than one net on a pin of {name}: {' '.join(words)}")
    return nets


# Sign-off output

def read_instance_power(path):
    rows = {}
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise ReportError(f"{path}:1: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                values = [1000.0 * float(value) for value in fields[2:]]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError
                rows[fields[0]] = (fields[1], *values)
            except ValueError:
                raise ReportError(f"{path}:{number}: cannot read {line.rstrip()!r}") from None
    if not rows:
        raise ReportError(f"{path}: no instances")
    return rows


def read_hold_buffers(path):
    buffers = {}
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["buffer", "class", "cause"]:
            raise ReportError(f"{path}:1: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or fields[1] not in HOLD_CLASSES:
                raise ReportError(f"{path}:{number}: cannot read {line.rstrip()!r}")
            buffers[fields[0]] = (fields[1], fields[2])
    return buffers


# Rows

def unit_of(name):
    return name.split(".", 1)[0] if "." in name else None


def connections(instances, directions):
    drivers = {}
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        if cell not in directions:
            raise ReportError(f"no Liberty cell {cell} (instance {name})")
        for pin, nets in pins.items():
            direction = directions[cell].get(pin)
            if direction is None:
                raise ReportError(f"Liberty cell {cell} has no pin {pin} (instance {name})")
            for net in nets:
                if net is None:
                    continue
                if direction == "output":
                    drivers[net] = name
                else:
                    loads[net].append((name, pin))
    return drivers, loads


def clock_tree(instances, loads):
    """Cells between the clock port and the clock pins, through buffers, inverters and clock gates."""
    cells = set()
    clock_nets = set()
    pending = [CLOCK_PORT]
    while pending:
        net = pending.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        for name, pin in loads.get(net, []):
            cell, pins = instances[name]
            if "GCLK" in pins and pin == "CLK":
                outputs = pins["GCLK"]
            elif "CLK" in pins or MACRO_CELL.match(cell) or len(pins) != 2:
                continue
            else:
                cells.add(name)
                outputs = [nets[0] for other, nets in pins.items() if other != pin]
            pending.extend(net for net in outputs if net)
    return cells, clock_nets


def spread(instances, directions, drivers, loads, clock_nets, owners, free):
    """Units whose cells each free cell feeds, and units that feed it, through cells without a unit."""
    feeds = defaultdict(set)
    fed_by = defaultdict(set)
    inputs = {}
    outputs = {}
    for name, (cell, pins) in instances.items():
        ins = []
        outs = []
        for pin, nets in pins.items():
            for net in nets:
                if net is None or net in clock_nets:
                    continue
                (outs if directions[cell][pin] == "output" else ins).append(net)
        inputs[name] = ins
        outputs[name] = outs

    for unit in sorted(set(owners.values())):
        starts = [name for name, owner in owners.items() if owner == unit]
        for forward, marks in ((False, feeds), (True, fed_by)):
            seen = set()
            pending = list(starts)
            while pending:
                name = pending.pop()
                nets = outputs[name] if forward else inputs[name]
                for net in nets:
                    neighbours = [load for load, _ in loads.get(net, [])] if forward else [drivers.get(net)]
                    for other in neighbours:
                        if other is None or other in seen or other in owners:
                            continue
                        seen.add(other)
                        pending.append(other)
                        if other in free:
                            marks[other].add(unit)
    return feeds, fed_by


def assign_rows(instances, directions, power):
    drivers, loads = connections(instances, directions)
    tree, clock_nets = clock_tree(instances, loads)

    rows = {}
    owners = {}
    free = set()
    for name in power:
        if name not in instances:
            rows[name] = PHYSICAL
            continue
        unit = unit_of(name)
        if unit:
            rows[name] = owners[name] = unit
            continue
        group = next((group for group, pattern in NAMED_GROUPS if pattern.match(name)), None)
        if group:
            rows[name] = group
        elif name in tree:
            rows[name] = CLOCK_TREE
        else:
            free.add(name)
    missing = sorted(set(instances) - set(power))
    if missing:
        raise ReportError(f"{len(missing)} netlist instances have no power, for example {missing[0]}")

    feeds, fed_by = spread(instances, directions, drivers, loads, clock_nets, owners, free)
    decided = defaultdict(int)
    for name in free:
        sinks = feeds.get(name, set())
        sources = fed_by.get(name, set())
        if len(sinks) == 1:
            rows[name] = next(iter(sinks))
            decided["loads"] += 1
        elif len(sources) == 1:
            rows[name] = next(iter(sources))
            decided["drivers"] += 1
        elif len(sinks & sources) == 1:
            rows[name] = next(iter(sinks & sources))
            decided["both"] += 1
        elif sinks or sources:
            rows[name] = BETWEEN_UNITS
            decided["between"] += 1
        else:
            rows[name] = UNCONNECTED
            decided["none"] += 1
    return rows, decided


# Report

def table(out, columns, lines, formats):
    widths = [max(len(str(column)), *(len(format_cell(line[index], formats[index])) for line in lines))
              for index, column in enumerate(columns)]
    out.append("  " + "  ".join(str(column).rjust(width) if index else str(column).ljust(width)
                                for index, (column, width) in enumerate(zip(columns, widths))))
    for line in lines:
        out.append("  " + "  ".join(format_cell(value, formats[index]).rjust(width) if index
                                    else format_cell(value, formats[index]).ljust(width)
                                    for index, (value, width) in enumerate(zip(line, widths))))


def format_cell(value, spec):
    if value is None:
        return "-"
    return format(value, spec) if spec else str(value)


def report(args):
    folder = Path(args.signoff)
    summary = json.loads(need(folder / "report.json").read_text())
    figures = summary["figures"]
    power = read_instance_power(folder / "power" / "instances.tsv")
    instances = read_netlist(folder / "layout" / "final.v")
    areas = read_lef(args.lef)
    directions = read_liberty(args.liberty)
    rows, decided = assign_rows(instances, directions, power)

    layouts = {path: digest for path, digest in summary.get("inputs", {}).items() if path.endswith(".def")}
    if args.def_file:
        digest = hashlib.sha256(need(args.def_file).read_bytes()).hexdigest()
        if digest not in layouts.values():
            raise ReportError(f"{args.def_file} (sha256 {digest[:12]}) is not the layout that {folder} signed off")

    out = []
    layouts = [f"{path} (sha256 {digest[:12]})" for path, digest in layouts.items()]
    out.append(f"Power of {summary['name']} on the workload: sign-off output {folder}, verdict {summary['verdict']}")
    out.append(f"layout {', '.join(layouts) or 'not named'}")
    out.append(f"clock period {figures['period_ns']:.3f} ns, workload {figures['workload_ns']:.0f} ns, "
               f"energy {figures['workload_energy_nj']:.0f} nJ")

    # by group
    cells_total = sum(row[4] for row in power.values())
    macros = {name: row for name, row in power.items() if MACRO_CELL.match(row[0])}
    macro_total = sum(row[4] for row in macros.values())
    out.append("")
    out.append("by group (mW)")
    groups = ["power", "internal_power", "switching_power", "leakage_power", "clock_power", "sequential_power",
              "combinational_power", "macro_power", "pad_power"]
    table(out, ["group", "mW", "share %"],
          [[group.replace("_power", "") if group != "power" else "total", figures[f"{group}_mw"],
            100 * figures[f"{group}_mw"] / figures["power_mw"]] for group in groups], ["", ".3f", ".1f"])
    assumed = figures["macro_power_mw"] - macro_total
    out.append(f"  The instances add up to {cells_total:.3f} mW (internal, switching and leakage add up to "
               f"{figures['internal_power_mw'] + figures['switching_power_mw'] + figures['leakage_power_mw']:.3f}). "
               f"Macro power is the SRAMs' typical views, {macro_total:.3f} mW, and {assumed:.3f} mW more "
               f"({assumed / len(macros):.3f} mW each) that sign-off adds to every SRAM for IR analysis.")

    # by unit
    unknown = sorted({cell for name, (cell, *_) in power.items() if rows[name] != PHYSICAL and cell not in areas})
    if unknown:
        raise ReportError(f"no LEF size for {', '.join(unknown)}")
    units = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0])
    for name, (cell, internal, switching, leakage, total) in power.items():
        row = units[rows[name]]
        row[0] += 1
        if rows[name] != PHYSICAL:
            row[1] += areas[cell]
        row[2] += internal
        row[3] += switching
        row[4] += leakage
        row[5] += total
        if name in macros:
            row[6] += total
    order = sorted((name for name in units if name.startswith("u_")), key=lambda name: -units[name][5])
    order += [name for name in [CLOCK_TREE] + [group for group, _ in NAMED_GROUPS] +
              [BETWEEN_UNITS, UNCONNECTED, PHYSICAL] if name in units]
    out.append("")
    out.append("by unit (instances.tsv; cells without a unit in their name go to the unit that their loads, "
               "or else their drivers, belong to)")
    lines = [[name, units[name][0], units[name][1] if name != PHYSICAL else None, *units[name][2:6],
              100 * units[name][5] / cells_total, units[name][6] or None] for name in order]
    lines.append(["total", sum(row[0] for row in units.values()), sum(row[1] for row in units.values()),
                  *(sum(row[index] for row in units.values()) for index in range(2, 6)), 100.0, macro_total])
    table(out, ["unit", "cells", "area um2", "internal mW", "switching mW", "leakage mW", "total mW", "share %",
                "of it SRAM mW"], lines, ["", "d", ".1f", ".3f", ".3f", ".3f", ".3f", ".1f", ".3f"])
    out.append("  Cells without a unit in their name, by connection: " +
               ", ".join(f"{decided[how]} {words}" for how, words in CONNECTION_WORDS.items()) + ".")

    # by SRAM
    out.append("")
    out.append("by SRAM (typical views; wrapper cells are the other cells in the SRAM's wrapper, such as its clock gate)")
    lines = []
    for name in sorted(macros):
        cell, internal, switching, leakage, total = macros[name]
        wrapper = name.rsplit(".", 1)[0] + "."
        beside = [row for other, row in power.items() if other.startswith(wrapper) and other != name]
        lines.append([name, cell, internal, switching, leakage, total, len(beside),
                      sum(row[4] for row in beside) if beside else None])
    lines.append(["total", f"{len(macros)} SRAMs", *(sum(line[index] for line in lines) for index in range(2, 6)),
                  sum(line[6] for line in lines), sum(line[7] or 0.0 for line in lines) or None])
    table(out, ["instance", "cell", "internal mW", "switching mW", "leakage mW", "total mW", "wrapper cells",
                "wrapper mW"], lines, ["", "", ".3f", ".3f", ".3f", ".3f", "d", ".3f"])
    out.append(f"  SRAM share: {macro_total:.3f} mW of typical views is {100 * macro_total / figures['power_mw']:.1f}% "
               f"of the total {figures['power_mw']:.3f} mW and {100 * macro_total / cells_total:.1f}% of the "
               f"instances' {cells_total:.3f} mW; with sign-off's {assumed:.3f} mW for IR, macro power is "
               f"{100 * figures['macro_power_mw'] / figures['power_mw']:.1f}% of the total.")

    if args.hold_buffers:
        hold_report(out, read_hold_buffers(args.hold_buffers), args.hold_buffers, power, areas)
    return "\n".join(out) + "\n"


def hold_report(out, buffers, path, power, areas):
    missing = sorted(name for name in buffers if name not in power)
    if missing:
        raise ReportError(f"{path}: {len(missing)} hold buffers have no power, for example {missing[0]}")
    untraced = sorted(name for name, row in power.items() if NAMED_GROUPS[0][1].match(name) and name not in buffers)
    if untraced:
        raise ReportError(f"{path}: {len(untraced)} hold buffers of the layout are not in the trace, "
                          f"for example {untraced[0]}")

    def figures(names):
        return [len(names), sum(areas[power[name][0]] for name in names), 1000 * sum(power[name][4] for name in names)]

    out.append("")
    out.append(f"hold buffers by class, and the functional ones by cause ({path})")
    lines = []
    for hold_class in HOLD_CLASSES:
        names = [name for name, (found, _) in buffers.items() if found == hold_class]
        lines.append([hold_class, *figures(names)])
        if hold_class == "functional":
            causes = defaultdict(list)
            for name in names:
                causes[buffers[name][1]].append(name)
            for cause, members in sorted(causes.items(), key=lambda item: (-len(item[1]), item[0])):
                lines.append([f"  {cause}", *figures(members)])
    lines.append(["total", *figures(list(buffers))])
    table(out, ["class", "buffers", "area um2", "power uW"], lines, ["", "d", ".2f", ".1f"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", help="sign-off output folder (report.json, power/, layout/)")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every cell and SRAM used")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of every cell and SRAM used")
    parser.add_argument("--hold-buffers", help="hold buffer table of the hold trace (buffer, class, cause)")
    parser.add_argument("--def", dest="def_file", help="the layout's DEF, which must be the one signed off")
    parser.add_argument("--out", help="write the report here as well as to standard output")
    args = parser.parse_args()
    try:
        text = report(args)
    except (ReportError, KeyError, json.JSONDecodeError) as error:
        print(f"power_report: FAIL {error}", file=sys.stderr)
        return 1
    sys.stdout.write(text)
    if args.out:
        Path(args.out).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
