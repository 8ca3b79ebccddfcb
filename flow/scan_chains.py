#!/usr/bin/env python3
"""Lists the scan chains of a flat Verilog netlist for the scan shift and capture testbench."""

import argparse
import re
import sys
from pathlib import Path

from check_floorplan import BUFFER, CHAINS, INVERTER, SCAN_FLOP

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^\s*({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def net_name(text):
    return text[1:] if text.startswith("\\") else text


def read_instances(text):
    """Instances of a flat netlist as {name: (master, {pin: net})}, and a lookup that follows assign statements."""
    alias = {}
    for target, source in ASSIGN.findall(text):
        alias[net_name(target)] = net_name(source)

    def resolve(net):
        seen = set()
        while net in alias and net not in seen:
            seen.add(net)
            net = alias[net]
        return net

    cells = {}
    for master, inst, body in INSTANCE.findall(text):
        if master not in KEYWORDS:
            cells[net_name(inst)] = (master, {pin: resolve(net_name(net)) for pin, net in CONNECTION.findall(body)})
    return cells, resolve


def read_netlist(path):
    cells, resolve = read_instances(Path(path).read_text())
    loads = {}
    for inst, (master, pins) in cells.items():
        if SCAN_FLOP.match(master) and "SI" in pins:
            loads.setdefault(pins["SI"], []).append((inst, "SI"))
        elif (BUFFER.match(master) or INVERTER.match(master)) and "A" in pins:
            loads.setdefault(pins["A"], []).append((inst, "A"))
    ports = {resolve(f"scan_out[{chain}]"): chain for chain in range(CHAINS)}
    return cells, loads, ports, resolve


def next_stops(net, cells, loads, ports):
    """Scan inputs and scan_out ports behind a net through buffers and inverters, with their inversion."""
    stops = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inverted = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in ports:
            stops.append((("port", ports[current]), inverted))
        for inst, pin in loads.get(current, []):
            master, pins = cells[inst]
            if pin == "SI":
                stops.append((("flop", inst), inverted))
            elif "Y" in pins:
                pending.append((pins["Y"], inverted ^ bool(INVERTER.match(master))))
    return stops


def trace(chain, cells, loads, ports, resolve, parities=None):
    net = resolve(f"scan_in[{chain}]")
    flops = []
    inversions = 0
    parities = [] if parities is None else parities
    while True:
        stops = next_stops(net, cells, loads, ports)
        if len(stops) != 1:
            where = flops[-1] if flops else f"scan_in[{chain}]"
            return flops, inversions, f"{len(stops)} scan paths leave {where}"
        (kind, target), inverted = stops[0]
        inversions += inverted
        if kind == "port":
            if target != chain:
                return flops, inversions, f"ends on scan_out[{target}]"
            return flops, inversions, None
        if target in flops:
            return flops, inversions, f"loops back to {target}"
        flops.append(target)
        parities.append(inversions % 2)
        inversions += 1
        net = cells[target][1].get("QN")
        if net is None:
            return flops, inversions, f"{target} drives nothing"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, help="one line a chain: index, flops, inverting hops")
    parser.add_argument("--capture", required=True,
                        help="for the capture test: each chain's inversions from scan_in to each flop, and the watched flops")
    parser.add_argument("--watch", action="append", default=[], metavar="NAME=INSTANCE",
                        help="a flop that the capture test loads or reads, by its register's instance name")
    args = parser.parse_args()

    cells, loads, ports, resolve = read_netlist(args.netlist)
    # Spare flops have their scan pins tied and stay off the chains.
    scan_flops = {inst for inst, (master, _) in cells.items()
                  if SCAN_FLOP.match(master) and not inst.startswith("spare_")}
    failures = []
    lines = []
    chained = set()
    capture = []
    places = {}
    for chain in range(CHAINS):
        parities = []
        flops, inversions, fault = trace(chain, cells, loads, ports, resolve, parities)
        chained.update(flops)
        if fault:
            failures.append(f"chain {chain}: {fault} after {len(flops)} flops")
            continue
        lines.append(f"{chain} {len(flops)} {inversions}")
        capture.append(f"parity {chain} {''.join(str(bit) for bit in parities)}")
        places.update({flop: (chain, position) for position, flop in enumerate(flops)})
        parity = "inverted" if inversions % 2 else "true"
        print(f"chain {chain}: {len(flops)} flops, {inversions} inverting hops, data arrives {parity}")

    if not lines:
        failures.append("no scan chain found")
    unchained = scan_flops - chained
    if unchained:
        failures.append(f"{len(unchained)} scan flops on no chain, such as {min(unchained)}")
    print(f"{len(scan_flops)} scan flops, {len(chained)} on the chains")

    # A register keeps its name through synthesis with a suffix of the flop's kind.
    for watch in args.watch:
        name, _, register = watch.partition("=")
        matches = sorted(inst for inst, (master, _) in cells.items()
                         if inst == register or inst.startswith(register + "$") or inst.startswith(register + "_reg"))
        if len(matches) != 1:
            failures.append(f"watch {name}: {len(matches)} flops named {register}")
        elif matches[0] not in places:
            failures.append(f"watch {name}: {matches[0]} ({cells[matches[0]][0]}) is on no chain")
        else:
            chain, position = places[matches[0]]
            capture.append(f"watch {name} {chain} {position}")
            print(f"watch {name}: {matches[0]}, chain {chain}, flop {position}")

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("".join(line + "\n" for line in lines))
    Path(args.capture).write_text("".join(line + "\n" for line in capture))
    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
