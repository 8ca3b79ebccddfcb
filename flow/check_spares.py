#!/usr/bin/env python3
"""Lists the spare cells of a placed or routed DEF by type and region, and holds them to the spare plan."""

import argparse
import re
import sys
from pathlib import Path

from check_floorplan import Failures, core_box, read_config, read_def, read_lefs

SPARE = re.compile(r"^spare_(\d+)_(\d+)_(\w+)$")
TIE_USES = ("gates", "flop")
NOT_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# regions of the core for the report, west to east and south to north
COLUMNS = ("west", "middle", "east")
ROWS = ("south", "north")


def spare_type(master):
    return master.split("_")[0].lower()


def islands_of(design):
    islands = {}
    for name, comp in design["components"].items():
        match = SPARE.match(name)
        if match:
            key = (int(match.group(1)), int(match.group(2)))
            islands.setdefault(key, {})[match.group(3)] = name
    return islands


def nearest_distances(points, targets, bucket=20.0):
    """Largest distance, along the axes, from any point to its nearest target."""
    grid = {}
    for x, y in targets:
        grid.setdefault((int(x // bucket), int(y // bucket)), []).append((x, y))
    worst = 0.0
    where = None
    for x, y in points:
        bx, by = int(x // bucket), int(y // bucket)
        best = float("inf")
        ring = 0
        while ring * bucket <= best + bucket:
            for i in range(bx - ring, bx + ring + 1):
                for j in range(by - ring, by + ring + 1):
                    if max(abs(i - bx), abs(j - by)) != ring:
                        continue
                    for tx, ty in grid.get((i, j), ()):
                        best = min(best, abs(tx - x) + abs(ty - y))
            ring += 1
            if ring > 100:
                break
        if best > worst:
            worst = best
            where = (x, y)
    return worst, where


def drop_one_spare(path):
    """The DEF without its first spare gate, to show that the check fails."""
    done = False
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not done and len(words) > 2 and words[0] == "-" and SPARE.match(words[1]) and "_tie_" not in words[1]:
            done = True
            continue
        print(line)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--reference", help="placed DEF whose spares the layout must keep in place")
    parser.add_argument("--config")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--drop-one-spare", metavar="DEF")
    args = parser.parse_args()

    if args.drop_one_spare:
        drop_one_spare(args.drop_one_spare)
        return 0

    failures = Failures()
    masters = read_lefs(args.lef)
    settings = read_config(args.config)
    cells_match = re.search(r"foreach cell,([^,]*),\$\(cell\)(\w+)\)", settings.get("SPARE_CELLS", ""))
    failures.check(cells_match is not None, "SPARE_CELLS could not be read from the flow settings")
    if not cells_match:
        for item in failures.items:
            print(f"FAIL {item}")
        print("check_spares: FAIL")
        return 1
    mix = [name + cells_match.group(2) for name in cells_match.group(1).split()]
    tie_master = settings.get("SPARE_TIE_CELL")

    design = read_def(args.def_file)
    components = design["components"]
    core = core_box(design)

    # connections of every pin
    net_of = {}
    for net, info in design["nets"].items():
        for inst, pin in info["connections"]:
            net_of[(inst, pin)] = net

    wanted = {}
    for master in mix:
        wanted[spare_type(master)] = wanted.get(spare_type(master), 0) + 1

    islands = islands_of(design)
    failures.check(islands, "no spare cells in the layout")
    by_type = {}
    by_region = {}
    spares = 0
    for key, members in sorted(islands.items()):
        ties = {use: members.get(f"tie_{use}") for use in TIE_USES}
        for use, tie in ties.items():
            if failures.check(tie is not None, f"island {key}: no tie cell for the {use}"):
                failures.check(components[tie]["master"] == tie_master,
                               f"island {key}: tie cell {tie} is {components[tie]['master']}")
        tie_nets = {use: net_of.get((tie, "L")) for use, tie in ties.items() if tie}
        counts = {}
        for kind, name in members.items():
            if kind.startswith("tie_"):
                continue
            comp = components[name]
            master = masters.get(comp["master"])
            kind_type = spare_type(comp["master"])
            counts[kind_type] = counts.get(kind_type, 0) + 1
            failures.check(comp["master"] in mix, f"spare {name} is {comp['master']}, which the mix does not hold")
            failures.check(comp["place"] is not None and comp["status"] == "FIXED",
                           f"spare {name} is not fixed in place")
            if comp["place"] is None or master is None:
                continue
            x, y = comp["place"][0], comp["place"][1]
            by_type.setdefault(kind_type, []).append((x, y))
            column = COLUMNS[min(2, int(3 * (x - core[0]) / (core[2] - core[0])))]
            row = ROWS[min(1, int(2 * (y - core[1]) / (core[3] - core[1])))]
            region = by_region.setdefault(f"{row}-{column}", {})
            region[kind_type] = region.get(kind_type, 0) + 1
            spares += 1

            # inputs on the island's tie net, outputs open
            sequential = comp["master"].startswith(("SDF", "DFF"))
            tie_net = tie_nets.get("flop" if sequential else "gates")
            for pin in master["inputs"]:
                failures.check(net_of.get((name, pin)) == tie_net and tie_net is not None,
                               f"spare {name} pin {pin} is not on the island's tie net")
            for pin in master["outputs"]:
                failures.check((name, pin) not in net_of, f"spare {name} output {pin} drives {net_of.get((name, pin))}")
        failures.check(counts == wanted, f"island {key} holds {counts}, the mix is {wanted}")

    # kept in place since placement
    if args.reference:
        reference = read_def(args.reference)
        before = {n: c for n, c in reference["components"].items() if SPARE.match(n)}
        now = {n: c for n, c in components.items() if SPARE.match(n)}
        missing = sorted(set(before) - set(now))
        added = sorted(set(now) - set(before))
        moved = sorted(n for n in set(before) & set(now)
                       if before[n]["place"] != now[n]["place"] or before[n]["master"] != now[n]["master"])
        failures.check(not missing, f"{len(missing)} spare or tie cells of the placement are gone, such as {missing[:1]}")
        failures.check(not added, f"{len(added)} spare or tie cells were added after placement, such as {added[:1]}")
        failures.check(not moved, f"{len(moved)} spare or tie cells moved or changed since placement, such as {moved[:1]}")

    # distance from the logic to the nearest spare of each type
    logic = []
    for name, comp in components.items():
        master = masters.get(comp["master"])
        if SPARE.match(name) or not master or master["block"] or NOT_LOGIC.match(comp["master"]) or not comp["place"]:
            continue
        logic.append((comp["place"][0], comp["place"][1]))
    share = 100.0 * spares / max(1, len(logic))

    print(f"spares: {spares} in {len(islands)} islands, {share:.2f}% of {len(logic)} logic cells, "
          f"{2 * len(islands)} tie cells")
    print()
    types = sorted(wanted)
    regions = [f"{row}-{column}" for row in ROWS for column in COLUMNS]
    print(f"{'type':10s} {'count':>6s} {'farthest':>9s}  " + " ".join(f"{r:>13s}" for r in regions))
    for kind in types:
        places = by_type.get(kind, [])
        worst, where = nearest_distances(logic, places) if places else (float("inf"), None)
        counts = " ".join(f"{by_region.get(r, {}).get(kind, 0):13d}" for r in regions)
        print(f"{kind:10s} {len(places):6d} {worst:7.1f}um  {counts}")
        if where:
            print(f"{'':10s} {'':6s} farthest logic at ({where[0]:.1f}, {where[1]:.1f}) um")
    print()
    for item in failures.items:
        print(f"FAIL {item}")
    print("check_spares: " + ("FAIL" if failures.items else "PASS"))
    return 1 if failures.items else 0


if __name__ == "__main__":
    sys.exit(main())
