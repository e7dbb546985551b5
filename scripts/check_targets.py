#!/usr/bin/env python3
"""Merge-join target check"""

import argparse
import fnmatch
import os
import re
import subprocess
import sys

# Run under OpenROAD's Python, which has the database module
try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_init", "-threads", "4", "-exit",
                           os.path.abspath(__file__)] + sys.argv[1:])

# Targets of the specification
# The outline's width moves in 0.432 um steps, about 0.15 point of utilization each, so the
# cluster can always be sized to within one point of its target.
LIMITS = {
    "utilization_pct": 54.0,
    "utilization_tolerance": 1.0,
    "channel_um": 12.0,
    "slvt_pct": 32.0,
    "chain_flops": 400,
    "placed_cells": 117000,
    "placed_cells_tolerance_pct": 5.0,
    "die_aspect": 1.5,
    "die_aspect_tolerance_pct": 5.0,
    "clusters": 4,
    "top_macros": {"fakeram_256x128": 8, "fakeram7_128x64": 1},
    "cluster_macros": {"fakeregfile_128x64": 4},
    "macros": 25,
    "never_last": "*meta_stage*",
}

# Limits that --limit may tighten, never loosen
TIGHTENABLE = ("utilization_tolerance", "channel_um", "slvt_pct", "chain_flops", "placed_cells_tolerance_pct",
               "die_aspect_tolerance_pct")

# Cell classes of the count
COUNTED = ("CORE", "CORE_TIEHIGH", "CORE_TIELOW")
LEFT_OUT = {"CORE_SPACER": "fill and decap", "CORE_WELLTAP": "tap"}
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
TRANSPARENT = re.compile(r"(BUF|INV|HB)")
VERDICT = re.compile(r"^check_targets: (\S+)\s+(PASS|FAIL)  (.*)$")

TIMEOUT_S = 900
results = []
report = None


def note(text):
    print(f"check_targets: {text}", flush=True)
    if report:
        report.write(f"check_targets: {text}\n")
        report.flush()


def verdict(name, passed, detail):
    note(f"{name:<20} {'PASS' if passed else 'FAIL'}  {detail}")
    results.append((name, passed))


def read_block(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise FileNotFoundError(f"{path} is missing or empty")
    db = odb.read_db(odb.dbDatabase.create(), path)
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        raise RuntimeError(f"{path} holds no block")
    return db.getChip().getBlock()


def apply_limits(overrides):
    limits = dict(LIMITS)
    for item in overrides:
        key, _, value = item.partition("=")
        if key not in TIGHTENABLE:
            raise ValueError(f"{key} is not a limit that can be tightened ({', '.join(TIGHTENABLE)})")
        number = type(LIMITS[key])(value)
        if number > LIMITS[key]:
            raise ValueError(f"{key}={value} would loosen the limit of {LIMITS[key]}")
        limits[key] = number
        note(f"{key} tightened to {number}")
    return limits


def cell_census(block):
    """Placed cells by class, area and threshold flavour."""
    dbu = block.getDbUnitsPerMicron()
    census = {"cells": 0, "slvt": 0, "unplaced": 0, "cell_area": 0.0, "tap_area": 0.0,
              "macro_area": 0.0, "macros": {}, "left_out": {}, "unknown": set()}
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            census["macros"].setdefault(master.getName(), []).append(inst)
            census["macro_area"] += area
        elif kind in LEFT_OUT:
            census["left_out"][kind] = census["left_out"].get(kind, 0) + 1
            if kind == "CORE_WELLTAP":
                census["tap_area"] += area
        elif kind in COUNTED:
            if not inst.isPlaced():
                census["unplaced"] += 1
                continue
            flavour = FLAVOUR.search(master.getName())
            if not flavour:
                census["unknown"].add(master.getName())
                continue
            census["cells"] += 1
            census["slvt"] += flavour.group(1) == "SL"
            census["cell_area"] += area
        else:
            census["unknown"].add(f"{master.getName()} ({kind})")
    if census["unknown"]:
        raise ValueError(f"unrecognised cells {sorted(census['unknown'])[:4]}")
    if census["cells"] == 0:
        raise ValueError("no placed standard cells")
    return census


def census_note(level, census):
    left_out = ", ".join(f"{count} {LEFT_OUT[kind]}" for kind, count in sorted(census["left_out"].items()))
    note(f"{level}: {census['cells']} placed cells of class {', '.join(COUNTED)}; "
         f"left out {left_out or 'nothing'}; {census['unplaced']} unplaced")


def check_utilization(cluster, census, limits):
    """Cells, taps and macros over the core, the measure by which the outline was sized."""
    core = cluster.getCoreArea()
    dbu = cluster.getDbUnitsPerMicron()
    core_area = core.dx() * core.dy() / dbu / dbu
    used = census["cell_area"] + census["tap_area"] + census["macro_area"]
    utilization = 100.0 * used / core_area
    cells_only = 100.0 * (census["cell_area"] + census["tap_area"]) / (core_area - census["macro_area"])
    target, tolerance = limits["utilization_pct"], limits["utilization_tolerance"]
    verdict("cluster_utilization", abs(utilization - target) <= tolerance,
            f"{utilization:.2f}% (cells {census['cell_area']:.1f} + taps {census['tap_area']:.1f} + "
            f"macros {census['macro_area']:.1f} um2 over core {core_area:.1f} um2; cells and taps over "
            f"the core outside the macros {cells_only:.1f}%), limit {target:g}% +- {tolerance:g}")


def crosses(box, area):
    return box.xMin() < area[2] and box.xMax() > area[0] and box.yMin() < area[3] and box.yMax() > area[1]


def check_channels(top, cluster_master, limits):
    dbu = top.getDbUnitsPerMicron()
    clusters = [inst for inst in top.getInsts() if inst.getMaster().getName() == cluster_master]
    memories = [inst.getBBox() for inst in top.getInsts()
                if inst.getMaster().isBlock() and inst.getMaster().getName() != cluster_master]
    limit = round(limits["channel_um"] * dbu)
    channels, spines, overlapping = [], [], []
    for first in range(len(clusters)):
        for second in range(first + 1, len(clusters)):
            a, b = clusters[first].getBBox(), clusters[second].getBBox()
            pair = f"{clusters[first].getName()}-{clusters[second].getName()}"

            # Find the gap between facing edges
            if min(a.yMax(), b.yMax()) > max(a.yMin(), b.yMin()):
                gap = max(b.xMin() - a.xMax(), a.xMin() - b.xMax())
                between = (min(a.xMax(), b.xMax()), max(a.yMin(), b.yMin()),
                           max(a.xMin(), b.xMin()), min(a.yMax(), b.yMax()))
                direction = "east-west gap"
            elif min(a.xMax(), b.xMax()) > max(a.xMin(), b.xMin()):
                gap = max(b.yMin() - a.yMax(), a.yMin() - b.yMax())
                between = (max(a.xMin(), b.xMin()), min(a.yMax(), b.yMax()),
                           min(a.xMax(), b.xMax()), max(a.yMin(), b.yMin()))
                direction = "north-south gap"
            else:
                continue
            if gap <= 0:
                overlapping.append(pair)
                continue

            # Skip pairs with a third cluster between them
            if any(crosses(clusters[third].getBBox(), between)
                   for third in range(len(clusters)) if third not in (first, second)):
                continue

            # A gap that holds memories is the spine, not a channel
            inside = [box for box in memories if crosses(box, between)]
            if inside:
                spines.append(f"{pair} {direction} {gap / dbu:.3f} um with {len(inside)} macros")
            else:
                channels.append((gap, f"{pair} {direction} {gap / dbu:.3f} um"))
    for text in spines:
        note(f"spine, not a channel: {text}")
    widest = max(gap for gap, _ in channels) if channels else 0
    passed = len(clusters) == limits["clusters"] and bool(channels) and not overlapping and widest <= limit
    verdict("channels", passed,
            f"{len(clusters)} clusters, {len(channels)} channels, widest {widest / dbu:.3f} um "
            f"[{'; '.join(text for _, text in channels)}], {len(overlapping)} overlapping, "
            f"limit {limits['channel_um']:g} um")


def check_slvt(name, slvt, cells, limits):
    share = 100.0 * slvt / cells
    verdict(name, share <= limits["slvt_pct"], f"{share:.2f}% ({slvt} of {cells} cells), limit {limits['slvt_pct']:g}%")


def scan_next(net, out_port, cluster_master):
    """Scan inputs and the scan output reached from a net, through buffers and inverters."""
    loads, reaches_out, pending, visited = [], False, [net], set()
    while pending:
        net = pending.pop()
        if net is None or net.getId() in visited:
            continue
        visited.add(net.getId())
        reaches_out = reaches_out or any(bterm.getName() == out_port for bterm in net.getBTerms())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if pin == "SI":
                loads.append((inst, None))
            elif master == cluster_master and pin.startswith("scan_in["):
                loads.append((inst, pin))
            elif TRANSPARENT.match(master):
                pending += [output.getNet() for output in inst.getITerms() if output.isOutputSignal()]
    return loads, reaches_out


def trace_chains(block, cluster_master=None, inner=None):
    """Flops from each scan_in[k] to scan_out[k], with the last flop, through hardened blocks."""
    chains = {}
    for term in block.getBTerms():
        port = term.getName()
        if not port.startswith("scan_in["):
            continue
        out_port = "scan_out" + port[len("scan_in"):]
        net, flops, last, error, seen = term.getNet(), 0, None, None, set()
        while error is None:
            loads, reaches_out = scan_next(net, out_port, cluster_master)
            if reaches_out and not loads:
                break
            if len(loads) != 1 or reaches_out:
                error = f"{len(loads)} scan inputs after {last or port}{' and the scan output' if reaches_out else ''}"
                break
            inst, pin = loads[0]
            key = (inst.getName(), pin)
            if key in seen:
                error = f"loop at {inst.getName()}"
                break
            seen.add(key)
            if pin is None:
                flops += 1
                last = inst.getName()
                output = inst.findITerm("QN")
                if output is None:
                    error = f"{last} has no QN"
                    break
                net = output.getNet()
                continue

            # Step through the hardened block's own chain
            inner_flops, inner_last, inner_error = inner.get(pin, (0, None, f"no chain {pin} inside"))
            if inner_error:
                error = f"{inst.getName()}/{pin}: {inner_error}"
                break
            flops += inner_flops
            last = f"{inst.getName()}/{inner_last}"
            output = inst.findITerm("scan_out" + pin[len("scan_in"):])
            net = output.getNet() if output else None
        if error is None and flops == 0:
            error = "no flops"
        chains[port] = (flops, last, error)
    return chains


def check_scan(name, chains, limits):
    broken = [f"{port}: {error}" for port, (_, _, error) in chains.items() if error]
    ends = [f"{port} ends on {last}" for port, (_, last, error) in chains.items()
            if not error and fnmatch.fnmatchcase(last.split("/")[-1], limits["never_last"])]
    lengths = sorted((flops, port) for port, (flops, _, error) in chains.items() if not error)
    longest = lengths[-1] if lengths else (0, "none")
    shortest = lengths[0] if lengths else (0, "none")
    verdict(name, bool(chains) and not broken and not ends and longest[0] <= limits["chain_flops"],
            f"{len(chains)} chains, longest {longest[0]} ({longest[1]}), shortest {shortest[0]} ({shortest[1]}), "
            f"{len(broken)} broken{' ' + '; '.join(broken[:3]) if broken else ''}, "
            f"{len(ends)} ending on {limits['never_last']}{' ' + '; '.join(ends[:3]) if ends else ''}, "
            f"limit {limits['chain_flops']} flops")


def check_cells(top, cluster, clusters, limits):
    total = top["cells"] + clusters * cluster["cells"]
    ratio = total / limits["placed_cells"]
    tolerance = limits["placed_cells_tolerance_pct"]
    verdict("placed_cells", abs(ratio - 1.0) * 100.0 <= tolerance,
            f"{total} ({top['cells']} + {clusters} x {cluster['cells']}), {ratio:.3f} of "
            f"{limits['placed_cells']}, limit +- {tolerance:g}%")


def check_die(top, limits):
    """The die's long side over its short side, against the rectangle of about 3:2."""
    die = top.getDieArea()
    dbu = top.getDbUnitsPerMicron()
    width, height = die.dx() / dbu, die.dy() / dbu
    if width <= 0 or height <= 0:
        raise ValueError(f"die of {width} x {height} um")
    aspect = max(width, height) / min(width, height)
    off = abs(aspect / limits["die_aspect"] - 1.0) * 100.0
    tolerance = limits["die_aspect_tolerance_pct"]
    verdict("die_shape", off <= tolerance,
            f"{width:.3f} x {height:.3f} um, {aspect:.3f}:1, {off:.1f}% from {limits['die_aspect']:g}:1, "
            f"limit +- {tolerance:g}%")


def macro_list(counts):
    return " + ".join(f"{count} {master}" for master, count in sorted(counts.items())) or "none"


def check_macros(top, cluster, cluster_master, limits):
    clusters = len(top["macros"].get(cluster_master, []))
    top_srams = {master: len(insts) for master, insts in top["macros"].items() if master != cluster_master}
    cluster_srams = {master: len(insts) for master, insts in cluster["macros"].items()}
    total = sum(top_srams.values()) + clusters * sum(cluster_srams.values())
    passed = (top_srams == limits["top_macros"] and cluster_srams == limits["cluster_macros"]
              and clusters == limits["clusters"] and total == limits["macros"])
    verdict("macros", passed,
            f"{total} ({macro_list(top_srams)} at the top, {clusters} x ({macro_list(cluster_srams)})), "
            f"limit {limits['macros']} ({macro_list(limits['top_macros'])}, "
            f"{limits['clusters']} x ({macro_list(limits['cluster_macros'])}))")


def run_checks(args):
    try:
        limits = apply_limits(args.limit)
    except ValueError as error:
        verdict("limits", False, str(error))
        return

    # Read both levels and count their cells
    blocks, censuses = {}, {}
    for level, path in (("top", args.top), ("cluster", args.cluster)):
        note(f"reading the {level} from {path}")
        try:
            blocks[level] = read_block(path)
            censuses[level] = cell_census(blocks[level])
            verdict(f"database_{level}", True, f"{path}, block {blocks[level].getName()}")
            census_note(level, censuses[level])
        except Exception as error:
            verdict(f"database_{level}", False, f"cannot read or count {path}: {error}")
    top, cluster = blocks.get("top"), blocks.get("cluster")
    top_cells, cluster_cells = censuses.get("top"), censuses.get("cluster")
    cluster_master = cluster.getName() if cluster else None
    clusters = len(top_cells["macros"].get(cluster_master, [])) if top_cells and cluster else 0
    inner = {}

    def trace_cluster():
        inner.update(trace_chains(cluster))
        check_scan("scan_cluster", inner, limits)

    def slvt_whole():
        check_slvt("slvt_whole", top_cells["slvt"] + clusters * cluster_cells["slvt"],
                   top_cells["cells"] + clusters * cluster_cells["cells"], limits)

    # Run each target whose levels were read, the cluster's chains before the top's
    steps = [
        ("cluster_utilization", ("cluster",), lambda: check_utilization(cluster, cluster_cells, limits)),
        ("channels", ("top", "cluster"), lambda: check_channels(top, cluster_master, limits)),
        ("slvt_cluster", ("cluster",),
         lambda: check_slvt("slvt_cluster", cluster_cells["slvt"], cluster_cells["cells"], limits)),
        ("slvt_top", ("top",), lambda: check_slvt("slvt_top", top_cells["slvt"], top_cells["cells"], limits)),
        ("slvt_whole", ("top", "cluster"), slvt_whole),
        ("placed_cells", ("top", "cluster"), lambda: check_cells(top_cells, cluster_cells, clusters, limits)),
        ("macros", ("top", "cluster"), lambda: check_macros(top_cells, cluster_cells, cluster_master, limits)),
        ("die_shape", ("top",), lambda: check_die(top, limits)),
        ("scan_cluster", ("cluster",), trace_cluster),
        ("scan_top", ("top", "cluster"),
         lambda: check_scan("scan_top", trace_chains(top, cluster_master, inner), limits)),
    ]
    for name, levels, step in steps:
        missing = [level for level in levels if level not in censuses]
        if missing:
            verdict(name, False, f"not measured, no {' or '.join(missing)} database")
            continue
        try:
            step()
        except Exception as error:
            verdict(name, False, f"could not run: {error!r}")


def run_self(arguments):
    command = ["openroad", "-python", "-no_init", "-threads", "4", "-exit", os.path.abspath(__file__)] + arguments
    try:
        done = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        return None, {}
    found = {}
    for line in done.stdout.splitlines():
        match = VERDICT.match(line)
        if match:
            found[match.group(1)] = (match.group(2), match.group(3))
    return done.returncode, found


def edit_copy(source, target, edit):
    block = read_block(source)
    note = edit(block)
    odb.write_db(block.getDataBase(), target)
    return note


def set_channel(block, cluster_master, width_um):
    dbu = block.getDbUnitsPerMicron()
    clusters = [inst for inst in block.getInsts() if inst.getMaster().getName() == cluster_master]
    east = max(inst.getBBox().xMin() for inst in clusters)
    west = max(inst.getBBox().xMax() for inst in clusters if inst.getBBox().xMin() < east)
    shift = west + round(width_um * dbu) - east
    for inst in clusters:
        if inst.getBBox().xMin() == east:
            x, y = inst.getLocation()
            inst.setPlacementStatus("PLACED")
            inst.setLocation(x + shift, y)
    return f"east clusters moved {shift / dbu:+.3f} um for a {width_um:g} um channel"


def end_on_synchronizer(block, cluster_master):
    chains = trace_chains(block, cluster_master, {})
    spine = [(port, last) for port, (_, last, error) in chains.items() if last and "/" not in last and not error]
    port, last = sorted(spine)[0]
    block.findInst(last).rename(last + "_meta_stage")
    return f"{last} at the end of {port} renamed"


def join_chains(block):
    chains = trace_chains(block)
    first, second = "scan_in[0]", "scan_in[1]"
    tail = block.findInst(chains[first][1]).findITerm("QN").getNet()
    loads, _ = scan_next(block.findBTerm(second).getNet(), None, None)
    head = loads[0][0].findITerm("SI")
    head.disconnect()
    head.connect(tail)
    out_port = block.findBTerm("scan_out[0]")
    out_port.disconnect()
    out_port.connect(block.findInst(chains[second][1]).findITerm("QN").getNet())
    return f"chain {second} appended to {first} ({chains[first][0]} + {chains[second][0]} flops)"


def remove_macros(block, master, count):
    doomed = [inst for inst in block.getInsts() if inst.getMaster().getName() == master][:count]
    for inst in doomed:
        odb.dbInst_destroy(inst)
    return f"{len(doomed)} {master} removed"


def set_die(block, aspect):
    """Keep the die's width and origin, and give it the height of the aspect asked."""
    die = block.getDieArea()
    height = round(die.dx() / aspect)
    block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax(), die.yMin() + height))
    return f"die {die.dx()} x {die.dy()} dbu made {die.dx()} x {height} dbu"


def self_test(args):
    scratch = args.scratch
    os.makedirs(scratch, exist_ok=True)
    top, cluster = args.top, args.cluster
    cluster_master = read_block(cluster).getName()
    top_memory = max(LIMITS["top_macros"], key=LIMITS["top_macros"].get)
    lane_memory = max(LIMITS["cluster_macros"], key=LIMITS["cluster_macros"].get)

    # Write the bad copies
    copies = {
        "wide.odb": (top, lambda block: set_channel(block, cluster_master, LIMITS["channel_um"] + 2.0)),
        "exact.odb": (top, lambda block: set_channel(block, cluster_master, LIMITS["channel_um"])),
        "synchronizer.odb": (top, lambda block: end_on_synchronizer(block, cluster_master)),
        "no_bank.odb": (top, lambda block: remove_macros(block, top_memory, 1)),
        "die_3_2.odb": (top, lambda block: set_die(block, 1.5)),
        "die_6_5.odb": (top, lambda block: set_die(block, 1.2)),
        "joined.odb": (cluster, join_chains),
        "no_memories.odb": (cluster, lambda block: remove_macros(block, lane_memory, None)),
    }
    for name, (source, edit) in copies.items():
        path = os.path.join(scratch, name)
        print(f"self-test: writing {path}", flush=True)
        try:
            print(f"self-test: {name}: {edit_copy(source, path, edit)}", flush=True)
        except Exception as error:
            print(f"self-test: FAIL, cannot write {path}: {error!r}", flush=True)
            sys.exit(1)

    # Cut a database short
    truncated = os.path.join(scratch, "truncated.odb")
    with open(cluster, "rb") as whole, open(truncated, "wb") as part:
        part.write(whole.read(4096))

    # Give each case the verdicts that it must show; the last field asks for a failing exit
    copy = {name: os.path.join(scratch, name) for name in copies}
    tightened = ["--limit", "slvt_pct=0.001", "--limit", "chain_flops=1", "--limit", "placed_cells_tolerance_pct=0.001"]
    cases = [
        ("tightened limits", ["--top", top, "--cluster", cluster] + tightened,
         {"slvt_cluster": "FAIL", "slvt_top": "FAIL", "slvt_whole": "FAIL", "scan_cluster": "FAIL",
          "scan_top": "FAIL", "placed_cells": "FAIL"}, True),
        ("loosened limit", ["--top", top, "--cluster", cluster, "--limit", "slvt_pct=50"], {"limits": "FAIL"}, True),
        ("channel 2 um over", ["--top", copy["wide.odb"], "--cluster", cluster], {"channels": "FAIL"}, True),
        ("channel at the limit", ["--top", copy["exact.odb"], "--cluster", cluster], {"channels": "PASS"}, False),
        ("chain ends on a synchronizer", ["--top", copy["synchronizer.odb"], "--cluster", cluster],
         {"scan_top": "FAIL"}, True),
        ("window bank missing", ["--top", copy["no_bank.odb"], "--cluster", cluster], {"macros": "FAIL"}, True),
        ("die of 3:2", ["--top", copy["die_3_2.odb"], "--cluster", cluster], {"die_shape": "PASS"}, False),
        ("die of 6:5", ["--top", copy["die_6_5.odb"], "--cluster", cluster], {"die_shape": "FAIL"}, True),
        ("two cluster chains joined", ["--top", top, "--cluster", copy["joined.odb"]],
         {"scan_cluster": "FAIL", "scan_top": "FAIL"}, True),
        ("lane memories missing", ["--top", top, "--cluster", copy["no_memories.odb"]],
         {"cluster_utilization": "FAIL", "macros": "FAIL"}, True),
        ("missing database", ["--top", os.path.join(scratch, "absent.odb"), "--cluster", cluster],
         {"database_top": "FAIL"}, True),
        ("truncated database", ["--top", top, "--cluster", truncated], {}, True),
    ]
    wrong = 0
    for title, arguments, expected, must_fail in cases:
        status, found = run_self(arguments)
        seen = {name: found.get(name, ("none", ""))[0] for name in expected}
        good = (status is not None and (status != 0 or not must_fail)
                and all(seen[name] == state for name, state in expected.items()))
        wrong += not good
        shown = ", ".join(f"{name} {seen[name]}" for name in expected) or "no verdict needed"
        print(f"self-test: {'ok  ' if good else 'WRONG'} {title}: exit {status if status is not None else 'timeout'}, "
              f"{shown}", flush=True)
        for name in expected:
            if name in found:
                print(f"self-test:        {name}: {found[name][1]}", flush=True)
    if wrong:
        print(f"self-test: FAIL, {wrong} of {len(cases)} cases went wrong, copies kept in {scratch}", flush=True)
        sys.exit(1)

    # Remove the copies, about 40 MB each
    for path in list(copy.values()) + [truncated]:
        os.remove(path)
    print(f"self-test: all {len(cases)} cases gave the verdicts expected", flush=True)


def main():
    parser = argparse.ArgumentParser(prog="check_targets.py")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cluster", required=True)
    parser.add_argument("--limit", action="append", default=[], metavar="NAME=VALUE")
    parser.add_argument("--report")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--scratch", default="build/targets/self_test")
    args = parser.parse_args()
    if args.self_test:
        self_test(args)
        return

    global report
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        report = open(args.report, "w")
    try:
        run_checks(args)
    except Exception as error:
        verdict("check_targets", False, f"crashed: {error!r}")
    failed = [name for name, passed in results if not passed]
    note(f"{len(failed)} of {len(results)} failed: {' '.join(failed)}" if failed else f"all {len(results)} passed")
    if report:
        report.close()
    sys.exit(1 if failed or not results else 0)


main()
