#!/usr/bin/env python3
"""Lists the spare cells of a placed or routed DEF by type and region, and holds them to the spare plan."""

import argparse
import csv
import re
import sys
import tomllib
from pathlib import Path

from check_floorplan import Failures, core_box, read_config, read_def, read_lefs

SPARE = re.compile(r"^spare_(\d+)_(\d+)_(\w+)$")
TIE_USES = ("gates", "flop")
NOT_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TIE_LOW = re.compile(r"^TIELO")
TAKEN_COLUMNS = ["instance", "master", "island", "role", "distance_um"]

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


def read_taken(path, failures):
    """Spares that a metal fix took into use, by instance, from its tab-separated list."""
    taken = {}
    try:
        with open(path, newline="") as table:
            rows = list(csv.reader(table, delimiter="\t"))
    except OSError as error:
        failures.check(False, f"taken list: {error}")
        return taken
    header = " ".join(TAKEN_COLUMNS)
    if not failures.check(rows and rows[0] == TAKEN_COLUMNS, f"taken list {path}: header is not {header}"):
        return taken
    for number, row in enumerate(rows[1:], start=2):
        if not failures.check(len(row) == len(TAKEN_COLUMNS), f"taken list line {number}: {len(row)} fields"):
            continue
        entry = dict(zip(TAKEN_COLUMNS, row))
        try:
            distance = float(entry["distance_um"])
        except ValueError:
            distance = -1.0
        failures.check(distance >= 0.0, f"taken list line {number}: distance {entry['distance_um']!r}")
        failures.check(entry["instance"] not in taken, f"taken list line {number}: {entry['instance']} listed twice")
        taken[entry["instance"]] = entry
    return taken


def take_one_spare(path, masters, taken_path, idle_path):
    """The DEF with one island's NAND2 put into a functional net, as a metal fix would, and its taken list."""
    design = read_def(path)
    components = design["components"]
    islands = islands_of(design)
    key = next(k for k in sorted(islands) if "nand2x1_1" in islands[k])
    spare = islands[key]["nand2x1_1"]
    idle = islands[key]["nor2x1_1"]
    x, y, _ = components[spare]["place"]

    def unescaped(word):
        return word.replace("\\[", "[").replace("\\]", "]")

    def without(words, inst, pin):
        for i in range(len(words) - 3):
            if words[i] == "(" and unescaped(words[i + 1]) == inst and words[i + 2] == pin and words[i + 3] == ")":
                return words[:i] + words[i + 4:], words[i + 1]
        raise ValueError(f"{inst} {pin} not found")

    lines = Path(path).read_text().splitlines()
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    statements = []
    text = []
    for line in lines[start + 1:end]:
        text.append(line)
        if line.rstrip().endswith(";"):
            statements.append((" ".join(text).split(), text))
            text = []

    # the signal net nearest the spare with one driver and two loads, all of them gates
    best = None
    for words, _ in statements:
        net = unescaped(words[1])
        pins = design["nets"][net]["connections"]
        if "USE" in words and words[words.index("USE") + 1] != "SIGNAL":
            continue
        if len(pins) < 3 or any(inst == "PIN" or SPARE.match(inst) or inst not in components for inst, _ in pins):
            continue
        if any(components[inst]["master"].startswith(("TIE", "SDF", "DFF", "ICG")) for inst, _ in pins):
            continue
        drivers = [(inst, pin) for inst, pin in pins
                   if pin in masters.get(components[inst]["master"], {}).get("outputs", ())]
        if len(drivers) != 1 or components[drivers[0][0]]["place"] is None:
            continue
        dx, dy, _ = components[drivers[0][0]]["place"]
        distance = abs(dx - x) + abs(dy - y)
        if best is None or distance < best[0]:
            load = next(p for p in reversed(pins) if p != drivers[0])
            best = (distance, net, load)
    distance, net, load = best

    tie_net = f"spare_{key[0]:02d}_{key[1]:02d}_low_gates"
    edited = []
    load_word = None
    for words, text in statements:
        name = unescaped(words[1])
        if name == tie_net:
            words, _ = without(words, spare, "A")
            words, _ = without(words, spare, "B")
        elif name == net:
            words, load_word = without(words, *load)
            words = words[:2] + ["(", spare, "A", ")", "(", spare, "B", ")"] + words[2:]
        else:
            edited.extend(text)
            continue
        edited.append("    " + " ".join(words))
    edited.append(f"    - {spare}_eco_out ( {spare} Y ) ( {load_word} {load[1]} ) + USE SIGNAL ;")

    print("\n".join(lines[:start]))
    print(f"NETS {len(statements) + 1} ;")
    print("\n".join(edited))
    print("\n".join(lines[end:]))

    island = f"{key[0]:02d}_{key[1]:02d}"
    row = [spare, components[spare]["master"], island, f"inverts {net}", f"{distance:.2f}"]
    Path(taken_path).write_text("\t".join(TAKEN_COLUMNS) + "\n" + "\t".join(row) + "\n")
    if idle_path:
        extra = [idle, components[idle]["master"], island, "left idle", "0.00"]
        Path(idle_path).write_text(Path(taken_path).read_text() + "\t".join(extra) + "\n")


def check_taken(name, entry, key, comp, master, design, net_of, low_nets, failures):
    """A spare that a metal fix took must drive a load, and at least one input must be off the tie nets."""
    failures.check(entry["master"] == comp["master"],
                   f"taken spare {name} is {comp['master']}, the list says {entry['master']}")
    island = tuple(int(part) if part.isdigit() else -1 for part in entry["island"].split("_"))
    failures.check(island == key,
                   f"taken spare {name} is in island {key[0]:02d}_{key[1]:02d}, the list says {entry['island']}")
    for pin in sorted(master["outputs"]):
        net = net_of.get((name, pin))
        loads = [c for c in design["nets"].get(net, {}).get("connections", []) if c != (name, pin)]
        failures.check(loads, f"taken spare {name} output {pin} drives nothing")
    inputs = sorted(master["inputs"])
    floating = [pin for pin in inputs if (name, pin) not in net_of]
    failures.check(not floating, f"taken spare {name} inputs {' '.join(floating)} are not connected")
    failures.check(not inputs or any(net_of.get((name, pin)) not in low_nets for pin in inputs),
                   f"taken spare {name} has every input still tied low")


def report_taken(taken, taken_seen, spares):
    print(f"taken: {len(taken_seen)} of {spares} spares")
    if taken_seen:
        print(f"{'instance':28s} {'type':10s} {'island':7s} {'distance':>9s}  role")
        for name in sorted(taken_seen, key=lambda n: (taken[n]["island"], n)):
            entry = taken[name]
            print(f"{name:28s} {taken_seen[name]:10s} {entry['island']:7s} {entry['distance_um']:>7s}um  "
                  f"{entry['role']}")
        counts = {}
        for kind in taken_seen.values():
            counts[kind] = counts.get(kind, 0) + 1
        print("by type: " + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--reference", help="placed DEF whose spares the layout must keep in place")
    parser.add_argument("--config")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--drop-one-spare", metavar="DEF")
    parser.add_argument("--taken", help="spares that a metal fix took into use")
    parser.add_argument("--take-one-spare", metavar="DEF")
    parser.add_argument("--taken-out", help="taken list of --take-one-spare")
    parser.add_argument("--idle-out", help="that list with an idle spare added")
    parser.add_argument("--settings", help="the outline's settings (TOML), which give the reach of the islands")
    args = parser.parse_args()

    if args.drop_one_spare:
        drop_one_spare(args.drop_one_spare)
        return 0
    if args.take_one_spare:
        take_one_spare(args.take_one_spare, read_lefs(args.lef), args.taken_out, args.idle_out)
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
    reach = None
    if failures.check(args.settings and Path(args.settings).is_file(), f"no outline settings {args.settings}"):
        reach = tomllib.loads(Path(args.settings).read_text())["spares"]["reach"]
    tie_master = settings.get("SPARE_TIE_CELL")

    if not Path(args.def_file or "").is_file():
        print(f"FAIL no DEF {args.def_file}")
        print("check_spares: FAIL")
        return 1
    design = read_def(args.def_file)
    components = design["components"]
    core = core_box(design)

    # connections of every pin
    net_of = {}
    for net, info in design["nets"].items():
        for inst, pin in info["connections"]:
            net_of[(inst, pin)] = net

    taken = read_taken(args.taken, failures) if args.taken else {}
    low_nets = set()
    for net, info in design["nets"].items():
        if any(inst in components and TIE_LOW.match(components[inst]["master"]) for inst, _ in info["connections"]):
            low_nets.add(net)
    taken_seen = {}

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
            if name in taken:
                check_taken(name, taken[name], key, comp, master, design, net_of, low_nets, failures)
                taken_seen[name] = kind_type
                spares += 1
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
    if args.taken:
        for name in sorted(set(taken) - set(taken_seen)):
            failures.check(False, f"taken spare {name} is not a spare of the layout")
        report_taken(taken, taken_seen, spares)
        print("spares left")
    types = sorted(wanted)
    regions = [f"{row}-{column}" for row in ROWS for column in COLUMNS]
    print(f"{'type':10s} {'count':>6s} {'farthest':>9s}  " + " ".join(f"{r:>13s}" for r in regions))
    for kind in types:
        places = by_type.get(kind, [])
        worst, where = nearest_distances(logic, places) if places else (float("inf"), None)
        counts = " ".join(f"{by_region.get(r, {}).get(kind, 0):13d}" for r in regions)
        print(f"{kind:10s} {len(places):6d} {worst:7.1f}um  {counts}")
        # The reach is the islands' as placed; spares that a metal fix took
        # leave holes in it, which the report shows.
        if reach is not None and not args.taken:
            failures.check(worst <= reach, f"logic lies {worst:.1f} um from the nearest {kind}, over the "
                           f"{reach:.1f} um reach")
        if where:
            print(f"{'':10s} {'':6s} farthest logic at ({where[0]:.1f}, {where[1]:.1f}) um")
    print()
    for item in failures.items:
        print(f"FAIL {item}")
    print("check_spares: " + ("FAIL" if failures.items else "PASS"))
    return 1 if failures.items else 0


if __name__ == "__main__":
    sys.exit(main())
