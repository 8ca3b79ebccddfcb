#!/usr/bin/env python3
"""Outline and macro placement of tauranga_dre, derived from the synthesized netlist."""

import argparse
import json
import math
import re
import sys
import tomllib
from pathlib import Path

ASPECT = 2.0

# The core height is a multiple of 2.16 um, the least common multiple of the
# row pair (0.54 um, one M1/M2 rail period) and the M4 track pitch (0.048 um).
# Every macro height is a multiple of 0.048 um, so macros flush with the north
# edge keep their M4 pins on track.
GRID = 2.16

# Vertical routing that a channel offers, in tracks per um (M3, M5 and M7 at
# half their capacity); a channel that its pins need more of gets a soft
# placement blockage so that only routing and repair buffers go there.
TRACKS_PER_UM = 32.0

# role, master, instance pattern (? stands for a bracket of a generate index)
MACROS = [
    ("bin_even", "fakeregfile_128x64", "*hist_bin_even*"),
    ("bin_odd", "fakeregfile_128x64", "*hist_bin_odd*"),
    ("pyramid_first", "fakeram_256x64", "*pyramid*level1*"),
    ("pyramid_upper", "fakeram_256x64", "*pyramid*shared*"),
    ("recursive", "fakeram_256x128", "*hist_fold*"),
    ("boxfilter", "fakeram7_128x64", "*boxfilter*"),
    ("bg_slot0_even", "fakeram_256x128", "*bg_store*slot?0?*row?0?*"),
    ("bg_slot0_odd", "fakeram_256x128", "*bg_store*slot?0?*row?1?*"),
    ("bg_slot1_even", "fakeram_256x128", "*bg_store*slot?1?*row?0?*"),
    ("bg_slot1_odd", "fakeram_256x128", "*bg_store*slot?1?*row?1?*"),
]


def snap(value, step):
    return round(round(value / step) * step, 4)


def read_lef_macros(paths):
    sizes = {}
    pins = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                pins[name] = 0
            elif words[0] == "SIZE" and name:
                sizes[name] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and name:
                pin = words[1]
            elif words[0] == "USE" and pin and words[1].rstrip(";") == "SIGNAL":
                pins[name] += 1
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return sizes, pins


def read_netlist_masters(path):
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg"}
    counts = {}
    for line in Path(path).read_text().splitlines():
        match = instance.match(line)
        if match and match.group(1) not in keywords:
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def scan_twin(master):
    match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", master)
    if match:
        return f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"
    return None


def channel_blockage(x_low, x_high, y_low, y_high, pins):
    width = x_high - x_low
    needed = pins / TRACKS_PER_UM
    return {"x1": round(x_low, 3), "y1": round(y_low, 3), "x2": round(x_high, 3),
            "y2": round(y_high, 3), "width": round(width, 3), "needed": round(needed, 2),
            "soft": width < needed}


def plan(netlist, lefs, settings):
    outline = settings["outline"]
    floorplan = settings["floorplan"]
    channel = floorplan["channels"]
    target_utilization = outline["utilization"]
    south_strip = floorplan["south_strip"]
    sizes, pins = read_lef_macros(lefs)
    counts = read_netlist_masters(netlist)
    unknown = sorted(m for m in counts if m not in sizes)
    if unknown:
        sys.exit(f"floorplan: masters without a LEF view: {' '.join(unknown[:10])}")

    macro_masters = {m for _, m, _ in MACROS}
    cells = sum(n for m, n in counts.items() if m not in macro_masters)
    cell_area = sum(n * sizes[m][0] * sizes[m][1] for m, n in counts.items() if m not in macro_masters)
    scan_flops = sum(n for m, n in counts.items() if scan_twin(m))
    scan_allowance = sum(
        n * (sizes[scan_twin(m)][0] - sizes[m][0]) * sizes[m][1] for m, n in counts.items() if scan_twin(m))
    needed = {}
    for _, master, _ in MACROS:
        needed[master] = needed.get(master, 0) + 1
    for master, count in needed.items():
        if counts.get(master, 0) != count:
            sys.exit(f"floorplan: netlist holds {counts.get(master, 0)} of {master}, the plan {count}")
    macro_area = sum(sizes[m][0] * sizes[m][1] for _, m, _ in MACROS)

    # The outline was fixed at RTL freeze from the synthesis at NUM_SEGMENTS =
    # 31. The script still derives it from the netlist and prints both.
    core_area = (cell_area + scan_allowance + macro_area) / target_utilization
    derived_height = snap(math.sqrt(core_area / ASPECT), GRID)
    derived_width = round(ASPECT * derived_height, 4)
    width, height = outline["core"]
    print(f"derived core {derived_width} x {derived_height} um, frozen core {width} x {height} um")
    utilization = (cell_area + scan_allowance + macro_area) / (width * height)

    # north row, west to east: pyramid pair, recursive histogram, box filter,
    # then the background pairs from the east edge
    places = {}

    def put(role, x, y, orient):
        master = next(m for r, m, _ in MACROS if r == role)
        w, h = sizes[master]
        places[role] = {"x": round(x, 3), "y": round(y, 3), "w": w, "h": h, "orient": orient}

    ram64_w, ram64_h = sizes["fakeram_256x64"]
    put("pyramid_first", 0.0, height - ram64_h, "MY")
    put("pyramid_upper", ram64_w + channel["pyramid"], height - ram64_h, "R0")
    x = 2 * ram64_w + channel["pyramid"] + channel["fold"]
    ram128_w, ram128_h = sizes["fakeram_256x128"]
    put("recursive", x, height - ram128_h, "R0")
    x += ram128_w + channel["box"]
    box_w, box_h = sizes["fakeram7_128x64"]
    put("boxfilter", x, height - box_h, "R0")
    box_east = x + box_w

    x = width - ram128_w
    put("bg_slot1_odd", x, height - ram128_h, "R0")
    x -= channel["slot1"] + ram128_w
    put("bg_slot1_even", x, height - ram128_h, "MY")
    x -= ram128_w
    put("bg_slot0_odd", x, height - ram128_h, "R0")
    x -= channel["slot0"] + ram128_w
    put("bg_slot0_even", x, height - ram128_h, "MY")
    middle = x - box_east

    reg_w, reg_h = sizes["fakeregfile_128x64"]
    put("bin_even", 0.0, south_strip, "MY")
    put("bin_odd", reg_w + channel["bins"], south_strip, "R0")
    bin_gap = height - ram64_h - south_strip - reg_h

    problems = []
    if middle < floorplan["middle_min"] - 1e-6:
        problems.append(f"middle gap between box filter and background SRAMs is {middle:.2f} um")
    if height - ram128_h < south_strip:
        problems.append("the background SRAMs reach into the south strip")
    if bin_gap < floorplan["bin_gap_min"] - 1e-6:
        problems.append(f"the gap between the bin and pyramid SRAMs on the west edge is {bin_gap:.2f} um")
    if problems:
        sys.exit("floorplan: " + "; ".join(problems))

    # channels between macros
    channels = []
    pair_channels = [("bins", "bin_even", "bin_odd"), ("pyramid", "pyramid_first", "pyramid_upper"),
                     ("fold", "pyramid_upper", "recursive"), ("box", "recursive", "boxfilter"),
                     ("slot0", "bg_slot0_even", "bg_slot0_odd"), ("slot1", "bg_slot1_even", "bg_slot1_odd")]
    for name, west, east in pair_channels:
        a, b = places[west], places[east]
        facing = 0
        for role, side in ((west, "east"), (east, "west")):
            place = places[role]
            pin_side = "west" if place["orient"] == "R0" else "east"
            if pin_side == side:
                facing += pins[next(m for r, m, _ in MACROS if r == role)]
        y_low = max(a["y"], b["y"])
        y_high = min(a["y"] + a["h"], b["y"] + b["h"])
        channel = channel_blockage(a["x"] + a["w"], b["x"], y_low, y_high, facing)
        channel["name"] = name
        channels.append(channel)

    return {
        "cells": cells,
        "cell_area_um2": round(cell_area, 2),
        "scan_flops": scan_flops,
        "scan_allowance_um2": round(scan_allowance, 2),
        "macro_area_um2": round(macro_area, 2),
        "target_utilization": target_utilization,
        "core_width_um": width,
        "core_height_um": height,
        "core_margin_um": outline["margin"],
        "utilization": round(utilization, 4),
        "south_strip_um": south_strip,
        "bin_gap_um": round(bin_gap, 3),
        "middle_gap_um": round(middle, 3),
        "macros": places,
        "channels": channels,
    }


def write_outputs(result, settings, out):
    out.mkdir(parents=True, exist_ok=True)
    m = result["core_margin_um"]
    spares = settings["spares"]
    grid = settings["grid"]
    w = result["core_width_um"]
    h = result["core_height_um"]
    (out / "floorplan.json").write_text(json.dumps(result, indent=2) + "\n")
    (out / "floorplan.mk").write_text(
        "# written by flow/floorplan.py\n"
        f"export DIE_AREA = 0 0 {w + 2 * m:.3f} {h + 2 * m:.3f}\n"
        f"export CORE_AREA = {m:.3f} {m:.3f} {w + m:.3f} {h + m:.3f}\n"
        f"export OUTPUT_STAGE_DENSITY = {settings['floorplan']['output_stage_density']}\n"
        f"export PLACE_DENSITY = {settings['place']['density']:.2f}\n"
        f"export CTS_MAX_SLEW = {settings['clock']['tree_slew']}\n"
        f"export ECO_HOLD_SETUP_GUARD = {settings['eco']['hold_setup_guard']}\n"
        f"export SPARE_PITCH = {spares['pitch']}\n"
        f"export SPARE_COVER = {spares['cover']}\n"
        f"export SPARE_REACH = {spares['reach']}\n"
        f"export MESH_PITCH = {grid['mesh_pitch']}\n"
        f"export MESH_SPACING = {grid['mesh_spacing']}\n"
        f"export MESH_OFFSET = {grid['mesh_offset']}\n")
    lines = ["# written by flow/floorplan.py: role master pattern x y orient (die coordinates, um)"]
    for role, master, pattern in MACROS:
        p = result["macros"][role]
        lines.append(f"{role} {master} {pattern} {p['x'] + m:.3f} {p['y'] + m:.3f} {p['orient']}")
    (out / "macros.txt").write_text("\n".join(lines) + "\n")
    lines = ["# written by flow/floorplan.py: channel x1 y1 x2 y2 (die coordinates, um)"]
    for c in result["channels"]:
        if c["soft"]:
            lines.append(f"{c['name']} {c['x1'] + m:.3f} {c['y1'] + m:.3f} {c['x2'] + m:.3f} {c['y2'] + m:.3f}")
    (out / "blockages.txt").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", required=True, help="the outline's settings (TOML)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    settings = tomllib.loads(Path(args.settings).read_text())
    result = plan(args.netlist, args.lef, settings)
    write_outputs(result, settings, Path(args.out))
    print(f"cells {result['cells']}, cell area {result['cell_area_um2']} um2, "
          f"scan allowance {result['scan_allowance_um2']} um2 ({result['scan_flops']} flops), "
          f"macros {result['macro_area_um2']} um2")
    print(f"core {result['core_width_um']} x {result['core_height_um']} um, "
          f"utilization {100 * result['utilization']:.1f}%")
    for c in result["channels"]:
        kind = "soft blockage" if c["soft"] else "open"
        print(f"channel {c['name']}: {c['width']} um wide, pins need {c['needed']} um, {kind}")


if __name__ == "__main__":
    main()
