#!/usr/bin/env python3
"""Counts the standard cells of a DEF or Verilog netlist by Vt and holds SLVT to its share.

Every placed standard cell counts, spare cells and their tie cells (instances named spare_*) included; taps,
fill and decap cells, macros and other cells are left out. The shares without the spares are printed as well."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from check_floorplan import SLVT_SHARE_MAX, read_def
from scan_chains import read_instances

VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def masters_of(path):
    """(instance, master) of every instance."""
    if Path(path).suffix == ".def":
        return [(name, component["master"]) for name, component in read_def(path)["components"].items()]
    cells, _ = read_instances(Path(path).read_text())
    return [(name, master) for name, (master, _) in cells.items()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layouts", nargs="+", metavar="FILE", help="DEF (.def) or Verilog netlist")
    args = parser.parse_args()

    failed = False
    for path in args.layouts:
        counts = Counter()
        spares = Counter()
        physical = 0
        other = 0
        for name, master in masters_of(path):
            match = VT_SUFFIX.search(master)
            if PHYSICAL_ONLY.match(master):
                physical += 1
            elif match:
                counts[VT_NAMES[match.group(1)]] += 1
                if name.startswith("spare_"):
                    spares[VT_NAMES[match.group(1)]] += 1
            else:
                other += 1
        cells = sum(counts.values())
        logic = cells - sum(spares.values())

        print(f"{path}: {cells} standard cells ({physical} taps and fill, {other} macros and others left out)")
        print(f"  {'Vt':<5} {'cells':>7}  {'share':>6}  {'spares':>6}  {'share without spares':>20}")
        for vt in VT_NAMES.values():
            share = counts[vt] / cells if cells else 0.0
            without = (counts[vt] - spares[vt]) / logic if logic else 0.0
            print(f"  {vt:<5} {counts[vt]:>7}  {100 * share:5.1f}%  {spares[vt]:>6}  {100 * without:19.1f}%")
        print(f"  {sum(spares.values())} spare and spare tie cells, {logic} cells without them")
        if cells == 0:
            print("FAIL no standard cells found")
            failed = True
        elif counts["SLVT"] / cells > SLVT_SHARE_MAX:
            print(f"FAIL SLVT share {100 * counts['SLVT'] / cells:.1f}% is above {100 * SLVT_SHARE_MAX:.0f}%")
            failed = True

    print("check_vt: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
