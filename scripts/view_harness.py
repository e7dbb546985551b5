#!/usr/bin/env python3
# Hand-off views against their netlists, port by port

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time

SESSION = os.path.join(os.path.dirname(os.path.abspath(__file__)), "view_harness.tcl")
CORNERS = ("slow", "typical", "fast")
CHECKS = (("setup", 2), ("hold", 3))

started = time.time()
summary_lines = []


def say(message):
    print(f"view_harness: {message} [{time.time() - started:.0f} s]", flush=True)


def write(line=""):
    summary_lines.append(line)
    print(line, flush=True)


def port_declarations(netlist, design):
    """The port declarations of one module of a netlist, and the port bits that its body uses."""
    declarations = []
    body = []
    inside = False
    with open(netlist) as file:
        for line in file:
            if not inside:
                inside = re.match(rf"\s*module\s+{re.escape(design)}\b", line) is not None
                continue
            if re.match(r"\s*endmodule\b", line):
                break
            match = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", line)
            if match:
                declarations.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
            elif re.search(r"[.(]", line):
                body.append(line)
    names = {name for _, _, name in declarations}
    used = set()
    for line in body:
        for name, bit in re.findall(r"\b(\w+)(\[\d+\])?", line):
            if name in names:
                used.add(name + bit)
    return declarations, used


def write_harness(path, design, declarations):
    names = [name for _, _, name in declarations]
    lines = [f"module harness ({', '.join(names)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in declarations]
    lines.append(f"  {design} u_engine (")
    lines.append(",\n".join(f"    .{name}({name})" for name in names))
    lines.append("  );")
    lines.append("endmodule")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def run_session(args, harness, side, corner):
    out = os.path.join(args.out, f"{side}_{corner}")
    for suffix in (".txt", ".sdc", ".log", ".annotation.rpt"):
        if os.path.exists(out + suffix):
            os.remove(out + suffix)
    env = dict(os.environ, HARNESS_KIT=args.kit, HARNESS_SIDE=side, HARNESS_CORNER=corner, HARNESS_OUT=out,
               HARNESS_DESIGN=args.design, HARNESS_VERILOG=harness, HARNESS_SDC=args.sdc,
               HARNESS_VIEW=os.path.join(args.views, f"{args.design}_{corner}.lib"),
               HARNESS_NETLIST=args.netlist, HARNESS_SPEF=args.spef,
               HARNESS_BLOCK_NETLIST=args.block_netlist, HARNESS_BLOCK_SPEF=args.block_spef,
               HARNESS_INSTANCES=" ".join(args.instances))
    label = f"{side} {corner}"
    say(f"{label}: started, log in {out}.log")
    with open(out + ".log", "w") as log:
        try:
            code = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", SESSION],
                                  env=env, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            return f"{label}: ran past the time-out of {args.timeout} s"
    with open(out + ".log", errors="replace") as log:
        errors = [line.strip() for line in log if line.startswith("Error")]
    if code != 0 or errors:
        return f"{label}: exited with {code}" + (f", {errors[0]}" if errors else "")
    say(f"{label}: finished")
    return None


def read_ports(path):
    ports = {}
    with open(path) as file:
        for line in file:
            parts = line.split()
            if len(parts) != 4 or parts[1] not in ("input", "output"):
                raise SystemExit(f"view_harness: {path}: unexpected line '{line.strip()}'")
            ports[parts[0]] = parts
    return ports


def value(text):
    return None if text == "none" else float(text)


def summarize(args, used):
    failures = []
    write(f"{args.design}: Liberty views against the netlists, port by port")
    write()
    write(f"View       {args.views}/{args.design}_CORNER.lib in a harness")
    write(f"Netlist    {args.netlist} with {args.spef}" +
          (f", and {args.block_netlist} with {args.block_spef} in {' '.join(args.instances)}" if args.instances else ""))
    write(f"Budgets    {args.sdc}, each port's budget counted from its clock's edge at the port")
    write()
    write("Optimism is the view's slack less the netlist's at the same port (ps); view and netlist are")
    write("the group's lowest slack on each side")
    write(f"{'corner':9}{'check':7}{'ports':16}{'count':>6}{'worst':>9}{'mean':>8}{'view':>10}{'netlist':>10}  worst port")
    one_sided = []
    measured = []
    annotation = []
    unused = set()
    for corner in args.corners:
        with open(os.path.join(args.out, f"netlist_{corner}.annotation.rpt")) as file:
            counts = re.findall(r"^Found (\d+) (unannotated|partially unannotated) drivers", file.read(), re.M)
        if len(counts) != 2:
            failures.append(f"{corner}: the netlist's annotation report holds {len(counts)} counts, not 2")
        annotation.append(f"{corner} " + ", ".join(f"{count} {kind}" for count, kind in counts))
        view = read_ports(os.path.join(args.out, f"view_{corner}.txt"))
        netlist = read_ports(os.path.join(args.out, f"netlist_{corner}.txt"))
        if set(view) != set(netlist):
            failures.append(f"{corner}: the view and the netlist have different ports "
                            f"({len(set(view) ^ set(netlist))} differ)")
            continue
        for check, index in CHECKS:
            pairs = []
            for name in sorted(view):
                view_slack = value(view[name][index])
                netlist_slack = value(netlist[name][index])
                if view_slack is None and netlist_slack is None:
                    continue
                if name not in used and name.split("[")[0] not in used:
                    unused.add(name)
                    continue
                if view_slack is None or netlist_slack is None:
                    one_sided.append((corner, check, name, "view" if netlist_slack is None else "netlist"))
                    continue
                pairs.append((view_slack - netlist_slack, name, view_slack, netlist_slack))
            if not pairs:
                failures.append(f"{corner}: no port has {check} slack on both sides")
                continue
            groups = {"all": pairs}
            for pair in pairs:
                groups.setdefault(pair[1].split("[")[0], []).append(pair)
            for group, rows in groups.items():
                worst = max(rows)
                mean = sum(row[0] for row in rows) / len(rows)
                write(f"{corner:9}{check:7}{group:16}{len(rows):6}{worst[0]:9.1f}{mean:8.1f}"
                      f"{min(row[2] for row in rows):10.1f}{min(row[3] for row in rows):10.1f}  {worst[1]}")
            measured += [(corner, check) + pair for pair in pairs]
    write()
    write("Most optimistic ports")
    for corner, check, optimism, name, view_slack, netlist_slack in sorted(measured, key=lambda row: row[2],
                                                                         reverse=True)[:args.worst]:
        write(f"  {corner:8}{check:7}{name:24}view {view_slack:9.2f}  netlist {netlist_slack:9.2f}  "
              f"optimism {optimism:7.2f}")
    write()
    write("Drivers without parasitics in the netlist: " + "; ".join(annotation))
    write("(the tree's dummy loads and the ties have no net; the nets of the ports are partial, since the")
    write("harness side of each has no wire on either side)")
    groups = {}
    for name in sorted(unused):
        groups.setdefault(name.split("[")[0], []).append(name)
    write(f"Ports that the netlist leaves unconnected, left out: {len(unused)}" +
          "".join(f"; {len(names)} of {group}" for group, names in groups.items()))
    write(f"Ports timed on one side only: {len(one_sided)}")
    counts = {}
    for corner, check, name, timed in one_sided:
        key = (corner, check, name.split("[")[0], timed)
        counts.setdefault(key, []).append(name)
    for (corner, check, group, timed), names in sorted(counts.items()):
        write(f"  {corner:8}{check:7}{group:16}{len(names):5} timed by the {timed} alone, e.g. {names[0]}")
    if one_sided:
        failures.append(f"{len(one_sided)} port checks are timed on one side only")
    return failures


def main():
    parser = argparse.ArgumentParser(description="A level's Liberty views against its netlist, in a harness")
    parser.add_argument("--kit", required=True, help="the level's kit.tcl")
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--block-netlist", default="")
    parser.add_argument("--block-spef", default="")
    parser.add_argument("--instances", nargs="*", default=[], help="instances of the block, under the design")
    parser.add_argument("--views", required=True, help="folder of DESIGN_CORNER.lib")
    parser.add_argument("--sdc", required=True, help="the level's functional constraints")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--worst", type=int, default=10, help="ports listed")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.instances and not (args.block_netlist and args.block_spef):
        parser.error("--instances needs --block-netlist and --block-spef")

    inputs = [args.kit, args.netlist, args.spef, args.sdc]
    inputs += [os.path.join(args.views, f"{args.design}_{corner}.lib") for corner in args.corners]
    if args.instances:
        inputs += [args.block_netlist, args.block_spef]
    missing = [path for path in inputs if not os.path.isfile(path)]
    if shutil.which("sta") is None:
        missing.append("sta on PATH")
    if missing:
        for path in missing:
            print(f"view_harness: missing {path}", file=sys.stderr)
        print("RESULT FAIL", file=sys.stderr)
        return 1
    os.makedirs(args.out, exist_ok=True)
    declarations, used = port_declarations(args.netlist, args.design)
    if not declarations:
        print(f"view_harness: {args.netlist} declares no port of module {args.design}", file=sys.stderr)
        print("RESULT FAIL", file=sys.stderr)
        return 1
    harness = os.path.join(args.out, "harness.v")
    write_harness(harness, args.design, declarations)
    say(f"harness of {args.design} with {len(declarations)} port declarations in {harness}")

    tasks = [(side, corner) for corner in args.corners for side in ("view", "netlist")]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        failures = [failure for failure in pool.map(lambda task: run_session(args, harness, *task), tasks) if failure]
    if not failures:
        failures = summarize(args, used)
    for failure in failures:
        write(f"failure: {failure}")
    write("RESULT FAIL" if failures else "RESULT DONE")
    with open(os.path.join(args.out, "summary.txt"), "w") as file:
        file.write("\n".join(summary_lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
