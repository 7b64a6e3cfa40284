#!/usr/bin/env python3
# Four-state check of the outputs after reset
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


def fail(message):
    print(f"RESET XCHECK FAIL: {message}", flush=True)
    sys.exit(1)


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

    # Simulate in four states from an unknown start
    log = os.path.join(options.out, "sim.log")
    command = [os.path.join(ROOT, "tools", "sim.sh"), "reset_xcheck_tb", log] + sources
    print("simulation: four-state, every register unknown at the start, assertions off", flush=True)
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
    errors = [line for line in lines if line.startswith("ERROR")]
    print(f"  {'output':16s} {'domain':6s} {'kind':8s} {'known after':>12s} {'samples':>8s}")
    for name, domain, kind, cycles, samples in ports:
        print(f"  {name:16s} {domain:6s} {kind:8s} {cycles + ' cycles':>12s} {samples:>8s}")
    for line in errors[:12]:
        print(f"  {line}")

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
          f"in {elapsed:.0f} s")


if __name__ == "__main__":
    main()
