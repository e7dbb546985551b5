#!/usr/bin/env python3
"""Nested macro drc check"""

import argparse
import json
import os
import re
import subprocess
import sys
from collections import Counter

MAX_TOLERANCE_UM = 0.001
SELF_TEST_SHIFT_UM = 2.0
PLACEMENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


def note(text):
    print(f"check_nested_macro_drc: {text}", flush=True)


def place(x, y, orient, width, height):
    """A cell point in the parent's frame, the cell's outline starting at its origin."""
    table = {
        "N": (x, y), "S": (width - x, height - y), "W": (height - y, x), "E": (y, width - x),
        "FN": (width - x, y), "FS": (x, height - y), "FW": (y, x), "FE": (height - y, width - x),
    }
    if orient not in table:
        raise ValueError(f"unknown orientation {orient}")
    return table[orient]


def place_rect(rect, orient, width, height, at):
    ax, ay = place(rect[0], rect[1], orient, width, height)
    bx, by = place(rect[2], rect[3], orient, width, height)
    return (min(ax, bx) + at[0], min(ay, by) + at[1], max(ax, bx) + at[0], max(ay, by) + at[1])


def read_file(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise FileNotFoundError(f"{path} is missing or empty")
    with open(path) as handle:
        return handle.read()


def read_markers(path, rules):
    markers, unparsed, lines = [], [], 0
    for number, line in enumerate(read_file(path).splitlines(), 1):
        lines += 1
        fields = line.split()
        try:
            if len(fields) != 5:
                raise ValueError
            box = tuple(float(value) for value in fields[1:])
        except ValueError:
            unparsed.append((number, line))
            continue
        if fields[0] in rules:
            markers.append((number, fields[0], (min(box[0], box[2]), min(box[1], box[3]),
                                                max(box[0], box[2]), max(box[1], box[3]))))
    return markers, unparsed, lines


def read_def(path, masters):
    """Units, die outline and the placed components of the given masters."""
    units, die, placed = None, None, []
    in_components, statement = False, ""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not in_components:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    points = [int(value) for value in re.findall(r"-?\d+", text)]
                    xs, ys = points[0::2], points[1::2]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif text.startswith("COMPONENTS"):
                    in_components = True
                continue
            if text.startswith("END COMPONENTS"):
                break
            statement += " " + text
            if not text.endswith(";"):
                continue
            fields = statement.split()
            statement = ""
            if len(fields) > 2 and fields[2] in masters:
                found = PLACEMENT.match(" ".join(fields))
                if not found:
                    raise ValueError(f"{path}: {fields[1]} of {fields[2]} is not placed")
                name, master, x, y, orient = found.groups()
                placed.append((name.replace("\\", ""), master, int(x), int(y), orient))
    if units is None or die is None or not in_components:
        raise ValueError(f"{path} has no UNITS, DIEAREA or COMPONENTS")
    return units, die, placed


def read_lef_blocks(paths, layer):
    """Size and the pin rectangles on one layer of every CLASS BLOCK macro."""
    blocks = {}
    for path in paths:
        macro, section, pin, current_layer = None, None, None, None
        for number, line in enumerate(read_file(path).splitlines(), 1):
            fields = line.split("#")[0].replace(";", " ; ").split()
            if not fields:
                continue
            word = fields[0]
            if macro is None:
                if word == "MACRO":
                    macro = {"name": fields[1], "size": None, "origin": (0.0, 0.0), "block": False, "shapes": []}
                continue
            if word == "END" and section is None:
                if len(fields) > 1 and fields[1] == macro["name"]:
                    if macro["block"]:
                        if macro["size"] is None:
                            raise ValueError(f"{path}: {macro['name']} has no SIZE")
                        blocks[macro["name"]] = macro
                    macro = None
                continue
            if section is None:
                if word == "CLASS":
                    macro["block"] = fields[1] == "BLOCK"
                elif word == "SIZE":
                    macro["size"] = (float(fields[1]), float(fields[3]))
                elif word == "ORIGIN":
                    macro["origin"] = (float(fields[1]), float(fields[2]))
                elif word == "PIN":
                    section, pin = "pin", fields[1]
                elif word == "OBS":
                    section, pin = "obs", "OBS"
                current_layer = None
                continue
            if word == "END":
                if section == "obs" or (len(fields) > 1 and fields[1] == pin):
                    section = None
                continue
            if word == "LAYER":
                current_layer = fields[1]
            elif section == "obs":
                continue
            elif current_layer == layer and word == "RECT":
                values = [float(value) for value in fields[1:] if value not in ("MASK", ";", "(", ")")]
                if fields[1] == "MASK":
                    values = values[1:]
                if len(values) != 4:
                    raise ValueError(f"{path}:{number}: unread RECT")
                ox, oy = macro["origin"]
                rect = (values[0] + ox, values[1] + oy, values[2] + ox, values[3] + oy)
                macro["shapes"].append((pin, tuple(values), rect))
            elif current_layer == layer and word in ("POLYGON", "PATH", "VIA"):
                raise ValueError(f"{path}:{number}: {word} on {layer} is not read by this check")
    return blocks


def nested_shapes(args, blocks):
    """Every pin rectangle of a nested block, in the top's microns."""
    partition_units, partition_die, nested = read_def(args.partition_def, set(blocks))
    note(f"{args.partition_def}: {len(nested)} nested kit macros "
         f"({', '.join(f'{n} {m}' for m, n in sorted(Counter(i[1] for i in nested).items())) or 'none'})")
    top_units, _, partitions = read_def(args.top_def, {args.partition})
    note(f"{args.top_def}: {len(partitions)} instances of {args.partition} "
         f"({', '.join(f'{i[0]} {i[4]}' for i in partitions) or 'none'})")
    if not nested or not partitions:
        raise ValueError(f"no kit macro nested in a placed {args.partition}")

    width = (partition_die[2] - partition_die[0]) / partition_units
    height = (partition_die[3] - partition_die[1]) / partition_units
    shapes = []
    for partition, _, px, py, porient in partitions:
        for macro, master, mx, my, morient in nested:
            block = blocks[master]
            at = ((mx - partition_die[0]) / partition_units, (my - partition_die[1]) / partition_units)
            for pin, lef_rect, rect in block["shapes"]:
                inner = place_rect(rect, morient, block["size"][0], block["size"][1], at)
                outer = place_rect(inner, porient, width, height, (px / top_units, py / top_units))
                shapes.append((outer, pin, f"{partition}/{macro}", master, lef_rect))
    return shapes


def touching(box, shapes, tolerance):
    hits = [shape for shape in shapes
            if box[0] <= shape[0][2] + tolerance and box[2] >= shape[0][0] - tolerance
            and box[1] <= shape[0][3] + tolerance and box[3] >= shape[0][1] - tolerance]
    return hits


def rule_failures(path, rules):
    """Failed rule items of the drc check, with the count their text gives."""
    report = json.loads(read_file(path))
    drc = report.get("checks", {}).get("drc")
    if not drc or "items" not in drc:
        raise ValueError(f"{path} has no drc check")
    failed = {}
    for item in drc["items"]:
        rule = item.get("name", "").removeprefix("rule/")
        if rule in rules and item.get("status") == "fail":
            count = re.match(r"\s*(\d+) of ", item.get("text", ""))
            failed[rule] = int(count.group(1)) if count else None
    return failed


def check(args):
    rules = set(args.rule)
    problems = []

    # Read the markers and the report
    markers, unparsed, lines = read_markers(args.violations, rules)
    note(f"{args.violations}: {lines} lines, {len(markers)} markers of {', '.join(sorted(rules))}")
    for number, line in unparsed:
        problems.append(f"unparsed line {number}: {line!r}")
    failed = rule_failures(args.drc_report, rules)
    counts = Counter(rule for _, rule, _ in markers)
    for rule in sorted(rules):
        if rule not in failed:
            note(f"{args.drc_report}: no rule/{rule} failure; {counts[rule]} markers of it")
            if counts[rule]:
                problems.append(f"{counts[rule]} markers of {rule}, which the report does not list as failed")
        elif counts[rule] == 0:
            problems.append(f"the report fails rule/{rule}, but the markers file holds none of it")
        elif failed[rule] is not None and failed[rule] != counts[rule]:
            problems.append(f"the report gives {failed[rule]} markers of {rule}, the markers file {counts[rule]}")
        else:
            note(f"{args.drc_report}: rule/{rule} failed with {failed[rule]} markers")

    # Place the nested macros' shapes at the top
    blocks = read_lef_blocks(args.lef, args.layer)
    note(f"{len(blocks)} CLASS BLOCK macros in {len(args.lef)} LEF files: {', '.join(sorted(blocks)) or 'none'}")
    shapes = nested_shapes(args, blocks)
    note(f"{len(shapes)} {args.layer} pin rectangles placed at the top")

    # Match each marker to a nested macro's shape
    found = Counter()
    for number, rule, box in markers:
        hits = touching(box, shapes, args.tolerance + 1e-9)
        where = f"line {number} {rule} ({box[0]:g} {box[1]:g} {box[2]:g} {box[3]:g})"
        if not hits:
            problems.append(f"stray marker at {where}: on no {args.layer} pin of a nested kit macro")
            continue
        _, pin, instance, master, lef_rect = hits[0]
        kind = f"pin {pin}"
        found[(rule, instance, master, kind)] += 1
        note(f"{where} on {kind} of {instance} ({master} RECT {' '.join(f'{v:g}' for v in lef_rect)})")

    # Summarize
    for (rule, instance, master, kind), count in sorted(found.items()):
        note(f"summary: {count} {rule} markers on {kind} of {instance} ({master})")
    note(f"summary: {sum(found.values())} of {len(markers)} markers on nested kit macro shapes, "
         f"{len(markers) - sum(found.values())} stray, {len(unparsed)} unparsed lines")
    for problem in problems:
        note(f"FAIL {problem}")
    note("PASS" if not problems else f"FAIL with {len(problems)} problems")
    return not problems


def self_test(args):
    os.makedirs(args.scratch, exist_ok=True)
    markers, _, _ = read_markers(args.violations, set(args.rule))
    if not markers:
        raise ValueError(f"{args.violations} has no marker of {', '.join(args.rule)} to build bad copies from")
    shapes = nested_shapes(args, read_lef_blocks(args.lef, args.layer))
    number, rule, box = markers[0]

    # Move one marker off every shape
    moved = None
    for dx, dy in ((SELF_TEST_SHIFT_UM, 0), (-SELF_TEST_SHIFT_UM, 0), (0, SELF_TEST_SHIFT_UM), (0, -SELF_TEST_SHIFT_UM)):
        shifted = (box[0] + dx, box[1] + dy, box[2] + dx, box[3] + dy)
        if not touching(shifted, shapes, MAX_TOLERANCE_UM):
            moved = shifted
            break
    if moved is None:
        raise ValueError(f"no {SELF_TEST_SHIFT_UM} um move takes line {number} off every shape")
    lines = read_file(args.violations).splitlines()
    bad_copies = []
    moved_lines = list(lines)
    moved_lines[number - 1] = f"{rule} {moved[0]:.3f} {moved[1]:.3f} {moved[2]:.3f} {moved[3]:.3f}"
    bad_copies.append(("moved", moved_lines, f"stray marker at line {number} "))

    # Add one malformed line
    malformed_lines = list(lines)
    malformed_lines.insert(number, " ".join(lines[number - 1].split()[:4]))
    bad_copies.append(("malformed", malformed_lines, f"unparsed line {number + 1}: "))

    # Require the check to fail on each, for the planted reason
    passed = True
    for name, content, expected in bad_copies:
        path = os.path.join(args.scratch, f"violations_{name}.txt")
        with open(path, "w") as handle:
            handle.write("\n".join(content) + "\n")
        command = [sys.executable, os.path.abspath(__file__), "--violations", path, "--drc-report", args.drc_report,
                   "--top-def", args.top_def, "--partition-def", args.partition_def, "--partition", args.partition,
                   "--layer", args.layer, "--tolerance", str(args.tolerance)]
        command += [value for lef in args.lef for value in ("--lef", lef)]
        command += [value for rule_name in args.rule for value in ("--rule", rule_name)]
        note(f"self-test: {name} copy {path}")
        run = subprocess.run(command, capture_output=True, text=True, timeout=900)
        caught = run.returncode != 0 and f"FAIL {expected}" in run.stdout
        note(f"self-test: {name} copy exit status {run.returncode}, "
             f"{'failed for the planted reason' if caught else 'NOT caught'}")
        for line in run.stdout.splitlines():
            if " FAIL " in line:
                note(f"self-test:   {line.split(': ', 1)[1]}")
        if not caught:
            print(run.stdout[-2000:] + run.stderr[-2000:], flush=True)
        passed &= caught
    note("self-test PASS: the check failed on each bad copy" if passed else "self-test FAIL")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--violations", required=True, help="violations.txt of a signoff drc run")
    parser.add_argument("--drc-report", help="the run's report.json; default: beside violations.txt or one folder up")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--partition", default="join_cluster")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the nested kit macros, repeatable")
    parser.add_argument("--rule", action="append", help="rule to examine, repeatable; default M4.W.3")
    parser.add_argument("--layer", default="M4")
    parser.add_argument("--tolerance", type=float, default=MAX_TOLERANCE_UM, help="touch tolerance in um")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--scratch", default="build/nested_drc/self_test")
    args = parser.parse_args()
    args.rule = args.rule or ["M4.W.3"]
    if not 0 <= args.tolerance <= MAX_TOLERANCE_UM:
        parser.error(f"--tolerance must lie between 0 and {MAX_TOLERANCE_UM} um")
    if not args.lef:
        parser.error("no --lef given")
    if args.drc_report is None:
        folder = os.path.dirname(os.path.abspath(args.violations))
        beside = [os.path.join(folder, "report.json"), os.path.join(os.path.dirname(folder), "report.json")]
        args.drc_report = next((path for path in beside if os.path.isfile(path)), beside[0])

    try:
        ok = self_test(args) if args.self_test else check(args)
    except (OSError, ValueError, KeyError, IndexError, json.JSONDecodeError, subprocess.TimeoutExpired) as error:
        note(f"FAIL {error}")
        ok = False
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
