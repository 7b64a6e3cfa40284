#!/usr/bin/env python3
# Four-state check of the outputs and gated registers after reset
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SETTLE_CYCLES = 16
IN_RESET_OUTPUTS = 8
RESET_PORT = re.compile(r"\w*rst_n")
CONSTANT = re.compile(r"\{?\s*\d+'[hbdo][0-9a-fA-F_]+(\s*,\s*\d+'[hbdo][0-9a-fA-F_]+)*\s*\}?")
NAME = re.compile(r"\\\S+|[A-Za-z_]\w*")


def fail(message):
    print(f"RESET XCHECK FAIL: {message}", flush=True)
    sys.exit(1)


def plain(name):
    return name.strip().lstrip("\\")


# Positions of a symbol outside every bracket
def top_level(expression, symbols):
    depth = 0
    found = []
    for position, char in enumerate(expression):
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
        elif depth == 0 and char in symbols:
            found.append(position)
    return found


# Take off parentheses that enclose the whole expression
def unwrap(expression):
    expression = expression.strip()
    while expression.startswith("("):
        depth = 0
        for position, char in enumerate(expression):
            depth += (char in "([{") - (char in ")]}")
            if depth == 0:
                break
        if position != len(expression) - 1:
            break
        expression = expression[1:-1].strip()
    return expression


# Split "c ? a : b" at its own colon, past any ternary nested in a
def ternary(expression):
    marks = top_level(expression, "?:")
    if not marks or expression[marks[0]] != "?":
        return None
    depth = 0
    for mark in marks[1:]:
        if expression[mark] == "?":
            depth += 1
        elif depth:
            depth -= 1
        else:
            return (expression[:marks[0]].strip(), expression[marks[0] + 1:mark].strip(),
                    expression[mark + 1:].strip())
    return None


# Read the value that a reset branch gives a register in the elaborated form
# Returns the constant, "hold" for a load enable that reads the reset, or None where the form is not known.
def reset_value(target, expression, resets):
    expression = unwrap(expression)
    replicated = re.fullmatch(r"\{\d+\{(.*)\}\}", expression, re.S)
    if replicated:
        return "'0" if reset_value(target, replicated.group(1), resets) == "'0" else None
    split = ternary(expression)
    if split:
        condition, chosen, other = unwrap(split[0]), split[1], split[2]
        if condition in resets and CONSTANT.fullmatch(other):
            return other
        if target in (unwrap(chosen), unwrap(other)):
            return "hold"
        return None
    if top_level(expression, "?"):
        return None
    cleared = re.fullmatch(r"(\w+)\s*&\s*(.+)", expression, re.S)
    if cleared and cleared.group(1) in resets and not top_level(cleared.group(2), "|^"):
        return "'0"
    cleared = re.fullmatch(r"(.+?)\s*&\s*(\w+)", expression, re.S)
    if cleared and cleared.group(2) in resets and not top_level(cleared.group(1), "|^"):
        return "'0"
    preset = re.fullmatch(r"\(?~(\w+)\)?\s*\|\s*(.+)", expression, re.S)
    if preset and preset.group(1) in resets:
        return "'1"
    return None


# Find every register behind a rac_clock_gate whose block gives it a constant while its reset is low
def gated_registers(text, top):
    modules = {match.group(1): match.group(2)
               for match in re.finditer(r"^module (\w+)\((.*?)^endmodule", text, re.M | re.S)}
    if top not in modules:
        fail(f"module {top} not in the elaborated RTL")
    found = {}
    gate_count = {}
    children = {}
    for name, body in modules.items():
        instances = re.findall(r"^  (\w+) (\\\S+|\w+)\s*\((.*?)^  \);", body, re.M | re.S)
        children[name] = [(kind, plain(instance)) for kind, instance, _ in instances if kind in modules]
        gates = {}
        for kind, instance, connections in instances:
            if kind != "rac_clock_gate":
                continue
            output = re.search(r"\.gated_clk\(([^()]*)\)", connections)
            if not output:
                fail(f"{name}: gate {plain(instance)} has no gated_clk connection")
            gates[re.sub(r"\s", "", output.group(1))] = plain(instance)
        gate_count[name] = len(gates)

        # Follow plain copies of a net, and the wires that read a reset
        inputs = re.findall(r"^  input (?:\[[^]]*\] )?(\w+);", body, re.M)
        resets = {port for port in inputs if RESET_PORT.fullmatch(port)}
        aliases = {}
        derived = set(resets)
        assigns = re.findall(r"^  assign (\\\S+ |[\w\[\]:]+)\s*=\s*(.*?);$", body, re.M | re.S)
        for target, value in assigns:
            if re.fullmatch(r"[\w\[\]:]+", value.strip()):
                aliases[re.sub(r"\s", "", target)] = re.sub(r"\s", "", value)
        changed = True
        while changed:
            changed = False
            for target, value in assigns:
                if plain(target) not in derived and derived & set(map(plain, NAME.findall(value))):
                    derived.add(plain(target))
                    changed = True

        # Read the blocks on a gated clock
        registers = []
        blocks = re.finditer(r"^  always @\(posedge ([^)]*)\)( begin\n(.*?)^  end$|\n(.*?;)$)", body, re.M | re.S)
        for block in blocks:
            clock = re.sub(r"\s", "", block.group(1))
            for _ in range(8):
                if clock in gates or clock not in aliases:
                    break
                clock = aliases[clock]
            if clock not in gates:
                continue
            statements = [part.strip() for part in (block.group(3) or block.group(4)).split(";") if part.strip()]
            for statement in statements:
                assignment = re.fullmatch(r"(\\\S+ |[\w\[\]:]+)\s*<=\s*(.*)", statement, re.S)
                if not assignment:
                    fail(f"{name}: unread statement on {gates[clock]}: {statement[:120]}")
                target = plain(assignment.group(1))
                value = reset_value(assignment.group(1).strip(), assignment.group(2), resets)
                if value is None and derived & set(map(plain, NAME.findall(assignment.group(2)))):
                    fail(f"{name}: {target} on {gates[clock]} reads a reset in a form not understood: "
                         f"{' '.join(assignment.group(2).split())[:160]}")
                if value not in (None, "hold"):
                    reset = next(port for port in resets if re.search(rf"\b{port}\b", assignment.group(2)))
                    registers.append((target, value, reset, gates[clock]))
        found[name] = registers

    # Name each register by its instance path
    result = []
    gates_total = 0

    def walk(module, path):
        nonlocal gates_total
        gates_total += gate_count[module]
        for target, value, reset, gate in found[module]:
            prefix = f"{path}." if path else ""
            result.append({"path": prefix + target, "value": value, "reset": prefix + reset, "gate": prefix + gate})
        for kind, instance in children[module]:
            walk(kind, f"{path}.{instance}" if path else instance)

    walk(top, "")
    return result, gates_total


def write_gated_include(path, registers):
    lines = ["// Generated by scripts/reset_xcheck.py from the elaborated RTL",
             f"localparam int GATED_REGISTERS = {len(registers)};"]
    for register in registers:
        signal = f"dut.{register['path']}"
        compare = f"{signal} === {register['value']}, $sformatf(\"%h\", {signal}), \"{register['value']}\""
        lines += ["",
                  "initial begin",
                  "  wait (released);",
                  f"  wait (dut.{register['reset']} === 1'b1);",
                  f"  @(negedge dut.{register['gate']}.clk);",
                  f"  check_gated_register(\"{register['path']}\", \"power-up\", {compare});",
                  "  wait (reset_again);",
                  f"  wait (dut.{register['reset']} === 1'b0);",
                  f"  @(negedge dut.{register['gate']}.clk);",
                  f"  force {signal} = 'x;",
                  f"  #0.001 release {signal};",
                  "  wait (released_again);",
                  f"  wait (dut.{register['reset']} === 1'b1);",
                  f"  @(negedge dut.{register['gate']}.clk);",
                  f"  check_gated_register(\"{register['path']}\", \"second\", {compare});",
                  "end"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="simulate this netlist, with cell models from Liberty, in place of the RTL")
    parser.add_argument("--case", help="patch from tests/cases, applied to a copy of the RTL")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "checks", "reset"))
    parser.add_argument("--timeout", type=int, default=600)
    options = parser.parse_args()
    start = time.time()
    os.makedirs(options.out, exist_ok=True)
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog")
    macros = [os.path.join(platform, "fakeram_256x128.v"), os.path.join(platform, "fakeram7_64x21.v"),
              os.path.join(ROOT, "tb", "models", "fakeregfile_128x64.sv")]

    # Collect the design: the RTL of design.json with the kit's models of the cells it instantiates, or a netlist
    if options.netlist:
        if options.case:
            fail("a bad case applies to the RTL only")
        if not os.path.isfile(options.netlist):
            fail(f"netlist {options.netlist} not found")
        models = os.path.join(options.out, "cells.v")
        if subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "cell_models.py"), models]).returncode:
            fail("cell models could not be built")
        design = [models, options.netlist]
        print(f"design: netlist {options.netlist}", flush=True)
    else:
        with open(os.path.join(ROOT, "design.json")) as handle:
            files = json.load(handle)["files"]
        rtl_root = ROOT
        if options.case:
            rtl_root = os.path.join(options.out, "copy")
            shutil.rmtree(rtl_root, ignore_errors=True)
            os.makedirs(rtl_root)
            shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(rtl_root, "rtl"))
            with open(options.case) as patch:
                result = subprocess.run(["patch", "-s", "-p1", "-d", rtl_root], stdin=patch,
                                        capture_output=True, text=True)
            if result.returncode != 0:
                fail(f"{options.case} does not apply: {result.stdout}{result.stderr}")
            print(f"case: {options.case} applied to a copy of the RTL", flush=True)
        cells = os.path.join(platform, "stdcell")
        design = [os.path.join(cells, "asap7sc7p5t_SEQ_RVT_TT_220101.v"),
                  os.path.join(cells, "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"),
                  os.path.join(cells, "asap7sc7p5t_INVBUF_RVT_TT_201020.v"),
                  os.path.join(cells, "asap7sc7p5t_AO_RVT_TT_201020.v")]
        design += [os.path.join(rtl_root, name) for name in files]
        print(f"design: {len(files)} RTL files of design.json", flush=True)
    sources = design + macros + [os.path.join(ROOT, "tests", "reset", "reset_xcheck_tb.sv")]
    for source in sources:
        if not os.path.isfile(source):
            fail(f"{source} not found")

    # Find the gated registers with a reset value in the elaborated RTL
    registers = []
    if options.netlist:
        print("gated registers: not checked on a netlist, which has no RTL blocks to find them in", flush=True)
    else:
        elaborated = os.path.join(options.out, "elaborated.sv")
        elab_log = os.path.join(options.out, "elab.log")
        command = [os.path.join(ROOT, "tools", "elab.sh"), "rac_slice", elaborated, elab_log]
        command += [os.path.join(rtl_root, name) for name in files]
        try:
            status = subprocess.run(command, timeout=300).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
        if status != 0 or not os.path.isfile(elaborated):
            fail(f"elaboration ended with {status} (log {elab_log})")
        with open(elaborated) as handle:
            registers, gates = gated_registers(handle.read(), "rac_slice")
        if not registers:
            fail(f"no register with a reset value behind any of {gates} clock gates")
        print(f"gated registers: {len(registers)} with a reset value, behind {gates} rac_clock_gate instances "
              f"of the elaborated RTL", flush=True)
        for register in registers:
            print(f"  {register['path']:34s} gate {register['gate']:34s} reset {register['value']}")
    write_gated_include(os.path.join(options.out, "gated_registers.svh"), registers)

    # Simulate in four states from an unknown start
    log = os.path.join(options.out, "sim.log")
    command = [os.path.join(ROOT, "tools", "sim.sh"), "reset_xcheck_tb", log, "-I", options.out] + sources
    if not options.netlist:
        command += ["-D", "RTL_RESETS"]
    print("simulation: four-state, every register unknown at the start, assertions off"
          + ("" if options.netlist else ", synchronized domain resets judged"), flush=True)
    begun = time.time()
    try:
        status = subprocess.run(command, timeout=options.timeout, env=dict(os.environ, SIM_ASSERTIONS="off")).returncode
    except subprocess.TimeoutExpired:
        status = "timeout"
    print(f"simulation: ended with {status} after {time.time() - begun:.0f} s (log {log})", flush=True)
    if not os.path.isfile(log):
        fail("the simulator wrote no log")

    # Read each output's figure and the errors
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if line.startswith("reset:"):
            print(f"  {line}")
    ports = []
    for line in lines:
        found = re.fullmatch(r"PORT (\w+) (\w+) (control|data) known_after_cycles (\d+) samples (\d+)", line.strip())
        if found:
            ports.append(found.groups())
    judged = []
    for line in lines:
        found = re.fullmatch(r"IN_RESET (\w+) low_from_edges (\d+) (\d+) samples (\d+)", line.strip())
        if found:
            judged.append(found.groups())
    domain_resets = [re.fullmatch(r"SYNC_RESET (\w+) samples (\d+)", line.strip())
                     for line in lines if line.startswith("SYNC_RESET ")]
    checked = [re.fullmatch(r"GATED (\S+) (power-up|second) (holds|WRONG) value (\S+) expected (\S+) at ([\d.]+) ns",
                            line.strip())
               for line in lines if line.startswith("GATED ")]
    errors = [line for line in lines if line.startswith("ERROR")]
    print(f"  {'output':16s} {'domain':6s} {'kind':8s} {'known after':>12s} {'samples':>8s}")
    for name, domain, kind, cycles, samples in ports:
        print(f"  {name:16s} {domain:6s} {kind:8s} {cycles + ' cycles':>12s} {samples:>8s}")
    print(f"  {'low in reset':16s} {'from edge':>18s} {'samples':>8s}")
    for name, power_up, later, samples in judged:
        print(f"  {name:16s} {power_up + ' then ' + later:>18s} {samples:>8s}")
    for line in errors[:12]:
        print(f"  {line}")

    if registers:
        for reset in ("power-up", "second"):
            held = sum(1 for found in checked if found and found.group(2) == reset and found.group(3) == "holds")
            print(f"  gated registers: {held} of {len(registers)} at their reset value after the {reset} release")

    late = [name for name, domain, kind, cycles, samples in ports if kind == "data" and int(cycles) > SETTLE_CYCLES]
    if late:
        print(f"  note: data outputs unknown after {SETTLE_CYCLES} cycles, not judged: {', '.join(late)}")

    problems = []
    if status != 0:
        problems.append(f"simulator exit {status}")
    if len(ports) != 27:
        problems.append(f"{len(ports)} outputs reported, expected 27")
    if any(int(samples) == 0 for *_, samples in ports):
        problems.append("an output was never sampled")
    if len(judged) != IN_RESET_OUTPUTS:
        problems.append(f"{len(judged)} outputs judged in reset, expected {IN_RESET_OUTPUTS}")
    if any(int(samples) == 0 for *_, samples in judged):
        problems.append("an output was never sampled in reset")
    if not options.netlist:
        if None in domain_resets or len(domain_resets) != 3:
            problems.append(f"{len(domain_resets)} synchronized domain resets reported, expected 3")
        elif any(int(found.group(2)) == 0 for found in domain_resets):
            problems.append("a synchronized domain reset was never sampled")
    if None in checked:
        problems.append("an unread line of a gated register")
    elif len(checked) != 2 * len(registers):
        problems.append(f"{len(checked)} gated register checks reported, expected {2 * len(registers)}")
    for reset in ("power-up", "second"):
        wrong = [found.group(1) for found in checked
                 if found and found.group(2) == reset and found.group(3) == "WRONG"]
        if wrong:
            problems.append(f"gated registers not at their reset value after the {reset} release: {', '.join(wrong)}")
    counted = [re.search(r"FAIL: (\d+) errors", line) for line in lines]
    counted = [int(found.group(1)) for found in counted if found]
    if errors:
        if counted:
            errors = errors + [""] * max(0, counted[0] - len(errors))
        unknown = sorted({found.group(1) for found in (re.match(r"ERROR (\w+) is", line) for line in errors) if found})
        problems.append(f"{len(errors)} errors" + (f", unknown or high in reset: {', '.join(unknown)}" if unknown else ""))
    if not any(line.startswith("RESET XCHECK PASS") for line in lines):
        problems.append("no pass line from the testbench")
    elapsed = time.time() - start
    if problems:
        fail(f"{'; '.join(problems)} ({elapsed:.0f} s)")
    controls = sum(1 for port in ports if port[2] == "control")
    print(f"RESET XCHECK PASS: {controls} control outputs known from {SETTLE_CYCLES} cycles after reset, "
          f"{len(judged)} handshakes low in reset from their deadlines, "
          f"{len(domain_resets)} synchronized domain resets low in reset and released, "
          f"{len(registers)} gated registers at their reset values after both releases, in {elapsed:.0f} s")


if __name__ == "__main__":
    main()
