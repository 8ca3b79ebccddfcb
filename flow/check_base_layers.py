#!/usr/bin/env python3
"""Holds the layout of a metal-only ECO to the cells and base layers of the layout that it started from."""

import argparse
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

import klayout.db as db

from check_floorplan import Failures

FIRST_METAL = "M1"
SHOWN = 10

# The bad GDS copy moves a cell by one placement site of the kit.
SITE_WIDTH = 0.054

NOT_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SPARE = re.compile(r"^spare_\d+_\d+_")
VIA_CELL = re.compile(r"^VIA_", re.IGNORECASE)
STATUSES = ("PLACED", "FIXED", "COVER", "UNPLACED")


class Unreadable(Exception):
    pass


# DEF components

def def_statements(path, section):
    """Statements of one DEF section, each as its words, and the count that the section header gives."""
    declared = None
    statements = []
    text = []
    ended = False
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if declared is None:
                if len(words) == 3 and words[0] == section and words[2] == ";":
                    declared = int(words[1])
                continue
            if words[:2] == ["END", section]:
                ended = True
                break
            text.extend(words)
            if text and text[-1].endswith(";"):
                statements.append(text)
                text = []
    if declared is None:
        raise Unreadable(f"{path}: no {section} section")
    if not ended or text:
        raise Unreadable(f"{path}: {section} section not closed")
    if len(statements) != declared:
        raise Unreadable(f"{path}: {section} declares {declared} entries and holds {len(statements)}")
    return statements


def read_die(path):
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if words and words[0] == "DIEAREA":
                return tuple(int(word) for word in words if re.match(r"^-?\d+$", word))
            if words and words[0] == "COMPONENTS":
                break
    raise Unreadable(f"{path}: no DIEAREA")


def read_components(path):
    components = {}
    for words in def_statements(path, "COMPONENTS"):
        if len(words) < 3 or words[0] != "-":
            raise Unreadable(f"{path}: component statement {' '.join(words[:6])}")
        name, master = words[1], words[2]
        status = place = None
        for index, word in enumerate(words):
            if word in STATUSES and words[index - 1] == "+":
                status = word
                if word != "UNPLACED":
                    if words[index + 1] != "(" or words[index + 4] != ")":
                        raise Unreadable(f"{path}: placement of {name}")
                    place = (int(words[index + 2]), int(words[index + 3]), words[index + 5].rstrip(";"))
        if name in components:
            raise Unreadable(f"{path}: component {name} listed twice")
        components[name] = (master, status, place)
    return components


def compare_components(base_path, patched_path, failures):
    print("DEF components")
    try:
        base_die, patched_die = read_die(base_path), read_die(patched_path)
        base, patched = read_components(base_path), read_components(patched_path)
    except (OSError, Unreadable, ValueError, IndexError) as error:
        failures.check(False, f"DEF: {error}")
        return

    missing = sorted(set(base) - set(patched))
    added = sorted(set(patched) - set(base))
    resized = []
    restatused = []
    moved = []
    for name in sorted(set(base) & set(patched)):
        before, after = base[name], patched[name]
        if before[0] != after[0]:
            resized.append(f"{name} {before[0]} -> {after[0]}")
        if before[1] != after[1]:
            restatused.append(f"{name} {before[1]} -> {after[1]}")
        if before[2] != after[2]:
            moved.append(f"{name} {before[2]} -> {after[2]}")

    kinds = Counter()
    for name, (master, _, _) in base.items():
        if SPARE.match(name):
            kinds["spare or tie"] += 1
        else:
            kinds["tap, fill or decap" if NOT_LOGIC.match(master) else "logic or macro"] += 1
    print(f"  base {len(base)} components ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}), "
          f"patched {len(patched)}")
    print(f"  missing {len(missing)}, added {len(added)}, other master {len(resized)}, "
          f"other status {len(restatused)}, moved or turned {len(moved)}")
    failures.check(base_die == patched_die, f"DEF: die area {patched_die}, base {base_die}")
    for label, items in (("missing from the patched DEF", missing), ("added in the patched DEF", added),
                         ("with another master", resized), ("with another placement status", restatused),
                         ("moved or turned", moved)):
        if failures.check(not items, f"DEF: {len(items)} components {label}"):
            continue
        for item in items[:SHOWN]:
            print(f"  {label}: {item}")
    failures.check(base, "DEF: the base holds no components")


# GDS layers

def stack_layers(tech_path, failures):
    """GDS layers of the kit outside the interconnect from M1 up, and the layer numbers of that interconnect."""
    tech = ElementTree.parse(tech_path).getroot()
    properties = Path(tech_path).parent / tech.findtext("layer-properties_file", "").strip()

    symbols = {}
    for text in tech.findall("connectivity/symbols"):
        name, _, source = (text.text or "").partition("=")
        numbers = re.findall(r"(\d+)/(\d+)", source)
        if "-" not in source and len(numbers) == 1:
            symbols[name.strip()] = int(numbers[0][0])

    # from M1 upwards through every via the connectivity names
    upper = {FIRST_METAL}
    connections = [(text.text or "").split(",") for text in tech.findall("connectivity/connection")]
    grown = True
    while grown:
        grown = False
        for parts in connections:
            if len(parts) == 3 and parts[0].strip() in upper and not {p.strip() for p in parts} <= upper:
                upper |= {p.strip() for p in parts}
                grown = True
    if not failures.check(FIRST_METAL in symbols, f"{tech_path}: no layer number for {FIRST_METAL}"):
        return {}, set()
    stack = {symbols[name] for name in upper if name in symbols}
    unresolved = sorted(upper - set(symbols))
    resolved = sorted(upper - set(unresolved), key=lambda name: symbols[name])
    print(f"  interconnect from {FIRST_METAL} up: {', '.join(resolved)} "
          f"(layers {', '.join(str(n) for n in sorted(stack))})")
    if unresolved:
        print(f"  {', '.join(unresolved)} has no layer number in the technology, so no layer is left out for it")

    names = {}
    for entry in ElementTree.parse(properties).getroot().iter("properties"):
        match = re.match(r"^\s*(\d+)/(\d+)", entry.findtext("source", ""))
        if match:
            label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name", "")).strip()
            if label:
                names[(int(match.group(1)), int(match.group(2)))] = label
    layer_map = tech.findtext("reader-options/lefdef/layer-map", "")
    for name, number, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", layer_map):
        names.setdefault((int(number), int(datatype)), name)
    base = {key: label for key, label in names.items() if key[0] not in stack}
    return base, stack


def read_layout(path, failures):
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        failures.check(False, f"GDS: {path}: {error}")
        return None
    tops = layout.top_cells()
    if not failures.check(len(tops) == 1, f"GDS: {path} has {len(tops)} top cells"):
        return None
    return layout


def texts_of(layout, index):
    """Every text on a layer, flattened, as a count of (string, x, y)."""
    texts = Counter()
    if index is None:
        return texts
    shapes = layout.top_cell().begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        texts[(text.string, text.x, text.y)] += 1
        shapes.next()
    return texts


def compare_layers(tech_path, base_path, patched_path, threads, failures):
    print("GDS layers below M1")
    try:
        base_layers, stack = stack_layers(tech_path, failures)
    except (OSError, ElementTree.ParseError) as error:
        failures.check(False, f"GDS: technology {tech_path}: {error}")
        return
    base = read_layout(base_path, failures)
    patched = read_layout(patched_path, failures)
    if base is None or patched is None:
        return

    # layers in either file that the kit does not name are compared too
    for layout in (base, patched):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer not in stack:
                base_layers.setdefault((info.layer, info.datatype), "not named by the kit")
    if not failures.check(base_layers, "GDS: no layer below M1 found in the technology or the files"):
        return
    failures.check(base.dbu == patched.dbu, f"GDS: database unit {patched.dbu}, base {base.dbu}")

    store = db.DeepShapeStore()
    store.threads = threads
    started = time.time()
    compared = 0
    empty = []
    print(f"  {'layer':8s} {'name':22s} {'base':>10s} {'patched':>10s} {'texts':>8s} {'xor':>6s} {'seconds':>8s}")
    for key in sorted(base_layers):
        layer_started = time.time()
        indexes = [layout.find_layer(*key) for layout in (base, patched)]
        regions = [db.Region(layout.top_cell().begin_shapes_rec(index), store) if index is not None else db.Region()
                   for layout, index in zip((base, patched), indexes)]
        texts = [texts_of(layout, index) for layout, index in zip((base, patched), indexes)]
        counts = [region.count() for region in regions]
        if not any(counts) and not any(texts):
            empty.append(f"{key[0]}/{key[1]} {base_layers[key]}")
            continue
        compared += 1
        difference = regions[0] ^ regions[1]
        xor_count = difference.count()
        text_difference = sum(((texts[0] - texts[1]) + (texts[1] - texts[0])).values())
        label = f"{key[0]}/{key[1]}"
        print(f"  {label:8s} {base_layers[key][:22]:22s} {counts[0]:10d} {counts[1]:10d} {sum(texts[0].values()):8d} "
              f"{xor_count:6d} {time.time() - layer_started:8.1f}")
        if not failures.check(xor_count == 0, f"GDS: {label} {base_layers[key]}: XOR holds {xor_count} polygons"):
            flat = difference.dup()
            flat.flatten()
            for polygon in list(flat.each())[:3]:
                box = polygon.bbox().to_dtype(base.dbu)
                print(f"    differs in ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um")
        failures.check(counts[0] == counts[1], f"GDS: {label} {base_layers[key]}: {counts[1]} shapes, base {counts[0]}")
        failures.check(text_difference == 0, f"GDS: {label} {base_layers[key]}: {text_difference} texts differ")
    print(f"  {compared} layers compared in {time.time() - started:.0f} s")
    print(f"  empty or absent in both files ({len(empty)}): " + (", ".join(empty) if empty else "none"))
    failures.check(compared, "GDS: no layer below M1 holds a shape in either file")


# bad copies, to show that the check fails

def write_bad_def(source, target):
    """A copy of the DEF with one cell moved by a site and another given a different drive strength."""
    lines = Path(source).read_text().splitlines(keepends=True)
    site = next(int(line.split()[11]) for line in lines if line.startswith("ROW "))
    masters = set()
    inside = False
    for line in lines:
        words = line.split()
        inside = (inside or words[:1] == ["COMPONENTS"]) and words[:2] != ["END", "COMPONENTS"]
        if inside and len(words) > 2 and words[0] == "-":
            masters.add(words[2])

    def strength(drive):
        return float(re.sub(r"[a-z]+$", "", drive).replace("p", ".") or 0)

    # the drive strength nearest to the cell's own, in the same Vt
    def sibling(master):
        function, _, rest = master.partition("_")
        head, _, drive = function.rpartition("x")
        choices = []
        for other in sorted(masters):
            other_function, _, other_rest = other.partition("_")
            other_head, _, other_drive = other_function.rpartition("x")
            if head and other_head == head and other_rest == rest and other_drive != drive:
                choices.append((abs(strength(other_drive) - strength(drive)), other))
        return min(choices)[1] if choices else None

    moved = resized = None
    inside = False
    for number, line in enumerate(lines):
        words = line.split()
        inside = (inside or words[:1] == ["COMPONENTS"]) and words[:2] != ["END", "COMPONENTS"]
        if not inside or len(words) < 10 or words[0] != "-" or words[-1] != ";" or "PLACED" not in words:
            continue
        if SPARE.match(words[1]) or NOT_LOGIC.match(words[2]):
            continue
        at = words.index("PLACED")
        if moved is None:
            words[at + 2] = str(int(words[at + 2]) + site)
            moved = f"{words[1]} by {site} DEF units"
        elif resized is None and sibling(words[2]):
            resized = f"{words[1]} {words[2]} -> {sibling(words[2])}"
            words[2] = sibling(words[2])
        else:
            continue
        lines[number] = "    " + " ".join(words) + "\n"
        if moved and resized:
            break
    if not (moved and resized):
        raise Unreadable(f"{source}: no cell to move or resize")
    Path(target).write_text("".join(lines))
    print(f"moved {moved}")
    print(f"resized {resized}")


def write_bad_gds(source, target):
    """A copy of the GDS with one standard cell instance moved by a site."""
    layout = db.Layout()
    layout.read(str(source))
    step = round(SITE_WIDTH / layout.dbu)
    for instance in layout.top_cell().each_inst():
        name = instance.cell.name
        if VIA_CELL.match(name) or NOT_LOGIC.match(name) or "_ASAP7_" not in name:
            continue
        instance.transform(db.Trans(step, 0))
        label = instance.property(1) or "unnamed"
        print(f"moved instance {label} of {name} by {step} database units")
        break
    else:
        raise Unreadable(f"{source}: no standard cell instance in the top cell")
    layout.write(str(target))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base-def")
    parser.add_argument("--def", dest="patched_def")
    parser.add_argument("--base-gds")
    parser.add_argument("--gds", dest="patched_gds")
    parser.add_argument("--tech", help="KLayout technology of the kit (.lyt)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--write-bad-def", nargs=2, metavar=("DEF", "COPY"))
    parser.add_argument("--write-bad-gds", nargs=2, metavar=("GDS", "COPY"))
    args = parser.parse_args()

    if args.write_bad_def or args.write_bad_gds:
        if args.write_bad_def:
            write_bad_def(*args.write_bad_def)
        if args.write_bad_gds:
            write_bad_gds(*args.write_bad_gds)
        return 0

    failures = Failures()
    for option, path in (("--base-def", args.base_def), ("--def", args.patched_def), ("--base-gds", args.base_gds),
                         ("--gds", args.patched_gds), ("--tech", args.tech)):
        failures.check(path and Path(path).is_file(), f"{option}: no file {path}")
    if not failures.items:
        print(f"base    {args.base_def}\n        {args.base_gds}")
        print(f"patched {args.patched_def}\n        {args.patched_gds}")
        print()
        compare_components(args.base_def, args.patched_def, failures)
        print()
        compare_layers(args.tech, args.base_gds, args.patched_gds, args.threads, failures)
        print()
    for item in failures.items:
        print(f"FAIL {item}")
    print("check_base_layers: " + ("FAIL" if failures.items else "PASS"))
    return 1 if failures.items else 0


if __name__ == "__main__":
    sys.exit(main())
