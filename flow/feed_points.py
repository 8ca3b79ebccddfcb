#!/usr/bin/env python3
"""Feed points of an outline's power grid for sign-off's drop check, from the outline's settings."""

import argparse
import sys
import tomllib
from pathlib import Path

# M9 straps of the mesh, VSS first in each pitch
STRAP_WIDTH = 1.6
RAILS = ("VSS", "VDD")


def straps(settings, rail):
    """Centre lines of the rail's M9 straps across the core, in die coordinates."""
    outline = settings["outline"]
    grid = settings["grid"]
    margin = outline["margin"]
    east = margin + outline["core"][0]
    first = margin + grid["mesh_offset"]
    if rail == "VDD":
        first += STRAP_WIDTH + grid["mesh_spacing"]
    edges = []
    x = first
    while x + STRAP_WIDTH <= east + 1e-6:
        edges.append(round(x, 3))
        x += grid["mesh_pitch"]
    return edges


def feed_points(settings, rail):
    """Pads of the rail's bump array whose centre lies over the core, and the points where each feeds the
    straps of its rail under it."""
    outline = settings["outline"]
    feed = settings["feed"]
    margin = outline["margin"]
    east = margin + outline["core"][0]
    north = margin + outline["core"][1]
    x0, y0 = feed[rail]
    edges = straps(settings, rail)
    pads = []
    points = []
    x = x0
    while x <= east + 1e-6:
        y = y0
        while y <= north + 1e-6:
            under = [edge for edge in edges if abs(edge - x) <= feed["pad"] / 2 + 1e-6]
            if under:
                pads.append((round(x, 3), round(y, 3)))
            for edge in under:
                for step in (-1, 0, 1):
                    points.append((edge, round(y + step * feed["point_step"], 3)))
            y += feed["pitch"]
        x += feed["pitch"]
    return pads, points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("settings", help="the outline's settings (TOML)")
    parser.add_argument("--out", required=True, help="sign-off include to write")
    args = parser.parse_args()

    settings = tomllib.loads(Path(args.settings).read_text())
    lines = [f"# Feed points of the {Path(args.settings).stem} outline, written by flow/feed_points.py from",
             f"# {args.settings}; do not edit.",
             "[power]"]
    for rail in ("VDD", "VSS"):
        pads, points = feed_points(settings, rail)
        if not pads:
            sys.exit(f"feed_points: no {rail} pad lands on the core")
        print(f"{rail}: {len(pads)} pads, {len(points)} points")
        lines.append(f"# {rail}: {len(pads)} pads at " + " ".join(f"({x:g}, {y:g})" for x, y in pads))
        lines.append(f"sources.{rail} = [")
        for index in range(0, len(points), 4):
            row = ", ".join(f'["M9", {x:.2f}, {y:.2f}]' for x, y in points[index:index + 4])
            lines.append(f"    {row},")
        lines.append("]")
    Path(args.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
