#!/usr/bin/env python3
"""Counts, at every SRAM clock pin, the accesses, clock edges and open-gate cycles of a testbench run."""

import argparse
import re
import sys
from pathlib import Path

# Each clock pin of the macros, the pin whose level at the rising edge makes
# an access, and the signal that opens the pin's clock gate in the wrapper.
CLOCK_PINS = {
    "clk": ("ce_in", "gate_open"),
    "rclk": ("ren_in", "read_gate_open"),
    "wclk": ("wen_in", "write_gate_open"),
}
COUNTER = "sram_pin_counter"

MODULE = re.compile(r"^\s*module\s+(\w+)(.*?)^\s*endmodule\b", re.M | re.S)
INSTANCE = re.compile(r"^\s*(\w+)\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
LINE = re.compile(r"^sram_pin (\S+) cycles (\d+) edges (\d+) accesses (\d+) open (-?\d+) closed (-?\d+)$")


class AccessError(Exception):
    pass


def wrappers(paths, macros):
    """Every module that instantiates one of the macros, with each clock pin's nets."""
    found = []
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
        for module, body in MODULE.findall(text):
            for cell, instance, ports in INSTANCE.findall(body):
                if cell not in macros:
                    continue
                connections = dict(CONNECTION.findall(ports))
                pins = [pin for pin in CLOCK_PINS if pin in connections]
                if not pins:
                    raise AccessError(f"{path}: {module}.{instance} ({cell}) has no clock pin that is known")
                if not re.search(r"\binput\s+(?:wire\s+|logic\s+)?clk\b", body):
                    raise AccessError(f"{path}: {module} has no input clk to count cycles on")
                for pin in pins:
                    strobe_pin, gate = CLOCK_PINS[pin]
                    if strobe_pin not in connections:
                        raise AccessError(f"{path}: {module}.{instance} has {pin} but no {strobe_pin}")
                    gated = re.search(rf"\b{gate}\b", body) is not None
                    found.append((module, instance, pin, connections[pin], connections[strobe_pin],
                                  gate if gated else None))
    if not found:
        raise AccessError("no module instantiates " + ", ".join(sorted(macros)))
    return found


def write_counters(pins, path):
    lines = [
        "// Clock pin counters of the SRAM wrappers, bound into every wrapper instance",
        "`timescale 1ns/1ps",
        f"module {COUNTER} #(parameter bit GATED = 1'b0) (",
        "  input logic clk,",
        "  input logic pin,",
        "  input logic access,",
        "  input logic gate_open",
        ");",
        "",
        "  longint cycles = 0;",
        "  longint edges = 0;",
        "  longint accesses = 0;",
        "  longint open_cycles = 0;",
        "  longint closed_accesses = 0;",
        "",
        "  // The gate holds its enable while clk is low, so the level just before",
        "  // the rising edge decides whether the pin sees that edge.",
        "  always @(posedge clk) begin",
        "    cycles++;",
        "    if (access === 1'b1) accesses++;",
        "    if (gate_open === 1'b1) open_cycles++;",
        "    if (access === 1'b1 && gate_open !== 1'b1) closed_accesses++;",
        "  end",
        "",
        "  always @(posedge pin) begin",
        "    if (pin === 1'b1) edges++;",
        "  end",
        "",
        "  final begin",
        '    $display("sram_pin %m cycles %0d edges %0d accesses %0d open %0d closed %0d", cycles, edges, accesses,',
        "             GATED ? open_cycles : -1, GATED ? closed_accesses : -1);",
        "  end",
        "",
        "endmodule",
        "",
    ]
    for module, instance, pin, net, strobe, gate in pins:
        gated = "1'b1" if gate else "1'b0"
        lines.append(f"bind {module} {COUNTER} #(.GATED({gated})) {counter_name(module, pin)} "
                     f"(.clk(clk), .pin({net}), .access({strobe}), .gate_open({gate or gated}));")
    Path(path).write_text("\n".join(lines) + "\n")


def counter_name(module, pin):
    return f"{module}_{pin}_counter"


def write_pins(pins, path):
    lines = ["counter\tmodule\tinstance\tpin\tstrobe\tgate"]
    for module, instance, pin, _, strobe, gate in pins:
        lines.append("\t".join([counter_name(module, pin), module, instance, pin, strobe, gate or "-"]))
    Path(path).write_text("\n".join(lines) + "\n")


def read_pins(path):
    pins = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0] != "counter\tmodule\tinstance\tpin\tstrobe\tgate":
        raise AccessError(f"{path}:1: unexpected header")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise AccessError(f"{path}:{number}: cannot read {line!r}")
        counter, module, instance, pin, strobe, gate = fields
        pins[counter] = (module, instance, pin, strobe, gate != "-")
    if not pins:
        raise AccessError(f"{path}: no counters")
    return pins


def table(args):
    pins = read_pins(args.pins)
    text = Path(args.log).read_text()
    if not re.search(r"^BENCH PASS$", text, re.M):
        raise AccessError(f"{args.log}: the testbench did not pass")

    rows = []
    seen = set()
    for line in text.splitlines():
        if not line.startswith("sram_pin "):
            continue
        match = LINE.match(line)
        if not match:
            raise AccessError(f"{args.log}: cannot read {line!r}")
        path, cycles, edges, accesses, opened, closed = match.groups()
        scope, _, counter = path.rpartition(".")
        if counter not in pins or not scope.startswith(args.scope + "."):
            raise AccessError(f"{args.log}: {path} is no counter of {args.pins} below {args.scope}")
        module, instance, pin, strobe, gated = pins[counter]
        seen.add(counter)
        macro = f"{scope[len(args.scope) + 1:]}.{instance}"
        rows.append([f"{macro}/{pin}", strobe, int(cycles), int(accesses), int(edges),
                     int(opened) if gated else None, int(closed) if gated else None])
    missing = sorted(set(pins) - seen)
    if missing:
        raise AccessError(f"{args.log}: no count from {', '.join(missing)}")
    cycles = {row[2] for row in rows}
    if len(cycles) != 1:
        raise AccessError(f"{args.log}: the wrappers counted different numbers of cycles: {sorted(cycles)}")
    workload = cycles.pop()
    rows.sort()

    gated = any(row[5] is not None for row in rows)
    out = [f"SRAM clock pins over {workload} rising clock edges of the run ({args.log})", ""]
    header = ["pin", "strobe", "accesses", "share %", "pin edges", "share %"]
    if gated:
        header += ["gate open", "share %", "open, no access", "access at closed gate"]
    lines = []
    for pin, strobe, _, accesses, edges, opened, closed in rows:
        line = [pin, strobe, str(accesses), f"{100 * accesses / workload:.2f}", str(edges),
                f"{100 * edges / workload:.2f}"]
        if gated:
            line += ["-", "-", "-", "-"] if opened is None else \
                [str(opened), f"{100 * opened / workload:.2f}", str(opened - accesses + closed), str(closed)]
        lines.append(line)
    total_accesses = sum(row[3] for row in rows)
    total_edges = sum(row[4] for row in rows)
    line = [f"all {len(rows)} pins", "", str(total_accesses), f"{100 * total_accesses / (workload * len(rows)):.2f}",
            str(total_edges), f"{100 * total_edges / (workload * len(rows)):.2f}"]
    if gated:
        opened = sum(row[5] or 0 for row in rows)
        closed = sum(row[6] or 0 for row in rows)
        line += [str(opened), f"{100 * opened / (workload * len(rows)):.2f}", "", str(closed)]
    lines.append(line)
    widths = [max(len(header[index]), *(len(line[index]) for line in lines)) for index in range(len(header))]
    for line in [header] + lines:
        out.append("  " + "  ".join(cell.ljust(width) if index < 2 else cell.rjust(width)
                                    for index, (cell, width) in enumerate(zip(line, widths))))
    failed = False
    if gated and sum(row[6] or 0 for row in rows):
        out.append("")
        out.append("FAIL an access met a closed gate")
        failed = True
    if args.open_bound is not None:
        if not gated:
            raise AccessError(f"{args.log}: no gated pin to hold to --open-bound")
        wide = [row for row in rows if row[5] is None or row[5] - row[3] > args.open_bound]
        out.append("")
        for pin, _, _, accesses, _, opened, _ in wide:
            extra = "no gate" if opened is None else f"{opened - accesses} cycles"
            out.append(f"FAIL {pin} open without an access in {extra}, more than {args.open_bound}")
            failed = True
        if not wide:
            out.append(f"every gate open without an access in at most {args.open_bound} cycles")
    print("\n".join(out))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    monitor = commands.add_parser("monitor", help="write the counters to bind into the SRAM wrappers")
    monitor.add_argument("rtl", nargs="+", help="RTL files")
    monitor.add_argument("--macro", action="append", required=True, help="SRAM macro cell name")
    monitor.add_argument("--out", required=True, help="SystemVerilog file of counters and bind statements")
    monitor.add_argument("--pins", required=True, help="table of the counters, for the table command")
    counts = commands.add_parser("table", help="table of the counts that a run printed")
    counts.add_argument("--pins", required=True, help="the table of counters that monitor wrote")
    counts.add_argument("--log", required=True, help="log of the testbench run")
    counts.add_argument("--scope", required=True, help="hierarchical name of the design in the testbench")
    counts.add_argument("--open-bound", type=int, help="most cycles a gate may be open without an access")
    args = parser.parse_args()

    try:
        if args.command == "monitor":
            pins = wrappers(args.rtl, set(args.macro))
            write_counters(pins, args.out)
            write_pins(pins, args.pins)
            return 0
        return table(args)
    except (AccessError, OSError) as error:
        print(f"sram_access: FAIL {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
