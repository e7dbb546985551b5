#!/usr/bin/env python3
# Flat timing across the hierarchy

import argparse
import concurrent.futures
import os
import re
import shutil
import signal
import subprocess
import sys
import threading
import time

SESSION = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl")
CORNERS = ("slow", "typical", "fast")

# Corner names of the sign-off's parasitics folder
SPEF_NAMES = {"slow": "SS.spef", "typical": "TT.spef", "fast": "FF.spef"}

# Warning 1010 comes with every path between clk_join and clk_fabric, whose periods have no
# common multiple. Any other warning fails the run.
ALLOWED_WARNINGS = {"1010"}
MESSAGES = 10

NAME = r"\S+"
NUMBER = r"-?\d+(?:\.\d+)?(?:e[+-]?\d+)?"
RESULT_LINES = {
    "design": rf"design ({NAME}) ({NAME}) ({NAME})",
    "black_boxes": r"black_boxes (\d+)",
    "instance": rf"instance ({NAME}) ({NAME}) (\d+)",
    "spef": rf"spef ({NAME}) ({NAME})",
    "sdc": rf"sdc ({NAME})",
    "reference": rf"reference ({NAME}) ({NAME}) (\d+) ({NUMBER}) (\d+) ({NUMBER})",
    "annotation": rf"annotation ({NAME}) unannotated (\d+) partial (\d+) floating (\d+)",
    "slack": rf"slack (setup|hold) ({NUMBER}) ({NUMBER})",
    "path": rf"path (setup|hold) ({NUMBER}) ({NAME}) ({NAME})",
    "boundary": rf"boundary (input|output) ({NAME}) (setup|hold) ({NUMBER}) ({NUMBER}) ({NAME}) ({NAME})",
    "latency": rf"latency ({NAME}) ({NAME}) (\d+) ({NUMBER}) ({NUMBER}) ({NUMBER})",
    "unclocked": r"unclocked (\d+)",
    "unconstrained": r"unconstrained (\d+)",
    "bounded": r"bounded (\d+)",
    "end": r"end",
}

started = time.time()
summary_lines = []


def say(message):
    print(f"flat_timing: {message} [{time.time() - started:.0f} s]", flush=True)


def write(line=""):
    summary_lines.append(line)
    print(line, flush=True)


def spef_for(path, corner):
    """The SPEF of a corner: the file itself, or the corner's file in a sign-off folder."""
    if not path:
        return ""
    if os.path.isdir(path):
        return os.path.join(path, SPEF_NAMES[corner])
    return path


def missing_inputs(args):
    files = [args.kit, args.netlist] + [sdc for _, sdc in args.mode]
    if args.block:
        files.append(args.block_netlist)
    for corner in args.corners:
        if args.spef:
            files.append(spef_for(args.spef, corner))
        if args.instances:
            files.append(spef_for(args.block_spef, corner))
    missing = sorted({path for path in files if not os.path.isfile(path)})
    if shutil.which("sta") is None:
        missing.append("sta on PATH")
    return missing


def stop(process):
    try:
        os.killpg(process.pid, signal.SIGKILL)
    except ProcessLookupError:
        pass


def run_session(args, mode, sdc, corner):
    """One sta session for a mode and a corner."""
    out = os.path.join(args.out, mode, corner)
    os.makedirs(out, exist_ok=True)
    for name in os.listdir(out):
        if name.endswith((".txt", ".rpt", ".log")):
            os.remove(os.path.join(out, name))
    env = dict(os.environ,
               FLAT_KIT=args.kit, FLAT_CORNER=corner, FLAT_MODE=mode, FLAT_SDC=sdc, FLAT_OUT=out,
               FLAT_PATHS=str(args.paths), FLAT_DESIGN=args.design, FLAT_NETLIST=args.netlist,
               FLAT_SPEF=spef_for(args.spef, corner), FLAT_BLOCK=args.block,
               FLAT_BLOCK_NETLIST=args.block_netlist, FLAT_BLOCK_SPEF=spef_for(args.block_spef, corner),
               FLAT_INSTANCES=" ".join(args.instances))
    command = ["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", SESSION]
    say(f"{mode} {corner}: started, log in {out}/session.log")
    process = subprocess.Popen(command, env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                               text=True, errors="replace", start_new_session=True)
    timer = threading.Timer(args.timeout, stop, (process,))
    timer.start()
    with open(os.path.join(out, "session.log"), "w") as log:
        for line in process.stdout:
            log.write(line)
            if line.startswith(("flat timing:", "Error")):
                say(f"{mode} {corner}: {line.strip().removeprefix('flat timing: ')}")
    code = process.wait()
    timed_out = not timer.is_alive()
    timer.cancel()
    if timed_out:
        code = None
    say(f"{mode} {corner}: finished" if code == 0 else f"{mode} {corner}: ended with {code}")
    return out, code


def check_session(args, mode, corner, out, code):
    """The session's results, and its failures."""
    failures = []
    label = f"{mode} {corner}"
    if code is None:
        failures.append(f"{label}: sta ran past the time-out of {args.timeout} s")
    elif code != 0:
        failures.append(f"{label}: sta exited with {code}")

    # Errors and warnings in the log and the reports
    messages = []
    for name in sorted(os.listdir(out)):
        if not name.endswith((".log", ".rpt")):
            continue
        with open(os.path.join(out, name), errors="replace") as file:
            for line in file:
                warning = re.match(r"Warning (\d+)", line)
                if line.startswith("Error") or (warning and warning.group(1) not in ALLOWED_WARNINGS):
                    messages.append(f"{label}: {name}: {line.strip()}")
    failures += messages[:MESSAGES]
    if len(messages) > MESSAGES:
        failures.append(f"{label}: {len(messages) - MESSAGES} more errors and warnings")

    # Results, every line known
    results = {key: [] for key in RESULT_LINES}
    path = os.path.join(out, "results.txt")
    if not os.path.isfile(path):
        failures.append(f"{label}: no results.txt")
        return results, failures
    with open(path) as file:
        for line in file:
            line = line.rstrip("\n")
            key = line.split(" ", 1)[0]
            match = re.fullmatch(RESULT_LINES[key], line) if key in RESULT_LINES else None
            if match is None:
                failures.append(f"{label}: results.txt: unparsed line '{line}'")
                continue
            results[key].append(match.groups())
    for key in ("design", "sdc", "reference", "slack", "annotation", "latency", "unclocked", "unconstrained", "bounded", "end"):
        if not results[key]:
            failures.append(f"{label}: results.txt has no {key} line")
    if results["design"] and results["design"][0] != (args.design, mode, corner):
        failures.append(f"{label}: results.txt is of {' '.join(results['design'][0])}")
    if len(results["slack"]) != 2:
        failures.append(f"{label}: results.txt has {len(results['slack'])} slack lines, not 2")
    if args.instances:
        for direction in ("input", "output"):
            for check in ("setup", "hold"):
                if not any((row[0], row[2]) == (direction, check) for row in results["boundary"]):
                    failures.append(f"{label}: no {check} path through the block's {direction}s")

    # Judgement
    for check, worst, total in results["slack"]:
        if abs(float(worst)) > 1e9:
            failures.append(f"{label}: no {check} path is constrained")
        elif float(worst) < 0:
            failures.append(f"{label}: {check} slack {worst} ps, total {total} ps")
    for scope, unannotated, partial, _ in results["annotation"]:
        if int(unannotated) or int(partial):
            failures.append(f"{label}: {scope} has {unannotated} unannotated and {partial} partially "
                            f"annotated drivers")
    linked = {row[0] for row in results["instance"]}
    read = {row[0] for row in results["spef"]}
    for instance in sorted(linked - read):
        failures.append(f"{label}: {instance} has no SPEF")
    if args.spef and "top" not in read and results["end"]:
        failures.append(f"{label}: the top's SPEF was not read")
    for (count,) in results["unclocked"]:
        if int(count):
            failures.append(f"{label}: {count} registers have no clock")
    for (count,) in results["unconstrained"]:
        if int(count):
            failures.append(f"{label}: {count} unconstrained endpoints, listed in {out}/unconstrained.rpt")
    return results, failures


def summarize(args, sessions):
    write(f"Flat timing of {args.design}")
    write()
    write(f"Netlist      {args.netlist}")
    write(f"Parasitics   {args.spef or 'none'}")
    if args.block:
        write(f"Block        {args.block} from {args.block_netlist}")
        write(f"Block SPEF   {args.block_spef or 'none'}, read into {' '.join(args.instances) or 'no instance'}")
    first = next(iter(sessions.values()))
    for instance, _, cells in first["instance"]:
        write(f"Instance     {instance}, {cells} leaf cells")
    for (count,) in first["black_boxes"]:
        write(f"Unconnected cells without a Liberty view (fill, decap, tap): {count}")
    write()

    write("Slack (ps)")
    write(f"{'mode':<7} {'corner':<8} {'setup WNS':>10} {'setup TNS':>11} {'hold WNS':>9} {'hold TNS':>10} "
          f"{'unannotated':>12} {'unconstrained':>14} {'bounded':>8}")
    for (mode, corner), results in sessions.items():
        slack = {check: (worst, total) for check, worst, total in results["slack"]}
        setup = slack.get("setup", ("-", "-"))
        hold = slack.get("hold", ("-", "-"))
        unannotated = sum(int(row[1]) + int(row[2]) for row in results["annotation"])
        unconstrained = results["unconstrained"][0][0] if results["unconstrained"] else "-"
        bounded = results["bounded"][0][0] if results["bounded"] else "-"
        write(f"{mode:<7} {corner:<8} {setup[0]:>10} {setup[1]:>11} {hold[0]:>9} {hold[1]:>10} "
              f"{unannotated:>12} {unconstrained:>14} {bounded:>8}")
    write()

    write("Worst paths")
    for (mode, corner), results in sessions.items():
        for check in ("setup", "hold"):
            rows = [row for row in results["path"] if row[0] == check]
            if rows:
                write(f"{mode:<7} {corner:<8} {check:<6} {rows[0][1]:>8}  {rows[0][2]} to {rows[0][3]}")
    write()

    if args.instances:
        write("Slack across the block boundary, for each interface (ps)")
        write(f"{'mode':<7} {'corner':<8} {'direction':<9} {'interface':<10} {'setup':>8} {'hold':>8}")
        for (mode, corner), results in sessions.items():
            slack = {}
            for direction, interface, check, worst, *_ in results["boundary"]:
                slack.setdefault((direction, interface), {})[check] = worst
            for (direction, interface), checks in sorted(slack.items()):
                write(f"{mode:<7} {corner:<8} {'into' if direction == 'input' else 'out of':<9} {interface:<10} "
                      f"{checks.get('setup', '-'):>8} {checks.get('hold', '-'):>8}")
        write()

        write("Worst paths across the block boundary (ps; skew is capture less launch clock latency)")
        for (mode, corner), results in sessions.items():
            for direction in ("input", "output"):
                for check in ("setup", "hold"):
                    rows = [row for row in results["boundary"] if (row[0], row[2]) == (direction, check)]
                    if rows:
                        interface, _, slack, skew, start, end = min(rows, key=lambda row: float(row[3]))[1:]
                        write(f"{mode:<7} {corner:<8} {'into' if direction == 'input' else 'out of':<7} "
                              f"{check:<6} {slack:>8} skew {skew:>7}  {start} to {end}")
        write()

    write("Port budget reference: the register nearest the mean clock arrival of the top's own registers (ps)")
    write(f"{'mode':<7} {'corner':<8} {'clock':<11} {'top regs':>8} {'top mean':>9} {'all regs':>8} "
          f"{'all mean':>9}  reference")
    for (mode, corner), results in sessions.items():
        for clock, pin, top_count, top_mean, all_count, all_mean in results["reference"]:
            write(f"{mode:<7} {corner:<8} {clock:<11} {top_count:>8} {top_mean:>9} {all_count:>8} "
                  f"{all_mean:>9}  {pin}")
    write()

    write("Clock arrival at the registers of each level (ps)")
    write(f"{'mode':<7} {'corner':<8} {'clock':<11} {'level':<12} {'registers':>9} {'earliest':>9} "
          f"{'mean':>7} {'latest':>7}")
    for (mode, corner), results in sessions.items():
        clocks = {}
        for clock, scope, count, earliest, mean, latest in results["latency"]:
            write(f"{mode:<7} {corner:<8} {clock:<11} {scope:<12} {count:>9} {earliest:>9} {mean:>7} {latest:>7}")
            clocks.setdefault(clock, []).append((scope, int(count), float(earliest), float(mean), float(latest)))
        for clock, rows in clocks.items():
            spread = max(row[4] for row in rows) - min(row[2] for row in rows)
            line = f"{mode:<7} {corner:<8} {clock:<11} {'all':<12} spread {spread:.1f}"
            top = [row for row in rows if row[0] == "top"]
            blocks = [row for row in rows if row[0] != "top"]
            if top and blocks:
                block_mean = sum(row[1] * row[3] for row in blocks) / sum(row[1] for row in blocks)
                line += f", block mean less top mean {block_mean - top[0][3]:.1f}"
            write(line)
    write()


def main():
    parser = argparse.ArgumentParser(description="Flat timing across the hierarchy, one sta session per mode and corner")
    parser.add_argument("--kit", required=True, help="kit.tcl with the Liberty lists")
    parser.add_argument("--design", required=True, help="top module")
    parser.add_argument("--netlist", required=True, help="the top's netlist")
    parser.add_argument("--spef", default="", help="the top's SPEF, or a folder with SS.spef, TT.spef and FF.spef")
    parser.add_argument("--block", default="", help="module of the hardened block")
    parser.add_argument("--block-netlist", default="", help="the block's netlist")
    parser.add_argument("--block-spef", default="", help="the block's SPEF, or a folder as for --spef")
    parser.add_argument("--instances", nargs="*", default=[], help="instance paths that get the block's SPEF")
    parser.add_argument("--mode", action="append", required=True, type=lambda text: tuple(text.split("=", 1)),
                        help="NAME=SDC, once for each mode")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--jobs", type=int, default=3, help="sessions at a time")
    parser.add_argument("--threads", type=int, default=4, help="threads of each session")
    parser.add_argument("--paths", type=int, default=5, help="paths in each report")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--expect-failure", metavar="PATTERN",
                        help="self-test: pass only when the run fails with a failure that matches PATTERN")
    args = parser.parse_args()
    if any(len(mode) != 2 for mode in args.mode):
        parser.error("--mode takes NAME=SDC")
    if args.instances and not (args.block and args.block_netlist and args.block_spef):
        parser.error("--instances needs --block, --block-netlist and --block-spef")
    os.makedirs(args.out, exist_ok=True)

    failures = []
    sessions = {}
    missing = missing_inputs(args)
    if missing:
        failures = [f"missing {path}" for path in missing]
    else:
        tasks = [(mode, sdc, corner) for mode, sdc in args.mode for corner in args.corners]
        say(f"{len(tasks)} sessions of {args.design}, {args.jobs} at a time")
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            runs = {(mode, corner): pool.submit(run_session, args, mode, sdc, corner) for mode, sdc, corner in tasks}
        for (mode, corner), run in runs.items():
            results, found = check_session(args, mode, corner, *run.result())
            sessions[(mode, corner)] = results
            failures += found
        summarize(args, sessions)

    write("Failures" if failures else "No failures")
    for failure in failures:
        write(f"FAIL {failure}")
    write(f"RESULT {'FAIL' if failures else 'PASS'}")
    with open(os.path.join(args.out, "summary.txt"), "w") as file:
        file.write("\n".join(summary_lines) + "\n")
    say(f"wrote {args.out}/summary.txt")

    if args.expect_failure:
        matched = [failure for failure in failures if re.search(args.expect_failure, failure)]
        if matched:
            say(f"self-test PASS, the check failed as it must: {matched[0]}")
            return 0
        say(f"self-test FAIL, no failure matches '{args.expect_failure}'")
        return 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
