#!/usr/bin/env python3
"""Write a copy of the RTL with one SRAM clock fault in it."""

import argparse
import pathlib
import sys

# A fault on one SRAM is made in copies of its wrapper and, for a bin file, of
# the unit, so that the other SRAMs keep the original modules.
ODD_BIN_CLONES = [("dre_hist_bin.sv", "dre_hist_bin_fault.sv"), ("dre_sram_bin.sv", "dre_sram_bin_fault.sv")]
ODD_BIN_EDITS = [
    ("dre_hist_bin_fault.sv", "module dre_hist_bin ", "module dre_hist_bin_fault "),
    ("dre_hist_bin_fault.sv", "  dre_sram_bin u_sram (", "  dre_sram_bin_fault u_sram ("),
    ("dre_sram_bin_fault.sv", "module dre_sram_bin ", "module dre_sram_bin_fault "),
    ("tauranga_dre.sv", "  dre_hist_bin u_hist_bin_odd (", "  dre_hist_bin_fault u_hist_bin_odd ("),
]
WRITE_GATE_CLOCK = "  dre_clock_gate_x8 u_write_gate (\n    .clk         (clk),"

# name: (clones, edits, the assertion that must fail first, its scope under dut)
FAULTS = {
    "none": ([], [], ""),
    "odd_read_open": (ODD_BIN_CLONES, ODD_BIN_EDITS + [
        ("dre_sram_bin_fault.sv", "    read_gate_open  <= read_gate_enable;", "    read_gate_open  <= 1'b1;"),
    ], "u_hist_bin_odd.u_sram.u_read_clock_check.pin_rise_with_access"),
    "odd_write_open": (ODD_BIN_CLONES, ODD_BIN_EDITS + [
        ("dre_sram_bin_fault.sv", "    write_gate_open <= write_gate_enable;", "    write_gate_open <= 1'b1;"),
    ], "u_hist_bin_odd.u_sram.u_write_clock_check.pin_rise_with_access"),
    "odd_write_inverted": (ODD_BIN_CLONES, ODD_BIN_EDITS + [
        ("dre_sram_bin_fault.sv", WRITE_GATE_CLOCK, WRITE_GATE_CLOCK.replace("(clk)", "(~clk)")),
    ], "u_hist_bin_odd.u_sram.u_write_clock_check.pin_rise_at_clock_rise"),
    "odd_write_stopped": (ODD_BIN_CLONES, ODD_BIN_EDITS + [
        ("dre_sram_bin_fault.sv", WRITE_GATE_CLOCK, WRITE_GATE_CLOCK.replace("(clk)", "(1'b0)")),
    ], "u_hist_bin_odd.u_sram.u_write_clock_check.access_with_pin_rise"),
    "level1_open": ([("dre_sram_256x64.sv", "dre_sram_256x64_fault.sv")], [
        ("dre_sram_256x64_fault.sv", "module dre_sram_256x64 ", "module dre_sram_256x64_fault "),
        ("dre_pyramid.sv", "  dre_sram_256x64 u_level1_ram (", "  dre_sram_256x64_fault u_level1_ram ("),
        ("dre_sram_256x64_fault.sv", "        gate_open <= gate_enable;", "        gate_open <= 1'b1;"),
    ], "u_pyramid.u_level1_ram.u_clock_check.pin_rise_with_access"),
    "histogram_open": ([("dre_sram_256x128.sv", "dre_sram_256x128_fault.sv")], [
        ("dre_sram_256x128_fault.sv", "module dre_sram_256x128 ", "module dre_sram_256x128_fault "),
        ("dre_hist_fold.sv", "  dre_sram_256x128 u_histogram (", "  dre_sram_256x128_fault u_histogram ("),
        ("dre_sram_256x128_fault.sv", "        gate_open <= gate_enable;", "        gate_open <= 1'b1;"),
    ], "u_hist_fold.u_histogram.u_clock_check.pin_rise_with_access"),
    "row_open": ([], [
        ("dre_sram_128x64.sv", "        gate_open <= gate_enable;", "        gate_open <= 1'b1;"),
    ], "u_boxfilter.u_row_ram.u_clock_check.pin_rise_with_access"),
    "row_no_opening": ([], [
        ("dre_boxfilter.sv", "    .opening     (setup_change),", "    .opening     (1'b0),"),
    ], "u_boxfilter.u_row_ram.u_clock_check.pin_rise_with_access"),
}


def write_copy(rtl, out, clones, edits):
    texts = {path.name: path.read_text() for path in sorted(rtl.glob("*.sv"))}
    for source, copy in clones:
        texts[copy] = texts[source]
    for name, old, new in edits:
        if texts[name].count(old) != 1:
            sys.exit(f"clock_faults: '{old.splitlines()[0].strip()}' is not in {name} exactly once")
        texts[name] = texts[name].replace(old, new)
    out.mkdir(parents=True, exist_ok=True)
    for stale in out.glob("*.sv"):
        stale.unlink()
    for name, text in texts.items():
        (out / name).write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("--out", required=True, type=pathlib.Path, help="folder for the RTL copy")
    parser.add_argument("--expect", action="store_true", help="print the assertion that must fail first, under dut")
    args = parser.parse_args()
    clones, edits, assertion = FAULTS[args.fault]
    if args.expect:
        print(assertion)
        return
    write_copy(pathlib.Path(__file__).resolve().parent.parent / "rtl", args.out, clones, edits)


if __name__ == "__main__":
    main()
