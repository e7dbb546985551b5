#!/usr/bin/env python3
# Optimism of the cluster's views at the top

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
TOP_SESSION = os.path.join(HERE, "view_optimism_top.tcl")
FLAT_SESSION = os.path.join(HERE, "view_optimism_flat.tcl")
CORNERS = ("slow", "fast")
INSTANCES = ("u_cluster_0", "u_cluster_1", "u_cluster_2", "u_cluster_3")

started = time.time()
summary_lines = []


def say(message):
    print(f"view_optimism: {message} [{time.time() - started:.0f} s]", flush=True)


def write(line=""):
    summary_lines.append(line)
    print(line, flush=True)


def number(text):
    """A slack in ps, or None for an unconstrained pin."""
    if text == "none":
        return None
    value = float(text)
    return None if abs(value) > 1e6 else value


def setup_allowance(path):
    """The setup uncertainty that the top's repair stages add at the clusters' clock pins."""
    with open(path) as file:
        found = re.findall(r"^set cluster_view_setup_optimism (\d+(?:\.\d+)?)\s*$", file.read(), re.M)
    if len(found) != 1:
        raise SystemExit(f"view_optimism: {path} sets cluster_view_setup_optimism {len(found)} times, not once")
    return float(found[0])


def run(label, command, env, log, timeout):
    say(f"{label}: started, log in {log}")
    with open(log, "w") as file:
        try:
            code = subprocess.run(command, env=env, stdout=file, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return f"{label}: ran past the time-out of {timeout} s"
    with open(log, errors="replace") as file:
        errors = [line.strip() for line in file if line.startswith(("Error", "[ERROR"))]
    if code != 0 or errors:
        return f"{label}: exited with {code}" + (f", {errors[0]}" if errors else "")
    say(f"{label}: finished")
    return None


def corner_run(args, corner):
    """The top on the view, then flat timing through the pins that it lists."""
    pins = os.path.join(args.out, f"view_{corner}.txt")
    flat = os.path.join(args.out, f"flat_{corner}.txt")
    for path in (pins, flat):
        if os.path.exists(path):
            os.remove(path)
    env = dict(os.environ, KIT_TCL=args.kit, BUILD_DIR=args.top_build, SDC=args.sdc,
               CLUSTER_VIEWS=args.cluster_views, VIEW_CORNER=corner, VIEW_OUT=pins)
    failure = run(f"{corner} view", ["openroad", "-exit", "-no_init", "-threads", str(args.threads), TOP_SESSION],
                  env, os.path.join(args.out, f"view_{corner}.log"), args.timeout)
    if failure:
        return failure
    env = dict(os.environ, FLAT_KIT=args.kit, FLAT_CORNER=corner, FLAT_MODE="func", FLAT_SDC=args.sdc,
               FLAT_OUT=os.path.join(args.out, f"flat_{corner}"), FLAT_PATHS="5", FLAT_DESIGN="merge_join",
               FLAT_NETLIST=os.path.join(args.top_build, "final.v"),
               FLAT_SPEF=os.path.join(args.top_build, "final.spef"), FLAT_BLOCK="join_cluster",
               FLAT_BLOCK_NETLIST=os.path.join(args.cluster_build, "final.v"),
               FLAT_BLOCK_SPEF=os.path.join(args.cluster_build, "final.spef"),
               FLAT_INSTANCES=" ".join(INSTANCES), VIEW_PINS=pins, VIEW_OUT=flat,
               VIEW_THRESHOLD=str(args.threshold))
    return run(f"{corner} flat", ["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
                                  FLAT_SESSION], env, os.path.join(args.out, f"flat_{corner}.log"), args.timeout)


def read_rows(path, fields):
    rows = []
    with open(path) as file:
        for line in file:
            parts = line.split()
            if len(parts) != fields:
                raise SystemExit(f"view_optimism: {path}: unexpected line '{line.strip()}'")
            rows.append(parts)
    return rows


def references(args, corner):
    """The port budgets' reference register of each clock, on the view and flat."""
    found = {}
    with open(os.path.join(args.out, f"view_{corner}.log"), errors="replace") as file:
        for line in file:
            match = re.match(r"view_optimism: reference (\S+) (\S+) (-?\d+\.\d)$", line.strip())
            if match:
                found.setdefault(match.group(1), {})["view"] = f"{match.group(2)} at {match.group(3)} ps"
    with open(os.path.join(args.out, f"flat_{corner}", "results.txt"), errors="replace") as file:
        for line in file:
            match = re.match(r"reference (\S+) (\S+) \d+ (-?\d+\.\d) \d+ -?\d+\.\d$", line.strip())
            if match:
                found.setdefault(match.group(1), {})["flat"] = f"{match.group(2)}, top mean {match.group(3)} ps"
    return found


def interface(pin):
    return pin.split("/", 1)[1].split("_", 1)[0]


def summarize(args, allowance):
    """Per interface and check, the view's slack less the flat slack through the same pin."""
    failures = []
    measured = []
    for corner in CORNERS:
        view_rows = read_rows(os.path.join(args.out, f"view_{corner}.txt"), 4)
        if len(view_rows) < len(INSTANCES):
            failures.append(f"{corner}: {len(view_rows)} cluster pins on the view")
        flat_rows = read_rows(os.path.join(args.out, f"flat_{corner}.txt"), 5)
        expected = sum(1 for _, _, setup, hold in view_rows for value in (setup, hold)
                       if number(value) is not None and number(value) < args.threshold)
        if len(flat_rows) != expected:
            failures.append(f"{corner}: {expected} checks below {args.threshold} ps on the view, "
                            f"{len(flat_rows)} timed flat")
        for pin, direction, check, view, flat in flat_rows:
            if number(flat) is None:
                failures.append(f"{corner}: no flat {check} path through {pin}")
                continue
            measured.append((corner, direction, interface(pin), check, pin, float(view), float(flat)))
    if not measured:
        failures.append(f"no cluster pin has a slack below {args.threshold} ps on the view")

    write("Optimism of the cluster's views at the top")
    write()
    write(f"Top        {args.top_build}/final.odb and final.spef, on the cluster's Liberty view of each corner")
    write(f"Flat       {args.top_build}/final.v with {args.cluster_build}/final.v, each with its SPEF")
    write(f"Pins       every cluster pin whose slack on the view is below {args.threshold:g} ps, in mode func")
    write(f"Allowance  setup at the clusters' inputs {allowance:g} ps (flow/top/estimate.tcl); hold none")
    write()
    write("Port budgets' reference register (clock arrival)")
    for corner in CORNERS:
        found = references(args, corner)
        if set(found) != {"clk_join", "clk_fabric"}:
            failures.append(f"{corner}: reference registers found for {sorted(found)}, not clk_join and clk_fabric")
        for clock in sorted(found):
            sides = found[clock]
            if set(sides) != {"view", "flat"}:
                failures.append(f"{corner} {clock}: reference register given only {sorted(sides)}")
                continue
            write(f"{corner:8}{clock:11}view {sides['view']}; flat {sides['flat']}")
    write()
    write("Optimism is the slack on the view less the flat slack of the worst path through the same pin (ps)")
    write(f"{'corner':8}{'check':7}{'direction':10}{'interface':10}{'pins':>6}{'worst':>9}{'mean':>8}"
          f"{'view':>9}{'flat':>9}  allowance")
    groups = {}
    for row in measured:
        groups.setdefault(row[:4], []).append(row)
    uncovered = []
    for key in sorted(groups, key=lambda key: (CORNERS.index(key[0]), key[3], key[1], key[2])):
        corner, direction, name, check = key
        rows = groups[key]
        optimism = [view - flat for *_, view, flat in rows]
        worst = max(optimism)
        lowest_flat = min(flat for *_, flat in rows)
        lowest_view = min(view for *_, view, _ in rows)
        limit = allowance if (check == "setup" and direction == "input") else 0.0
        verdict = "covered" if worst <= limit else f"not covered by {worst - limit:.1f}"
        if worst > limit:
            uncovered.append(key)
        write(f"{corner:8}{check:7}{direction:10}{name:10}{len(rows):6}{worst:9.1f}"
              f"{sum(optimism) / len(optimism):8.1f}{lowest_view:9.1f}{lowest_flat:9.1f}  {verdict}")
    write()
    write("Most optimistic pins")
    for corner, direction, name, check, pin, view, flat in sorted(measured, key=lambda row: row[5] - row[6],
                                                                    reverse=True)[:args.worst]:
        write(f"{corner:8}{check:7}{pin:36}view {view:8.2f}  flat {flat:8.2f}  optimism {view - flat:6.2f}")
    write()
    write(f"{len(uncovered)} of {len(groups)} groups are more optimistic than the flow's allowance")
    return failures


def main():
    parser = argparse.ArgumentParser(description="The cluster's Liberty views against flat timing, pin by pin")
    parser.add_argument("--kit", required=True, help="the top's kit.tcl")
    parser.add_argument("--top-build", required=True, help="the top's build folder, with final.odb, final.v and final.spef")
    parser.add_argument("--cluster-build", required=True, help="the cluster's build folder, with final.v and final.spef")
    parser.add_argument("--cluster-views", required=True, help="folder of join_cluster_slow.lib and join_cluster_fast.lib")
    parser.add_argument("--sdc", required=True, help="the top's functional constraints")
    parser.add_argument("--estimate", default=os.path.join(HERE, "..", "flow", "top", "estimate.tcl"),
                        help="the Tcl that sets cluster_view_setup_optimism")
    parser.add_argument("--threshold", type=float, default=80.0, help="pins with a slack below this on the view, in ps")
    parser.add_argument("--worst", type=int, default=12, help="pins listed")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    inputs = [args.kit, args.sdc, args.estimate,
              os.path.join(args.top_build, "final.odb"), os.path.join(args.top_build, "final.v"),
              os.path.join(args.top_build, "final.spef"), os.path.join(args.cluster_build, "final.v"),
              os.path.join(args.cluster_build, "final.spef")]
    inputs += [os.path.join(args.cluster_views, f"join_cluster_{corner}.lib") for corner in CORNERS]
    missing = [path for path in inputs if not os.path.isfile(path)]
    missing += [f"{tool} on PATH" for tool in ("openroad", "sta") if shutil.which(tool) is None]
    if missing:
        for path in missing:
            print(f"view_optimism: missing {path}", file=sys.stderr)
        print("RESULT FAIL", file=sys.stderr)
        return 1
    allowance = setup_allowance(args.estimate)
    os.makedirs(args.out, exist_ok=True)

    with concurrent.futures.ThreadPoolExecutor(max_workers=len(CORNERS)) as pool:
        failures = [failure for failure in pool.map(lambda corner: corner_run(args, corner), CORNERS) if failure]
    if not failures:
        failures = summarize(args, allowance)
    for failure in failures:
        write(f"failure: {failure}")
    write("RESULT FAIL" if failures else "RESULT DONE")
    with open(os.path.join(args.out, "summary.txt"), "w") as file:
        file.write("\n".join(summary_lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
