#!/usr/bin/env python3
"""Timing model that bounds both modes, from the model written in func and the one written in shift.

The timer picks a cell's state-dependent arc from the case analysis of the session, so a model written in one
mode can read less setup or hold than the netlist in the other. The func model is kept as it is, and each of its
setup and hold constraints takes the larger of the two models' values, point by point, wherever the shift model
has the same arc. Delay arcs, and arcs that only the func model has (rst_n, which shift holds at 1), stay as
written in func. The tables must share their templates' indices and their sizes; anything else fails.
"""

import argparse
import re
import sys

PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{')
TIMING = re.compile(r'^\s*timing\(\)\s*\{')
RELATED = re.compile(r'^\s*related_pin\s*:\s*"([^"]+)"')
TYPE = re.compile(r'^\s*timing_type\s*:\s*(\w+)')
TABLE = re.compile(r'^\s*(rise_constraint|fall_constraint)\((\w+)\)\s*\{')
CHECKS = {"setup_rising", "hold_rising", "setup_falling", "hold_falling"}
TEMPLATE = re.compile(r'lu_table_template\((\w+)\)\s*\{([^}]*)\}')


def templates(text):
    """Each table template's variables and indices, by name; the two models number them apart."""
    return {name: re.sub(r"\s+", "", body) for name, body in TEMPLATE.findall(text)}


def constraint_tables(lines):
    """(pin, related pin, timing type, table) -> (first line, last line) of its values block."""
    tables = {}
    pin = None
    related = kind = None
    index = 0
    while index < len(lines):
        line = lines[index]
        found = PIN.match(line)
        if found:
            pin = found.group(1)
        if TIMING.match(line):
            related = kind = None
        found = RELATED.match(line)
        if found:
            related = found.group(1)
        found = TYPE.match(line)
        if found:
            kind = found.group(1)
        found = TABLE.match(line)
        if found and kind in CHECKS:
            start = index + 1
            while not lines[start].lstrip().startswith("values("):
                start += 1
            end = start
            while not lines[end].rstrip().endswith(");"):
                end += 1
            key = (pin, related, kind, found.group(1))
            if key in tables:
                raise ValueError(f"two tables for {key}")
            tables[key] = (start, end, found.group(2))
            index = end
        index += 1
    return tables


def numbers(lines, span):
    """The table's values as written, row by row."""
    text = "".join(lines[span[0]:span[1] + 1])
    rows = re.findall(r'"([^"]*)"', text)
    return [[value.strip() for value in row.split(",")] for row in rows]


def render(rows, indent):
    body = ",\\\n".join(indent + '"' + ",".join(row) + '"' for row in rows)
    return [indent + "values(" + body[len(indent):] + ");\n"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("func_model")
    parser.add_argument("shift_model")
    parser.add_argument("output")
    args = parser.parse_args()

    func_text = open(args.func_model).read()
    shift_text = open(args.shift_model).read()
    func_lines = func_text.splitlines(keepends=True)
    shift_lines = shift_text.splitlines(keepends=True)
    func_templates = templates(func_text)
    shift_templates = templates(shift_text)
    func_tables = constraint_tables(func_lines)
    shift_tables = constraint_tables(shift_lines)
    if not func_tables:
        sys.exit(f"{args.func_model}: no setup or hold tables")
    missing = sorted(set(shift_tables) - set(func_tables))
    if missing:
        sys.exit(f"{args.shift_model} has constraints that the func model lacks: {missing[:3]}")

    raised = 0
    largest = 0.0
    replacements = {}
    for key, span in func_tables.items():
        if key not in shift_tables:
            continue
        shift_span = shift_tables[key]
        if func_templates.get(span[2]) != shift_templates.get(shift_span[2]) or span[2] not in func_templates:
            sys.exit(f"{key}: the two tables have different templates")
        func_rows = numbers(func_lines, span)
        shift_rows = numbers(shift_lines, shift_span)
        if [len(row) for row in func_rows] != [len(row) for row in shift_rows]:
            sys.exit(f"{key}: the two tables differ in size")
        merged = []
        for func_row, shift_row in zip(func_rows, shift_rows):
            row = []
            for func_value, shift_value in zip(func_row, shift_row):
                if float(shift_value) > float(func_value):
                    row.append(shift_value)
                    raised += 1
                    largest = max(largest, float(shift_value) - float(func_value))
                else:
                    row.append(func_value)
            merged.append(row)
        indent = re.match(r"\s*", func_lines[span[0]]).group(0)
        replacements[span[:2]] = render(merged, indent)

    output = []
    index = 0
    spans = sorted(replacements)
    for start, end in spans:
        output.extend(func_lines[index:start])
        output.extend(replacements[(start, end)])
        index = end + 1
    output.extend(func_lines[index:])
    with open(args.output, "w") as handle:
        handle.writelines(output)
    only_func = len(func_tables) - len(replacements)
    print(f"{args.output}: {len(replacements)} constraint tables merged, {raised} points raised by up to "
          f"{largest:.2f} ps from the shift model, {only_func} tables only in func")


if __name__ == "__main__":
    main()
