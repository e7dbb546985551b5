#!/usr/bin/env python3
# Scan shift simulation of a gate-level netlist

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import threading
import time

sys.dont_write_bytecode = True
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts", "scan_shift"))

from cell_models import generate, physical_only, read_kit
from gate_netlist import read_ansi_ports, read_netlist
from liberty_cells import read_cells
from scan_chains import SCAN_IN_PIN, ChainError, Design

MAX_CHAIN = 400
PATTERN_BITS = 64
COMPILE_TIMEOUT = 900
RUN_TIMEOUT = 900
TESTBENCH = os.path.join(ROOT, "tb", "scan_shift_tb.sv")
SCAN_ENABLE = "scan_enable"
SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"

started = time.time()


def say(message):
    print(f"scan_shift: {message} [{time.time() - started:.0f} s]", flush=True)


def fail(message):
    print(f"scan_shift: FAIL, {message}", flush=True)
    sys.exit(1)


def need_tool(name):
    if shutil.which(name) is None:
        fail(f"{name} is not on PATH")


def need_file(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")


def load(netlists, kit):
    """Read the netlists and the cells they use, and find the top module."""
    modules = {}
    for path in netlists:
        need_file(path)
        say(f"reading {path}")
        try:
            found = read_netlist(path)
        except ValueError as error:
            fail(str(error))
        for name, module in found.items():
            if name in modules:
                fail(f"module {name} is defined twice")
            modules[name] = module
    instantiated = {instance.cell for module in modules.values() for instance in module.instances}
    roots = [name for name, module in modules.items() if module.path == netlists[0] and name not in instantiated]
    if len(roots) != 1:
        fail(f"{netlists[0]} has {len(roots)} top modules")

    macro_files = sorted(glob.glob(os.path.join(ROOT, "sim", "macros", "*.v")))
    if not macro_files:
        fail("no memory models in sim/macros")
    macros = {}
    for path in macro_files:
        macros.update(read_ansi_ports(path))
    wanted = instantiated - set(modules) - set(macros)
    cells = read_cells(kit["TC_NLDM_LIB_FILES"], wanted=wanted)
    design = Design(modules, cells, macros)
    unknown = set(design.unknown_cells()) - set(physical_only(kit["SC_LEF"] + kit["ADDITIONAL_LEFS"]))
    if unknown:
        fail(f"no Liberty, LEF or memory model for {' '.join(sorted(unknown))}")
    return design, roots[0], macro_files


def scan_width(module):
    widths = {}
    for port, direction in ((SCAN_ENABLE, "input"), (SCAN_IN, "input"), (SCAN_OUT, "output")):
        if module.directions.get(port) != direction:
            fail(f"{module.name} has no {direction} {port}")
        widths[port] = module.ranges.get(port)
    if widths[SCAN_IN] is None or widths[SCAN_IN] != widths[SCAN_OUT] or widths[SCAN_IN][1] != 0:
        fail(f"{module.name} needs {SCAN_IN} and {SCAN_OUT} buses of one width, numbered from 0")
    return widths[SCAN_IN][0] + 1


def trace(design, root):
    """Trace every chain from its scan output back to its scan input, with any problems found."""
    module = design.modules[root]
    width = scan_width(module)
    chains = []
    problems = []
    for index in range(width):
        scan_out = f"{SCAN_OUT}[{index}]"
        scan_in = f"{SCAN_IN}[{index}]"
        try:
            chain = design.trace(root, scan_out)
            if chain.start != scan_in:
                raise ChainError(f"{scan_out} is fed from {chain.start}, not from {scan_in}")
            if chain.flops == 0:
                raise ChainError(f"{scan_out} is fed from {scan_in} without a flop")
        except ChainError as error:
            print(f"scan_shift: chain {index} FAIL, {error}", flush=True)
            problems.append(f"chain {index} cannot be traced")
            chains.append(None)
            continue
        parts = ", ".join(f"{name} {flops}" for name, flops in chain.segments)
        verdict = "traced"
        if chain.flops > MAX_CHAIN:
            verdict = f"FAIL, longer than {MAX_CHAIN}"
            problems.append(f"chain {index} has {chain.flops} flops, more than {MAX_CHAIN}")
        polarity = "inverted" if chain.parity else "true"
        print(f"scan_shift: chain {index} {chain.flops} flops {polarity} {verdict}"
              + (f" (through {parts})" if parts else ""), flush=True)
        chains.append(chain)

    # Count the scan flops left off the chains, or shared between them
    members = [member for chain in chains if chain for member in chain.members]
    total = design.scan_flops(root)
    say(f"{root}: {width} chains, {len(members)} flops on them, {total} scan flops in the netlist")
    if len(set(members)) != len(members):
        problems.append(f"flops on more than one chain: {len(members) - len(set(members))}")
    if all(chains) and len(set(members)) != total:
        problems.append(f"scan flops on no chain: {total - len(set(members))}")
    return chains, problems


def write_wrapper(path, module, width):
    with open(os.path.join(ROOT, "design.json")) as handle:
        spec = json.load(handle)
    clocks = {clock["port"] for clock in spec["clocks"]}
    resets = {reset["port"]: reset["active"] for reset in [spec["reset"]] + spec.get("more_resets", [])}
    connections = []
    tied = 0
    for port in module.ports:
        direction = module.directions.get(port)
        port_width = len(module.bits(port))
        if port in clocks:
            value = "clk"
            say(f"{port} is clocked")
        elif port in resets:
            value = "1'b1" if resets[port] == "low" else "1'b0"
            say(f"{port} is held at {value[-1]}, inactive")
        elif port in (SCAN_ENABLE, SCAN_IN, SCAN_OUT):
            value = port
        elif direction == "input":
            value = f"{port_width}'b0"
            tied += 1
        elif direction == "output":
            value = ""
        else:
            fail(f"{module.name} port {port} is {direction}")
        connections.append(f"    .{port}({value})")
    say(f"{tied} other inputs are tied low")
    with open(path, "w") as handle:
        handle.write("// Generated by scripts/scan_shift.py\n\n"
                     "module scan_shift_dut (\n"
                     "  input clk,\n"
                     "  input scan_enable,\n"
                     f"  input [{width - 1}:0] scan_in,\n"
                     f"  output [{width - 1}:0] scan_out\n"
                     ");\n\n"
                     f"  {module.name} netlist (\n" + ",\n".join(connections) + "\n  );\n\nendmodule\n")


def stream(command, log_path, timeout, echo):
    """Run a command, echo its lines as they come and kill it at the timeout."""
    lines = []
    expired = threading.Event()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=ROOT)

        def expire():
            expired.set()
            process.kill()

        timer = threading.Timer(timeout, expire)
        timer.start()
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            if echo:
                print(line, end="", flush=True)
        process.wait()
        timer.cancel()
    if expired.is_set():
        fail(f"{command[0]} timed out after {timeout} s")
    if process.returncode != 0:
        print("\n".join(lines[-20:]))
        fail(f"{command[0]} exited with {process.returncode}, see {log_path}")
    return lines


RESULT = re.compile(r"scan_shift: chain (\d+) (\d+) flops (\d+) bits (\d+) mismatches (\d+) unknown (PASS|FAIL)$")
KNOWN = [
    re.compile(r"scan_shift: shifting \d+ cycles through \d+ chains$"),
    re.compile(r"scan_shift: cycle \d+ of \d+$"),
    re.compile(r"scan_shift: chain \d+ FAIL at cycle \d+, scan_out is \w+(, expected \w+)?$"),
    re.compile(r"scan_shift: (PASS|FAIL), .*$"),
    re.compile(r"\S+: \$finish called at \d+ \(\w+\)$"),
    RESULT,
]


def prepare_models(args, kit):
    if args.models:
        need_file(args.models)
        say(f"using the cell models in {args.models}")
        return args.models
    say("writing the cell models")
    models = os.path.join(args.out, "cells.v")
    counts = generate(kit, models, os.path.join(args.out, "cells.log"))
    say(f"{counts[0]} Liberty cells with {counts[1]} flops rewritten, {counts[2]} clock gates "
        f"and {counts[3]} physical-only cells modelled")
    return models


def simulate(out_dir, netlists, module, chains, models, macro_files):
    """Build and run the bench, true when every chain returns its pattern."""
    width = len(chains)
    table = os.path.join(out_dir, "chains.txt")
    with open(table, "w") as handle:
        for index, chain in enumerate(chains):
            handle.write(f"{index} {chain.flops} {chain.parity}\n")
    wrapper = os.path.join(out_dir, "scan_shift_dut.v")
    write_wrapper(wrapper, module, width)

    # Shift the longest chain plus the compared pattern
    cycles = max(chain.flops for chain in chains) + PATTERN_BITS
    image = os.path.join(out_dir, "sim.vvp")
    command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", image,
               f"-Pscan_shift_tb.CHAINS={width}", f"-Pscan_shift_tb.CYCLES={cycles}",
               TESTBENCH, wrapper, models] + macro_files + list(netlists)
    say("compiling with iverilog")
    stream(command, os.path.join(out_dir, "compile.log"), COMPILE_TIMEOUT, False)

    say(f"simulating {cycles} cycles with vvp")
    lines = stream(["vvp", "-n", image, f"+chains={table}"], os.path.join(out_dir, "sim.log"), RUN_TIMEOUT, True)

    # Read the verdicts, and refuse any line the bench does not write
    unparsed = [line for line in lines if not any(pattern.match(line) for pattern in KNOWN)]
    if unparsed:
        fail(f"unparsed simulator output: {unparsed[0]}")
    results = {}
    for line in lines:
        match = RESULT.match(line)
        if match:
            index, flops, verdict = int(match.group(1)), int(match.group(2)), match.group(6)
            if index >= width or flops != chains[index].flops:
                fail(f"chain {index} was simulated with {flops} flops, traced with {chains[index].flops}")
            results[index] = verdict == "PASS"
    if sorted(results) != list(range(width)):
        fail(f"the bench reported {len(results)} of {width} chains")
    summary = [line for line in lines if re.match(r"scan_shift: (PASS|FAIL), ", line)]
    if len(summary) != 1 or summary[0].startswith("scan_shift: PASS") != all(results.values()):
        fail("the bench summary does not match its chain verdicts")
    return results


def check(args, kit):
    design, root, macro_files = load([args.netlist] + args.link, kit)
    chains, problems = trace(design, root)
    if not all(chains):
        fail(", ".join(problems))
    models = prepare_models(args, kit)
    results = simulate(args.out, [args.netlist] + args.link, design.modules[root], chains, models, macro_files)
    if problems:
        fail(", ".join(problems))
    if not all(results.values()):
        fail(f"{list(results.values()).count(False)} chains of {root} did not return their pattern")
    print(f"scan_shift: PASS, {root}, {len(chains)} chains returned their pattern", flush=True)


def break_chain(source, target, instance, net):
    """Copy a netlist with the scan input pin of one instance moved to another net."""
    with open(source) as handle:
        text = handle.read()
    start = re.search(r"\s" + re.escape(instance) + r"\s*\(", text)
    if not start:
        fail(f"self-test cannot find {instance} in {source}")
    end = text.index(";", start.end())
    pin = re.compile(r"\." + SCAN_IN_PIN + r"\s*\([^()]*\)")
    body, count = pin.subn(f".{SCAN_IN_PIN}({net})", text[start.end():end])
    if count != 1:
        fail(f"self-test cannot find the scan input of {instance}")
    with open(target, "w") as handle:
        handle.write(text[:start.end()] + body + text[end:])


def self_test(args, kit):
    if args.link:
        fail("the self-test runs on a netlist without submodules")
    design, root, macro_files = load([args.netlist], kit)
    chains, problems = trace(design, root)
    if problems:
        fail(f"the self-test needs a netlist that passes the trace, {', '.join(problems)}")

    # Pick a flop in the middle of the first chain
    module = design.modules[root]
    flops = chains[0].cells
    victim = flops[len(flops) // 2]
    feeder = flops[len(flops) // 2 - 1]
    say(f"breaking chain 0 at {victim.name}, flop {len(flops) - len(flops) // 2} of {len(flops)}")

    # Cut the scan input, then bypass the flop, and simulate both against the intact chain table
    models = prepare_models(args, kit)
    cases = [("cut", victim.name, "", "its scan input left open"),
             ("bypass", feeder.name, victim.pins[SCAN_IN_PIN][0], "the flop bypassed")]
    for case, instance, net, description in cases:
        out_dir = os.path.join(args.out, case)
        os.makedirs(out_dir, exist_ok=True)
        broken_netlist = os.path.join(out_dir, "broken.v")
        break_chain(args.netlist, broken_netlist, instance, net)
        say(f"self-test {case}: {victim.name} with {description}, in {broken_netlist}")
        results = simulate(out_dir, [broken_netlist], module, chains, models, macro_files)
        if results[0] or not all(results[index] for index in range(1, len(chains))):
            fail(f"self-test {case}: chain 0 must fail and every other chain pass")
        say(f"self-test {case}: chain 0 failed as it must, the other chains passed")
        copy, _, _ = load([broken_netlist], kit)
        _, copy_problems = trace(copy, root)
        if not copy_problems:
            fail(f"self-test {case}: the tracer accepts the broken copy")
        say(f"self-test {case}: the tracer rejects the copy too, {', '.join(copy_problems)}")
    print("scan_shift: self-test PASS, every broken copy failed", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a gate-level netlist")
    parser.add_argument("--netlist", required=True, help="gate-level netlist of the design")
    parser.add_argument("--link", action="append", default=[], help="netlist of a hardened submodule")
    parser.add_argument("--kit", required=True, help="kit.tcl with the Liberty and LEF files")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--models", help="cell models from scan_shift/cell_models.py, written here when left out")
    parser.add_argument("--self-test", action="store_true", help="break one chain, which must fail")
    args = parser.parse_args()

    for tool in ("iverilog", "vvp", "yosys"):
        need_tool(tool)
    for path in (args.kit, TESTBENCH, os.path.join(ROOT, "design.json")):
        need_file(path)
    kit = read_kit(args.kit)
    for path in kit["TC_NLDM_LIB_FILES"] + kit["SC_LEF"] + kit["ADDITIONAL_LEFS"]:
        need_file(path)
    os.makedirs(args.out, exist_ok=True)
    if args.self_test:
        self_test(args, kit)
    else:
        check(args, kit)


if __name__ == "__main__":
    main()
