#!/usr/bin/env python3
"""Timing model that bounds both modes, from the model written in func and the one written in shift.

The timer picks a cell's state-dependent arc from the case analysis of the session, so a model written in one
mode can read less setup or hold than the netlist in the other. The func model is kept as it is, and each of its
setup and hold constraints takes the larger of the two models' values, point by point, wherever the shift model
has the same arc. A timing group that only the shift model has (the scan_en arcs, since func holds scan_en at 0)
is carried over with its table templates under names of their own. Delay arcs, and arcs that only the func model
has (rst_n, which shift holds at 1), stay as written in func. With --bound-arc, a pin's setup arc is replaced by
the table that the view session measured on the netlist's own bound (flow/views.tcl). Tables that are merged must
share their templates' indices, any indices of their own and their sizes, and a constraint table that only one
of the two models has in a timing group that both have fails too; anything else fails.
"""

import argparse
import re
import sys

OPEN = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{\s*$')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;\s*$')
TABLE_TEMPLATE = re.compile(r'^(\s*\w+\()(\w+)(\)\s*\{\s*)$')
CHECKS = {"setup_rising", "hold_rising", "setup_falling", "hold_falling"}
KEY_ATTRIBUTES = ("related_pin", "timing_type", "timing_sense", "when", "sdf_cond")
BOUND_TEMPLATE = "bound_constraint_template"


class Group:
    def __init__(self, kind, name, start, parent):
        self.kind = kind
        self.name = name.strip().strip('"')
        self.start = start
        self.end = None
        self.parent = parent
        self.children = []
        self.attributes = {}


def parse(lines, path):
    """The model's groups as a tree; every brace stands alone at the end of its line."""
    root = Group("file", "", -1, None)
    current = root
    for index, line in enumerate(lines):
        if line.count("{") + line.count("}") > 1:
            sys.exit(f"{path}:{index + 1}: more than one brace on a line")
        found = OPEN.match(line)
        if found:
            group = Group(found.group(1), found.group(2), index, current)
            current.children.append(group)
            current = group
        elif "{" in line:
            sys.exit(f"{path}:{index + 1}: unreadable group header")
        elif line.strip() == "}":
            if current is root:
                sys.exit(f"{path}:{index + 1}: a brace closes nothing")
            current.end = index
            current = current.parent
        elif "}" in line:
            sys.exit(f"{path}:{index + 1}: unreadable group end")
        else:
            found = ATTRIBUTE.match(line)
            if found:
                current.attributes[found.group(1)] = found.group(2).strip()
    if current is not root:
        sys.exit(f"{path}: ends inside group {current.kind}({current.name})")
    return root


def walk(group, kind):
    for child in group.children:
        if child.kind == kind:
            yield child
        yield from walk(child, kind)


def timing_groups(root, path):
    """(pin, key) -> timing group; the key is the group's identifying attributes."""
    found = {}
    for pin in walk(root, "pin"):
        for timing in pin.children:
            if timing.kind != "timing":
                continue
            key = (pin.name,) + tuple(timing.attributes.get(name) for name in KEY_ATTRIBUTES)
            if key in found:
                sys.exit(f"{path}: two timing groups for {key}")
            found[key] = timing
    return found


def template_bodies(root, lines):
    return {group.name: re.sub(r"\s+", "", "".join(lines[group.start + 1:group.end]))
            for group in walk(root, "lu_table_template")}


def values_span(lines, table):
    """First and last line of a table's values attribute."""
    start = table.start + 1
    while start < table.end and not lines[start].lstrip().startswith("values("):
        start += 1
    end = start
    while end < table.end and not lines[end].rstrip().endswith(");"):
        end += 1
    if start >= table.end or end >= table.end:
        sys.exit(f"table {table.kind}({table.name}) at line {table.start + 1} has no values")
    return start, end


def table_indices(lines, table):
    """A table's own index attributes, which stand in place of its template's."""
    return [re.sub(r"\s+", "", line) for line in lines[table.start + 1:table.end]
            if re.match(r"\s*index_\d\s*\(", line)]


def numbers(lines, span):
    text = "".join(lines[span[0]:span[1] + 1])
    rows = re.findall(r'"([^"]*)"', text)
    return [[value.strip() for value in row.split(",")] for row in rows]


def render(rows, indent):
    body = ",\\\n".join(indent + '"' + ",".join(row) + '"' for row in rows)
    return [indent + "values(" + body[len(indent):] + ");\n"]


def read_bound_arc(path):
    """Index values and rise and fall rows of a constraint measured on the netlist's bound."""
    rows = {"clock": None, "data": None, "rise": [], "fall": []}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] not in rows:
            sys.exit(f"{path}:{number}: unknown line {words[0]}")
        try:
            values = [float(word) for word in words[1:]]
        except ValueError:
            sys.exit(f"{path}:{number}: not a number in {line.strip()}")
        if words[0] in ("clock", "data"):
            rows[words[0]] = values
        else:
            rows[words[0]].append(values)
    if not rows["clock"] or not rows["data"]:
        sys.exit(f"{path}: no clock or data transitions")
    for edge in ("rise", "fall"):
        if len(rows[edge]) != len(rows["clock"]) or any(len(row) != len(rows["data"]) for row in rows[edge]):
            sys.exit(f"{path}: the {edge} table does not match its transitions")
    return rows


def bound_group(pin_name, arc, indent):
    inner = indent + "  "
    table = inner + "  "
    lines = [f"{indent}timing() {{\n", f'{inner}related_pin : "clk";\n', f"{inner}timing_type : setup_rising;\n"]
    for edge in ("rise", "fall"):
        rows = [[f"{value:.3f}".rstrip("0").rstrip(".") for value in row] for row in arc[edge]]
        lines.append(f"{inner}{edge}_constraint({BOUND_TEMPLATE}) {{\n")
        lines += render(rows, table)
        lines.append(f"{inner}}}\n")
    lines.append(f"{indent}}}\n")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("func_model")
    parser.add_argument("shift_model")
    parser.add_argument("output")
    parser.add_argument("--bound-arc", metavar="PIN=FILE", help="setup arc of PIN measured on the netlist's bound")
    args = parser.parse_args()

    func_lines = open(args.func_model).read().splitlines(keepends=True)
    shift_lines = open(args.shift_model).read().splitlines(keepends=True)
    func_root = parse(func_lines, args.func_model)
    shift_root = parse(shift_lines, args.shift_model)
    if not any(walk(func_root, "lu_table_template")):
        sys.exit(f"{args.func_model}: no table templates")
    func_templates = template_bodies(func_root, func_lines)
    shift_templates = template_bodies(shift_root, shift_lines)
    func_groups = timing_groups(func_root, args.func_model)
    shift_groups = timing_groups(shift_root, args.shift_model)
    func_pins = {pin.name: pin for pin in walk(func_root, "pin")}
    if not any(group.attributes.get("timing_type") in CHECKS for group in func_groups.values()):
        sys.exit(f"{args.func_model}: no setup or hold arcs")

    replacements = {}
    insertions = {}

    # constraints that both models have: the larger value at every point
    merged = raised = 0
    largest = 0.0
    for key, group in func_groups.items():
        if key not in shift_groups or group.attributes.get("timing_type") not in CHECKS:
            continue
        shift_tables = {table.kind: table for table in shift_groups[key].children}
        func_kinds = {table.kind for table in group.children}
        for kind in sorted(shift_tables):
            if kind.endswith("_constraint") and kind not in func_kinds:
                sys.exit(f"{key}: {kind} is only in the shift model")
        for table in group.children:
            if not table.kind.endswith("_constraint"):
                continue
            other = shift_tables.get(table.kind)
            if other is None:
                sys.exit(f"{key}: {table.kind} is only in the func model")
            if table.name not in func_templates or func_templates[table.name] != shift_templates.get(other.name):
                sys.exit(f"{key}: the two {table.kind} tables have different templates")
            if table_indices(func_lines, table) != table_indices(shift_lines, other):
                sys.exit(f"{key}: the two {table.kind} tables have different indices of their own")
            span = values_span(func_lines, table)
            func_rows = numbers(func_lines, span)
            shift_rows = numbers(shift_lines, values_span(shift_lines, other))
            if [len(row) for row in func_rows] != [len(row) for row in shift_rows]:
                sys.exit(f"{key}: the two {table.kind} tables differ in size")
            rows = []
            for func_row, shift_row in zip(func_rows, shift_rows):
                row = []
                for func_value, shift_value in zip(func_row, shift_row):
                    if float(shift_value) > float(func_value):
                        row.append(shift_value)
                        raised += 1
                        largest = max(largest, float(shift_value) - float(func_value))
                    else:
                        row.append(func_value)
                rows.append(row)
            indent = re.match(r"\s*", func_lines[span[0]]).group(0)
            replacements[span] = render(rows, indent)
            merged += 1

    # timing groups that only the shift model has, with their templates renamed
    carried = []
    templates_used = set()
    for key, group in shift_groups.items():
        if key in func_groups:
            continue
        pin = func_pins.get(key[0])
        if pin is None:
            sys.exit(f"{args.shift_model}: pin {key[0]} is not in the func model")
        text = []
        for line in shift_lines[group.start:group.end + 1]:
            found = TABLE_TEMPLATE.match(line)
            if found and found.group(2) in shift_templates:
                templates_used.add(found.group(2))
                line = f"{found.group(1)}shift_{found.group(2)}{found.group(3)}"
            text.append(line)
        insertions.setdefault(pin.end, []).extend(text)
        carried.append(f"{key[0]} {key[2]}")

    # a setup arc measured on the netlist's own bound
    bound_pin = None
    if args.bound_arc:
        bound_pin, path = args.bound_arc.split("=", 1)
        arc = read_bound_arc(path)
        pin = func_pins.get(bound_pin)
        if pin is None:
            sys.exit(f"{args.func_model}: no pin {bound_pin}")
        setups = [group for group in pin.children if group.kind == "timing"
                  and group.attributes.get("timing_type") == "setup_rising"]
        if len(setups) != 1 or any(group.attributes.get("timing_type") in CHECKS - {"setup_rising"}
                                   for group in pin.children if group.kind == "timing"):
            sys.exit(f"{args.func_model}: {bound_pin} does not have exactly one setup arc and no other check")
        if any(key[0] == bound_pin for key in shift_groups):
            sys.exit(f"{args.shift_model}: {bound_pin} has arcs in shift too")
        old = setups[0]
        for span in list(replacements):
            if old.start <= span[0] <= old.end:
                del replacements[span]
        indent = re.match(r"\s*", func_lines[old.start]).group(0)
        replacements[(old.start, old.end)] = bound_group(bound_pin, arc, indent)

    # templates after the func model's own
    last = max(group.end for group in walk(func_root, "lu_table_template"))
    added = []
    for name in sorted(templates_used):
        template = next(group for group in walk(shift_root, "lu_table_template") if group.name == name)
        header = shift_lines[template.start].replace(f"({name})", f"(shift_{name})")
        added += [header] + shift_lines[template.start + 1:template.end + 1]
    if bound_pin:
        indent = re.match(r"\s*", func_lines[last]).group(0)
        clock = ",".join(f"{value:g}" for value in arc["clock"])
        data = ",".join(f"{value:g}" for value in arc["data"])
        added += [f"{indent}lu_table_template({BOUND_TEMPLATE}) {{\n",
                  f"{indent}  variable_1 : related_pin_transition;\n",
                  f"{indent}  variable_2 : constrained_pin_transition;\n",
                  f'{indent}  index_1("{clock}");\n', f'{indent}  index_2("{data}");\n', f"{indent}}}\n"]
    if added:
        insertions.setdefault(last + 1, []).extend(added)

    output = []
    index = 0
    edits = sorted(list(replacements) + [(line, line - 1) for line in insertions])
    for start, end in edits:
        output.extend(func_lines[index:start])
        if (start, end) in replacements:
            output.extend(replacements[(start, end)])
            index = end + 1
        else:
            output.extend(insertions[start])
            index = start
    output.extend(func_lines[index:])
    with open(args.output, "w") as handle:
        handle.writelines(output)

    print(f"{args.output}: {merged} constraint tables merged, {raised} points raised by up to {largest:.2f} ps "
          f"from the shift model; {len(carried)} timing groups only in shift carried over "
          f"({', '.join(sorted(set(carried))) or 'none'}) with {len(templates_used)} templates"
          + (f"; {bound_pin} setup arc from the netlist's bound" if bound_pin else ""))


if __name__ == "__main__":
    main()
