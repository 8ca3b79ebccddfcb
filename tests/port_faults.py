#!/usr/bin/env python3
"""Write a copy of the RTL with one one-line fault that the bench must see at the ports of tauranga_dre."""

import argparse
import pathlib
import sys

# name: (file, line, old text, new text, the bench run that must fail on it)
# The old text must be the whole line, leading spaces left out, so that a
# moved or changed line stops the copy instead of faulting another one.
FAULTS = {
    "none": ("", 0, "", "", "+case=errors"),
    # The fold copies the closing frame's stream and settings in every cycle
    # but the close, so a frame closed at once by the next start folds with
    # what its slot held before its own start's copy landed.
    "fold_copy_inverted": ("dre_ana_rx.sv", 316, "if (frame_close) begin", "if (!(frame_close)) begin",
                           "+case=errors"),
}


def write_copy(rtl, out, name, line, old, new):
    texts = {path.name: path.read_text() for path in sorted(rtl.glob("*.sv"))}
    if name:
        if name not in texts:
            sys.exit(f"port_faults: {name} is not in {rtl}")
        lines = texts[name].split("\n")
        if line < 1 or line > len(lines) or lines[line - 1].strip() != old:
            sys.exit(f"port_faults: line {line} of {name} is not '{old}'")
        lines[line - 1] = lines[line - 1].replace(old, new)
        texts[name] = "\n".join(lines)
    out.mkdir(parents=True, exist_ok=True)
    for stale in out.glob("*.sv"):
        stale.unlink()
    for file_name, text in texts.items():
        (out / file_name).write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("--out", type=pathlib.Path, help="folder for the RTL copy")
    parser.add_argument("--run", action="store_true", help="print the bench run's plusargs that must fail")
    args = parser.parse_args()
    name, line, old, new, run = FAULTS[args.fault]
    if args.run:
        print(run)
        return
    if args.out is None:
        parser.error("--out is needed to write a copy")
    write_copy(pathlib.Path(__file__).resolve().parent.parent / "rtl", args.out, name, line, old, new)


if __name__ == "__main__":
    main()
