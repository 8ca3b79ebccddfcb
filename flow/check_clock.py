#!/usr/bin/env python3
"""Clock tree targets of the plan: insertion delay and skew at the registers, read from the flow's clock report.

The report (build/finish/6_clock.txt) gives each corner's register latencies. The slow corner is held to at most
272 ps of insertion and 36 ps of skew, the 1.0 GHz plan's 30% and 4% of the period taken at the 909 ps that the
layout is closed at; the fast corner is printed. A missing corner or an unread report fails.
"""

import argparse
import re
import sys

LATENCY_MAX_PS = 272.0
SKEW_MAX_PS = 36.0
LINE = re.compile(r"^(\w+)\s+registers\s+(\d+)\s+latency mean ([\d.]+) ps\s+min ([\d.]+)\s+max ([\d.]+)\s+skew ([\d.]+) ps")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    arguments = parser.parse_args()

    corners = {}
    for line in open(arguments.report):
        found = LINE.match(line)
        if found:
            corner, registers, mean, low, high, skew = found.groups()
            corners[corner] = (int(registers), float(mean), float(high), float(skew))

    failures = []
    for corner in ("slow", "fast"):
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

    for failure in failures:
        print(f"FAIL {failure}")
    print("check_clock: FAIL" if failures else "check_clock: PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
