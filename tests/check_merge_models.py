#!/usr/bin/env python3
"""Runs the timing-model merge (flow/merge_models.py) on small model pairs and passes only when the good pair is
merged as expected and every bad case is refused with its own message.

The cases stand in tests/cases/merge. The good pair (good_func.lib, good_shift.lib and the measured rst_n arc
good_arc.txt) is written by hand. Each bad case is the good file of its role, named by the file's prefix (func_,
shift_ or arc_), with one change; the bad cases are written by this script (--write DIR), and CI compares the
committed ones with what it writes. The first line of each bad case says what it breaks and the message that the
merge must refuse it with. A bad case is merged with the good files of the other two roles.
"""

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

MERGE = Path(__file__).resolve().parent.parent / "flow" / "merge_models.py"
GOOD = {"func": "good_func.lib", "shift": "good_shift.lib", "arc": "good_arc.txt"}
HEADER = re.compile(r'^(/\*|#) merge case( \(written by [\w/.]+ from [\w.]+\))?: (?P<breaks>.+); '
                    r'refused: "(?P<refused>[^"]+)"( \*/)?$')

# the setup group of pin d, with its fall_constraint as the second group
SETUP_FALL = re.compile(r'(timing_type : setup_rising;\n'
                        r'        rise_constraint\(template_2\) \{\n(?:.*\n){3}        \}\n)'
                        r'        fall_constraint\(template_2\) \{\n(?:.*\n){3}        \}\n')
RST_N_SETUP = ('    pin("rst_n") {\n      direction : input;\n      capacitance : 1.0;\n      timing() {\n'
               '        related_pin : "clk";\n        timing_type : setup_rising;')
SECOND_SETUP = ('      }\n      timing() {\n        related_pin : "clk";\n        timing_type : setup_rising;\n'
                '        rise_constraint(template_2) {\n values("-150,-148,-146",\\\n "-152,-150,-148",\\\n'
                ' "-154,-152,-150");\n        }\n      }\n    }\n    pin("scan_en")')


def drop_setup_fall(text):
    return SETUP_FALL.sub(r"\1", text, count=1)


def own_index(text):
    # the shift model's setup rise_constraint at d takes indices of its own, as many as the template's
    return text.replace('timing_type : setup_rising;\n        rise_constraint(template_2) {\n',
                        'timing_type : setup_rising;\n        rise_constraint(template_2) {\n'
                        '          index_2("0,40,160");\n', 1)


def hold_at_rst_n(text):
    text = text.replace(RST_N_SETUP, RST_N_SETUP.replace("setup_rising", "hold_rising"), 1)
    return text.replace('      }\n    }\n    pin("scan_en")', SECOND_SETUP, 1)


# name, what the change breaks, the message it must be refused with, the change
CASES = [
    ("shift_no_fall_table.lib",
     "the shift model's setup arc at d has no fall_constraint, which the func model's has",
     "fall_constraint is only in the func model", drop_setup_fall),
    ("func_no_fall_table.lib",
     "the func model's setup arc at d has no fall_constraint, which the shift model's has",
     "fall_constraint is only in the shift model", drop_setup_fall),
    ("shift_other_template.lib",
     "the shift model's constraint template has other constrained-pin transitions than the func model's",
     "tables have different templates", lambda text: text.replace('index_2("0,20,80");', 'index_2("0,40,160");')),
    ("shift_own_index.lib",
     "the shift model's setup rise_constraint at d has constrained-pin transitions of its own",
     "tables have different indices of their own", own_index),
    ("shift_other_size.lib",
     "the shift model's hold rise_constraint at d has two rows where the func model's has three",
     "tables differ in size",
     lambda text: text.replace(' values("5,4,3",\\\n "6,5,4",\\\n "7,6,6.5");', ' values("5,4,3",\\\n "6,5,4");', 1)),
    ("shift_extra_pin.lib",
     "the shift model times a pin test_mode that the func model does not have",
     "pin test_mode is not in the func model",
     lambda text: text.replace('    pin("scan_en") {', '    pin("test_mode") {', 1)),
    ("shift_bound_pin_arcs.lib",
     "the shift model has setup and hold arcs at rst_n, whose setup arc comes from the netlist's bound",
     "rst_n has arcs in shift too", lambda text: text.replace('    pin("scan_en") {', '    pin("rst_n") {', 1)),
    ("func_bound_pin_hold.lib",
     "the func model has a hold arc at rst_n beside the setup arc that the netlist's bound replaces",
     "rst_n does not have exactly one setup arc and no other check", hold_at_rst_n),
    ("func_no_templates.lib",
     "the func model has no table templates",
     "no table templates", lambda text: re.sub(r"  lu_table_template\(\w+\) \{\n(?:    .*\n)*?  \}\n", "", text)),
    ("arc_short_row.txt",
     "the measured rst_n arc has a fall row of two values for three data transitions",
     "the fall table does not match its transitions",
     lambda text: text.replace("fall 61.0 63.0 65.0", "fall 61.0 63.0")),
]


def role(name):
    return name.split("_", 1)[0]


def write_cases(good_dir, out_dir):
    out_dir.mkdir(parents=True, exist_ok=True)
    for name, breaks, refused, change in CASES:
        good = (good_dir / GOOD[role(name)]).read_text()
        body = good.split("\n", 1)[1]
        changed = change(body)
        if changed == body:
            sys.exit(f"{name}: the change found nothing to change in {GOOD[role(name)]}")
        case = (f"merge case (written by tests/check_merge_models.py from {GOOD[role(name)]}): {breaks}; "
                f'refused: "{refused}"')
        header = f"# {case}\n" if role(name) == "arc" else f"/* {case} */\n"
        (out_dir / name).write_text(header + changed)


def merge(files, output):
    command = [sys.executable, str(MERGE), files["func"], files["shift"], str(output),
               "--bound-arc", f"rst_n={files['arc']}"]
    run = subprocess.run(command, capture_output=True, text=True, timeout=60)
    return run.returncode, (run.stdout + run.stderr).strip()


def table(text, pin, timing_type, kind):
    """Rows of one table of the merged model, found by pin, timing type and table kind."""
    found = re.search(r'pin\("%s"\) \{.*?timing_type : %s;.*?%s\(\w+\) \{\n(.*?)\);\n' % (pin, timing_type, kind),
                      text, re.S)
    if not found:
        return None
    return [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', found.group(1))]


def check_good(cases, work):
    files = {key: str(cases / name) for key, name in GOOD.items()}
    output = work / "good_merged.lib"
    status, text = merge(files, output)
    failures = []
    if status != 0 or not output.exists():
        return [f"the good pair was refused: {text}"]
    merged = output.read_text()
    func = Path(files["func"]).read_text()
    shift = Path(files["shift"]).read_text()
    if merged.count("{") != merged.count("}"):
        failures.append("braces of the merged model do not balance")
    # every constraint of d is the larger of the two models' values, point by point
    for timing_type in ("setup_rising", "hold_rising"):
        for kind in ("rise_constraint", "fall_constraint"):
            want = [[max(a, b) for a, b in zip(row_f, row_s)]
                    for row_f, row_s in zip(table(func, "d", timing_type, kind), table(shift, "d", timing_type, kind))]
            got = table(merged, "d", timing_type, kind)
            if got != want:
                failures.append(f"d {timing_type} {kind}: {got}, not the larger values {want}")
    # scan_en's arcs, only in shift, carried over on the renamed template
    if merged.count("(shift_template_2)") != 5:
        failures.append(f"{merged.count('(shift_template_2)')} uses of shift_template_2, not 4 tables and the template")
    for timing_type in ("setup_rising", "hold_rising"):
        if table(merged, "scan_en", timing_type, "fall_constraint") != table(shift, "scan_en", timing_type,
                                                                               "fall_constraint"):
            failures.append(f"scan_en {timing_type} was not carried over as the shift model has it")
    # rst_n's setup arc from the measured bound
    arc = {}
    for line in Path(files["arc"]).read_text().splitlines():
        words = line.split()
        if words and words[0] in ("rise", "fall"):
            arc.setdefault(words[0], []).append([float(word) for word in words[1:]])
    for edge in ("rise", "fall"):
        if table(merged, "rst_n", "setup_rising", f"{edge}_constraint") != arc[edge]:
            failures.append(f"rst_n setup {edge}_constraint is not the measured arc")
    if "rst_n" in re.sub(r"pin\(\"rst_n\"\).*?\n    \}\n", "", merged, flags=re.S):
        failures.append("rst_n appears outside its pin group")
    expected = ("4 constraint tables merged, 2 points raised by up to 4.00 ps from the shift model; 2 timing groups "
                "only in shift carried over (scan_en hold_rising, scan_en setup_rising) with 1 templates; rst_n setup "
                "arc from the netlist's bound")
    if not text.endswith(expected):
        failures.append(f"summary line: {text}")
    return failures


def check(cases):
    failures = 0
    seen = {}
    with tempfile.TemporaryDirectory() as work:
        work = Path(work)
        for name in GOOD.values():
            if not (cases / name).exists():
                print(f"FAIL {name}: missing")
                failures += 1
        if failures:
            return failures
        problems = check_good(cases, work)
        for problem in problems:
            print(f"FAIL good pair: {problem}")
        if not problems:
            print("PASS good pair merged: larger constraint at every point, shift-only arcs carried over, "
                  "rst_n arc from the bound")
        failures += len(problems)

        bad = sorted(path for path in cases.iterdir() if path.name not in GOOD.values())
        if not bad:
            print("FAIL no bad cases found")
            failures += 1
        for path in bad:
            if role(path.name) not in GOOD:
                print(f"FAIL {path.name}: the name gives no role (func_, shift_ or arc_)")
                failures += 1
                continue
            header = HEADER.match(path.read_text().split("\n", 1)[0])
            if not header:
                print(f"FAIL {path.name}: the first line does not say what the case breaks and its message")
                failures += 1
                continue
            refused = header.group("refused")
            if refused in seen:
                print(f"FAIL {path.name}: its message is also {seen[refused]}'s")
                failures += 1
            seen[refused] = path.name
            files = {key: str(cases / name) for key, name in GOOD.items()}
            files[role(path.name)] = str(path)
            output = work / f"{path.stem}_merged.lib"
            status, text = merge(files, output)
            last = text.splitlines()[-1] if text else ""
            if status == 0:
                print(f"FAIL {path.name}: merged, not refused ({header.group('breaks')})")
                failures += 1
            elif output.exists():
                print(f"FAIL {path.name}: refused but an output was written")
                failures += 1
            elif not last.endswith(refused):
                print(f"FAIL {path.name}: refused with \"{last}\", not \"{refused}\"")
                failures += 1
            else:
                print(f"PASS {path.name}: refused, {last}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", type=Path, default=Path("tests/cases/merge"), help="folder of the cases")
    parser.add_argument("--write", type=Path, metavar="DIR",
                        help="write the bad cases from the good pair in --cases into DIR, and check nothing")
    args = parser.parse_args()
    if args.write:
        write_cases(args.cases, args.write)
        return 0
    failures = check(args.cases)
    print("check_merge_models: " + ("PASS" if failures == 0 else f"FAIL ({failures})"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
