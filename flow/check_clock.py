#!/usr/bin/env python3
"""Clock tree targets of the plan: insertion delay and skew at the registers, read from the flow's clock report.

The report (build/finish/6_clock.txt) gives each corner's register latencies and each SRAM clock pin's lead on the
registers' mean and its edge. The slow corner is held to at most 272 ps of insertion and 36 ps of skew, the 1.0 GHz
plan's 30% and 4% of the period taken at the 909 ps that the layout is closed at; the fast corner is printed. Every
SRAM clock pin must have its lead and edge at both corners. A missing corner or pin, or an unread report, fails.
"""

import argparse
import re
import sys

LATENCY_MAX_PS = 272.0
SKEW_MAX_PS = 36.0
CORNERS = ("slow", "fast")
LINE = re.compile(r"^(\w+)\s+registers\s+(\d+)\s+latency mean ([\d.]+) ps\s+min ([\d.]+)\s+max ([\d.]+)\s+skew ([\d.]+) ps")
SRAM = re.compile(r"^(\w+)\s+SRAM (\S+)\s+(?:latency ([-\d.]+) ps\s+ahead of the mean by ([-\d.]+) ps\s+edge ([\d.]+) ps"
                  r"|not clocked)\s*$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    arguments = parser.parse_args()

    corners = {}
    srams = {}
    for line in open(arguments.report):
        found = LINE.match(line)
        if found:
            corner, registers, mean, low, high, skew = found.groups()
            corners[corner] = (int(registers), float(mean), float(high), float(skew))
        found = SRAM.match(line)
        if found:
            corner, pin, latency, lead, edge = found.groups()
            srams.setdefault(pin, {})[corner] = None if latency is None else (float(latency), float(lead), float(edge))

    failures = []
    for corner in CORNERS:
        if corner not in corners:
            failures.append(f"no register latencies for the {corner} corner")
            continue
        registers, mean, high, skew = corners[corner]
        print(f"{corner}: {registers} registers, insertion mean {mean} ps, max {high} ps, skew {skew} ps")
    if "slow" in corners:
        registers, mean, high, skew = corners["slow"]
        if registers == 0:
            failures.append("no registers on the tree")
        if high > LATENCY_MAX_PS:
            failures.append(f"insertion {high} ps at the slow corner is over {LATENCY_MAX_PS} ps")
        if skew > SKEW_MAX_PS:
            failures.append(f"skew {skew} ps at the slow corner is over {SKEW_MAX_PS} ps")

    if not srams:
        failures.append("no SRAM clock pins in the report")
    print(f"{'SRAM clock pin':72} {'lead SS':>8} {'edge SS':>8} {'lead FF':>8} {'edge FF':>8}")
    for pin in sorted(srams):
        figures = []
        for corner in CORNERS:
            found = srams[pin].get(corner)
            if found is None:
                failures.append(f"SRAM clock pin {pin} has no lead and edge at the {corner} corner")
                figures += ["-", "-"]
            else:
                figures += [f"{found[1]:.1f}", f"{found[2]:.1f}"]
        print(f"{pin:72} {figures[0]:>8} {figures[1]:>8} {figures[2]:>8} {figures[3]:>8}")

    for failure in failures:
        print(f"FAIL {failure}")
    print("check_clock: FAIL" if failures else "check_clock: PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
