#!/usr/bin/env python3
"""Equivalence of one netlist of the flow against the RTL reference, by eqcheck."""

import argparse
import re
import shutil
import string
import subprocess
import sys
from pathlib import Path


def without_output(text, top, port):
    """The netlist with an output port turned into an inner wire, so that both sides lack it."""
    header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"equiv: no module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"equiv: {top} has no port {port}")
    text = text[:header.start(1)] + ", ".join(name for name in names if name != port) + text[header.end(1):]
    declaration = re.compile(r"^(\s*)output(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(lambda found: f"{found.group(1)}wire{found.group(2) or ''} {port};", text, count=1)
    if count != 1:
        sys.exit(f"equiv: no output declaration of {port}")
    return text


def renamed(text, pairs, names):
    """The netlist with each listed instance named as the register of the names netlist that it stands for."""
    for instance, register in pairs:
        found = set(re.findall(r"\\" + re.escape(register) + r"\$\S+", names))
        if len(found) != 1:
            sys.exit(f"equiv: the names netlist has {len(found)} instances of register {register}")
        new = found.pop()
        text, count = re.subn(r"(?<=\s)\\?" + re.escape(instance) + r"(?=\s)", lambda _: new, text)
        if count != 1:
            sys.exit(f"equiv: instance {instance} found {count} times in the netlist")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--eqcheck", default="eqcheck", help="the eqcheck executable")
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True, help="reference written by gatesyn ref, with its .boxes beside it")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True, help="the synthesis stages, as hints")
    parser.add_argument("--remove-port", action="append", default=[], help="an output left out of the reference")
    parser.add_argument("--rename", help="file of lines 'instance register': instances named as the register's flop")
    parser.add_argument("--names", help="netlist of synthesis that gives the registers' flop names, for --rename")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--work", required=True, help="folder of the run; emptied first")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=3600, help="wall-clock budget in seconds")
    args = parser.parse_args()

    # eqcheck refuses paths through links and inputs in its own folder
    work = Path(args.work).resolve()
    if work.exists():
        shutil.rmtree(work)
    inputs = work / "in"
    inputs.mkdir(parents=True)

    reference = Path(args.reference).resolve()
    shutil.copyfile(reference, inputs / "reference.v")
    shutil.copyfile(reference.with_name(reference.name + ".boxes"), inputs / "reference.v.boxes")
    shutil.copytree(Path(args.stages).resolve(), inputs / "stages")

    netlist = Path(args.netlist).read_text()
    for port in args.remove_port:
        netlist = without_output(netlist, args.top, port)
    if args.rename:
        pairs = [line.split() for line in Path(args.rename).read_text().splitlines() if line.strip()]
        netlist = renamed(netlist, pairs, Path(args.names).read_text())
    (inputs / "netlist.v").write_text(netlist)

    template = string.Template((Path(__file__).parent / "equiv.yaml").read_text())
    liberty = ", ".join(f"'{Path(name).resolve()}'" for name in args.liberty)
    job = template.substitute(top=args.top, liberty=liberty, threads=args.threads, budget=args.budget)
    (work / "job.yaml").write_text(job)

    # Only exit 0 is a pass. A real difference can also end as 2, no answer.
    result = subprocess.run([args.eqcheck, "--config", "job.yaml"], cwd=work)
    verdict = "EQUIVALENT" if result.returncode == 0 else f"NOT PROVED (eqcheck exit {result.returncode})"
    print(f"equiv: {Path(args.netlist)} against the RTL: {verdict}; log in {work / 'eqcheck.log'}")
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
