#!/usr/bin/env python3
# ASAP7 cell simulation models

import argparse
import os
import re
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from liberty_cells import Function, read_cells

YOSYS_TIMEOUT = 300

ICG_MODEL = """module {name} ({out}, {enable}, {test}, {clock});
  output {out};
  input {enable};
  input {test};
  input {clock};
  reg enable_latch;
  always @({clock} or {enable} or {test})
    if (!{clock})
      enable_latch <= {enable} | {test};
  assign {out} = {clock} & enable_latch;
endmodule
"""


def flop_model(cell):
    """A flop written from its ff group, or None when it has an asynchronous clear or preset."""
    flops = [(name, attrs) for name, (kind, attrs, inverted) in cell.states.items() if kind == "ff" and not inverted]
    if len(flops) != 1:
        return None
    state, attrs = flops[0]
    if "clear" in attrs or "preset" in attrs:
        return None
    clock = Function(attrs["clocked_on"])
    if clock.tree[0] == "var":
        edge = f"posedge {clock.tree[1]}"
    elif clock.tree[0] == "not" and clock.tree[1][0] == "var":
        edge = f"negedge {clock.tree[1][1]}"
    else:
        return None
    pins = cell.inputs() + cell.outputs()
    lines = [f"module {cell.name} ({', '.join(pins)});"]
    lines += [f"  input {pin};" for pin in cell.inputs()]
    lines += [f"  output {pin};" for pin in cell.outputs()]
    lines += [f"  reg {state};",
              f"  always @({edge})",
              f"    {state} <= {Function(attrs['next_state']).verilog_mux()};"]
    functions = {pin: Function(cell.pins[pin]["function"]) for pin in cell.outputs()}
    for name, (kind, _, inverted) in cell.states.items():
        if inverted and any(name in function.variables for function in functions.values()):
            lines.append(f"  wire {name} = ~{state};")
    lines += [f"  assign {pin} = {function.verilog()};" for pin, function in functions.items()]
    return "\n".join(lines + ["endmodule", ""])


def read_kit(path):
    kit = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+kit\((\w+)\)\s+\{(.*)\}\s*$", line)
            if match:
                kit[match.group(1)] = match.group(2).split()
    for name in ("TC_NLDM_LIB_FILES", "SC_LEF", "ADDITIONAL_LEFS"):
        if name not in kit:
            raise SystemExit(f"cell models: FAIL, {path} has no kit({name})")
    return kit


def physical_only(lef_paths):
    """LEF macros whose pins are all supply pins, such as fill, decap and tap cells."""
    found = []
    for path in lef_paths:
        with open(path) as handle:
            text = handle.read()
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            pins = re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", macro.group(2), re.M | re.S)
            uses = [re.search(r"\bUSE\s+(\w+)", body) for _, body in pins]
            if all(use and use.group(1) in ("POWER", "GROUND") for use in uses):
                found.append(macro.group(1))
    return found


def generate(kit, out_path, log_path):
    libs = kit["TC_NLDM_LIB_FILES"]
    for path in libs + kit["SC_LEF"] + kit["ADDITIONAL_LEFS"]:
        if not os.path.isfile(path):
            raise SystemExit(f"cell models: FAIL, missing {path}")

    # Convert the Liberty functions with Yosys
    converted = out_path + ".liberty.v"
    commands = "; ".join(f"read_liberty -ignore_miss_func -ignore_miss_dir {path}" for path in libs)
    commands += f"; write_verilog -noattr {converted}"
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(["yosys", "-q", "-p", commands], stdout=log, stderr=subprocess.STDOUT,
                                    timeout=YOSYS_TIMEOUT)
        except subprocess.TimeoutExpired:
            raise SystemExit(f"cell models: FAIL, yosys timed out after {YOSYS_TIMEOUT} s")
    if result.returncode != 0:
        raise SystemExit(f"cell models: FAIL, yosys exited with {result.returncode}, see {log_path}")
    with open(converted) as handle:
        text = handle.read()
    modelled = set(re.findall(r"^module\s+(\w+)", text, re.M))

    # Write the flops from their ff groups, so the next state is evaluated only at the clock edge.
    # Yosys builds it from gates, which evaluate on every change of D and double the run time.
    sequential = read_cells(libs, keep=lambda chunk: "clock_gating_integrated_cell" in chunk or "ff (" in chunk)
    flop_models = []
    for name, cell in sorted(sequential.items()):
        model = None if cell.gating else flop_model(cell)
        if model:
            text, count = re.subn(r"^module " + name + r"\(.*?^endmodule\n", "", text, count=1, flags=re.M | re.S)
            if count != 1:
                raise SystemExit(f"cell models: FAIL, yosys wrote no model of {name}")
            flop_models.append(model)

    # Write the clock gates, which Yosys leaves out because their state is a table
    gate_models = []
    for name, cell in sorted(sequential.items()):
        if not cell.gating:
            continue
        if cell.gating != "latch_posedge_precontrol":
            raise SystemExit(f"cell models: FAIL, {name} is a {cell.gating} clock gate, which has no model")
        pins = cell.gate_pins
        gate_models.append(ICG_MODEL.format(name=name, out=pins["clock_gate_out_pin"],
                                            enable=pins["clock_gate_enable_pin"],
                                            test=pins["clock_gate_test_pin"],
                                            clock=pins["clock_gate_clock_pin"]))
        modelled.add(name)

    # Add empty fill, decap and tap cells
    empty = [name for name in physical_only(kit["SC_LEF"] + kit["ADDITIONAL_LEFS"]) if name not in modelled]

    with open(out_path + ".part", "w") as handle:
        handle.write("// Generated by scripts/scan_shift/cell_models.py from the ASAP7 Liberty and LEF files\n\n")
        handle.write(text)
        handle.write("\n")
        handle.writelines(model + "\n" for model in flop_models + gate_models)
        handle.writelines(f"module {name} ();\nendmodule\n\n" for name in sorted(set(empty)))
    os.replace(out_path + ".part", out_path)
    os.remove(converted)
    return len(modelled) - len(gate_models), len(flop_models), len(gate_models), len(set(empty))


def main():
    parser = argparse.ArgumentParser(description="Write ASAP7 cell simulation models")
    parser.add_argument("--kit", required=True, help="kit.tcl of the flow")
    parser.add_argument("--out", required=True, help="Verilog file to write")
    args = parser.parse_args()
    counts = generate(read_kit(args.kit), args.out, args.out + ".log")
    print(f"cell models: {counts[0]} Liberty cells with {counts[1]} flops rewritten, {counts[2]} clock gates, "
          f"{counts[3]} physical-only, in {args.out}")


if __name__ == "__main__":
    main()
