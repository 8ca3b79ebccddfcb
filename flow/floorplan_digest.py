#!/usr/bin/env python3
"""Macros, pins and power grid of a placed DEF, as a digest that another layout's can be compared with."""

import argparse
import hashlib
import re
import sys
from pathlib import Path


def statements(lines):
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def sections(path):
    found = {}
    name = None
    body = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if name is None:
            if words[0] in ("DIEAREA",):
                found["DIEAREA"] = [line.strip()]
            elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS") and words[-1] == ";":
                name = words[0]
                body = []
        elif words[:2] == ["END", name]:
            found[name] = list(statements(body))
            name = None
        else:
            body.append(line)
    return found


def digest(path, macro_masters):
    found = sections(path)
    for name in ("DIEAREA", "COMPONENTS", "PINS", "SPECIALNETS"):
        if name not in found:
            sys.exit(f"floorplan_digest: {path} has no {name} section")
    lines = [f"die {found['DIEAREA'][0]}"]
    for statement in found["COMPONENTS"]:
        words = statement.split()
        if words[2] in macro_masters:
            place = re.search(r"\+ (FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            lines.append(f"macro {words[1]} {words[2]} {place.group(2)} {place.group(3)} {place.group(4)}")
    for statement in found["PINS"]:
        words = statement.split()
        if "USE POWER" in statement or "USE GROUND" in statement:
            continue
        layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        lines.append(f"pin {words[1]} {layer.group(1)} {' '.join(layer.groups()[1:])} "
                     f"{place.group(2)} {place.group(3)} {place.group(4)}")
    grid = "\n".join(found["SPECIALNETS"]).encode()
    lines.append(f"grid {len(found['SPECIALNETS'])} nets, {grid.count(b' NEW ') + len(found['SPECIALNETS'])} "
                 f"shapes, sha256 {hashlib.sha256(grid).hexdigest()}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--macro", action="append", required=True, help="master of a macro")
    parser.add_argument("--reference", help="digest to compare with")
    parser.add_argument("--out", help="digest to write")
    args = parser.parse_args()

    lines = digest(args.def_file, set(args.macro))
    if args.out:
        Path(args.out).write_text("\n".join(lines) + "\n")
    if args.reference:
        reference = Path(args.reference).read_text().splitlines()
        reference = [line for line in reference if not line.startswith("#")]
        missing = [line for line in reference if line not in lines]
        extra = [line for line in lines if line not in reference]
        for line in missing[:10]:
            print(f"reference only: {line}")
        for line in extra[:10]:
            print(f"layout only:    {line}")
        kinds = {line.split()[0] for line in missing + extra}
        print(f"floorplan against {args.reference}: {len(lines)} lines, "
              + ("equal" if not kinds else f"differs in {', '.join(sorted(kinds))}"))
        return 1 if kinds else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
