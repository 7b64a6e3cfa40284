#!/usr/bin/env python3
# Scan shift simulation through every chain
import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHAIN_COUNT = 16
SCAN_MASTER = re.compile(r"^SDF[HL]x\d_ASAP7_75t_(R|L|SL)$")
GATE_MASTER = re.compile(r"^ICGx\w+_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)


def fail(message):
    print(f"SCAN SIM FAIL: {message}", flush=True)
    sys.exit(1)


def plain(name):
    return name[1:] if name.startswith("\\") else name


# Read the chain description that the stitch stage writes: "chain N CLOCK LENGTH" and one flop a line
def read_chains(path):
    if not os.path.isfile(path):
        fail(f"chain description {path} not found")
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            header = re.fullmatch(r"chain (\d+) (\w+) (\d+)\s*", line)
            if header:
                chains.append({"index": int(header.group(1)), "clock": header.group(2),
                               "length": int(header.group(3)), "flops": []})
            elif line.startswith("  ") and chains and len(line.split()) == 1:
                chains[-1]["flops"].append(line.strip())
            else:
                fail(f"{path}:{number}: unread line '{line.rstrip()}'")
    if [chain["index"] for chain in chains] != list(range(CHAIN_COUNT)):
        fail(f"{path} describes chains {[chain['index'] for chain in chains]}, expected 0 to {CHAIN_COUNT - 1}")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            fail(f"chain {chain['index']} lists {len(chain['flops'])} flops under a length of {chain['length']}")
    names = [flop for chain in chains for flop in chain["flops"]]
    if len(set(names)) != len(names):
        fail("a flop is listed twice in the chain description")
    return chains


# Find every instance with its master and the span of its connection list
def read_instances(text):
    instances = {}
    for match in INSTANCE.finditer(text):
        master, name = match.group(1), match.group(2)
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        end = text.index(");", match.end())
        instances[plain(name)] = (master, match.start(), end + 2)
    return instances


def pin_net(text, span, pin):
    found = re.search(r"\." + pin + r"\(([^()]*)\)", text[span[1]:span[2]])
    if not found:
        fail(f"no {pin} connection in {text[span[1]:span[2]][:120]}")
    return found.group(1).strip()


def set_pin_net(text, span, pin, net):
    block = text[span[1]:span[2]]
    block = re.sub(r"\." + pin + r"\([^()]*\)", lambda _: f".{pin}({net})", block, count=1)
    return text[:span[1]] + block + text[span[2]:]


# Spoil a copy of the netlist as a bad case asks: tie one SI low, swap two flops in the scan order, or tie the
# test pin of one clock gate low
def apply_case(text, chains, instances, case_path):
    with open(case_path) as handle:
        edits = [line.split() for line in handle if line.strip() and not line.startswith("#")]
    if not edits:
        fail(f"{case_path} holds no edit")

    # Collect the new net of each pin
    changes = []
    for edit in edits:
        if edit[0] == "tie_si" and len(edit) == 3:
            flop = chains[int(edit[1])]["flops"][int(edit[2])]
            changes.append((flop, "SI", "1'b0"))
            print(f"case: SI of {flop} (chain {edit[1]}, position {edit[2]}) tied low")
        elif edit[0] == "swap" and len(edit) == 4:
            flops = chains[int(edit[1])]["flops"]
            first, second = int(edit[2]), int(edit[3])
            if second <= first + 1 or second + 1 >= len(flops):
                fail(f"{case_path}: swap needs two positions apart, neither the last")
            pairs = [(flops[first], flops[second]), (flops[first + 1], flops[second + 1])]
            for one, other in pairs:
                one_net = pin_net(text, instances[one], "SI")
                other_net = pin_net(text, instances[other], "SI")
                changes += [(one, "SI", other_net), (other, "SI", one_net)]
            print(f"case: {flops[first]} and {flops[second]} (chain {edit[1]}, positions {first} and {second}) "
                  f"swapped in the scan order")
        elif edit[0] == "tie_se" and len(edit) == 2:
            gate = edit[1]
            if gate not in instances or not GATE_MASTER.match(instances[gate][0]):
                fail(f"{case_path}: {gate} is no clock gate of the netlist")
            clock = pin_net(text, instances[gate], "GCLK")
            listed = {flop for chain in chains for flop in chain["flops"]}
            behind = [name for name in listed if pin_net(text, instances[name], "CLK") == clock]
            if not behind:
                fail(f"{case_path}: no chain flop behind {gate}")
            changes.append((gate, "SE", "1'b0"))
            print(f"case: SE of {gate} ({instances[gate][0]}) tied low, {len(behind)} chain flops behind it")
        else:
            fail(f"{case_path}: unknown edit {' '.join(edit)}")

    # Rewire from the end of the file first, so that earlier spans stay valid
    for name, pin, net in sorted(changes, key=lambda change: -instances[change[0]][1]):
        text = set_pin_net(text, instances[name], pin, net)
    return text


def write_chain_include(path, chains):
    longest = max(chain["length"] for chain in chains)
    lines = ["// Generated by scripts/scan_shift_sim.py from the chain description",
             f"localparam int CHAIN_COUNT = {len(chains)};",
             f"localparam int MAX_LENGTH = {longest};",
             "localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{" +
             ", ".join(str(chain["length"]) for chain in chains) + "};",
             "localparam string CHAIN_CLOCK [CHAIN_COUNT] = '{" +
             ", ".join(f'"{chain["clock"]}"' for chain in chains) + "};",
             "wire [MAX_LENGTH-1:0] chain_qn [CHAIN_COUNT];"]
    for chain in chains:
        index = chain["index"]
        lines.append(f"wire [{chain['length'] - 1}:0] chain_{index}_qn;")
        lines.append(f"assign chain_qn[{index}] = MAX_LENGTH'(chain_{index}_qn);")
        for position, flop in enumerate(chain["flops"]):
            lines.append(f"assign chain_{index}_qn[{position}] = dut.\\{flop} .QN;")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# Take the netlist of the latest stage that has chains: scan stitching (5) or later
def newest_netlist(results):
    stages = [path for path in glob.glob(os.path.join(results, "[0-9]*_*.v"))
              if int(os.path.basename(path).split("_")[0]) >= 5]
    if not stages:
        fail(f"no netlist from scan stitching on in {results}")
    return max(stages, key=lambda path: int(os.path.basename(path).split("_")[0]))


def run(command, log, limit):
    start = time.time()
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=limit).returncode
    except subprocess.TimeoutExpired:
        status = "timeout"
    return status, time.time() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", default=os.path.join(ROOT, "build", "flow", "results"))
    parser.add_argument("--netlist", help="netlist to simulate (default: the newest stage from scan stitching on)")
    parser.add_argument("--chains", help="chain description (default: scan_chains.txt of the results)")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "checks", "scan"))
    parser.add_argument("--case", help="bad case from tests/cases, applied to a copy of the netlist")
    parser.add_argument("--simulator", choices=["four-state", "verilator"], default="four-state")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1200)
    options = parser.parse_args()
    start = time.time()
    options.netlist = options.netlist or newest_netlist(options.results)
    options.chains = options.chains or os.path.join(options.results, "scan_chains.txt")

    # Read the chains and the netlist
    chains = read_chains(options.chains)
    total = sum(chain["length"] for chain in chains)
    print(f"chains: {len(chains)} in {options.chains}, {total} flops, "
          f"lengths {min(c['length'] for c in chains)} to {max(c['length'] for c in chains)}", flush=True)
    if not os.path.isfile(options.netlist):
        fail(f"netlist {options.netlist} not found")
    with open(options.netlist) as handle:
        text = handle.read()
    instances = read_instances(text)
    print(f"netlist: {options.netlist}, {len(instances)} instances", flush=True)

    # Require every listed flop in the netlist as a scan flop, and no scan flop outside the chains
    listed = {flop for chain in chains for flop in chain["flops"]}
    missing = [flop for flop in listed if flop not in instances]
    if missing:
        fail(f"{len(missing)} chain flops not in the netlist, first {missing[0]}")
    wrong = [flop for flop in listed if not SCAN_MASTER.match(instances[flop][0])]
    if wrong:
        fail(f"{len(wrong)} chain flops are no scan flops, first {wrong[0]} ({instances[wrong[0]][0]})")
    unlisted = [name for name, item in instances.items() if SCAN_MASTER.match(item[0]) and name not in listed]
    if unlisted:
        fail(f"{len(unlisted)} scan flops are on no chain, first {unlisted[0]}")

    # Spoil a copy for a bad case
    os.makedirs(options.out, exist_ok=True)
    netlist = options.netlist
    if options.case:
        text = apply_case(text, chains, instances, options.case)
        netlist = os.path.join(options.out, "netlist.v")
        with open(netlist, "w") as handle:
            handle.write(text)

    # Write the chain include and the cell models
    write_chain_include(os.path.join(options.out, "scan_chains.svh"), chains)
    models = os.path.join(options.out, "cells.v")
    status = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "cell_models.py"), models]).returncode
    if status != 0:
        fail("cell models could not be built")
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog")
    sources = [models, os.path.join(platform, "fakeram_256x128.v"), os.path.join(platform, "fakeram7_64x21.v"),
               os.path.join(ROOT, "tb", "models", "fakeregfile_128x64.sv"), netlist,
               os.path.join(ROOT, "tests", "scan", "scan_shift_tb.sv")]
    for source in sources:
        if not os.path.isfile(source):
            fail(f"{source} not found")

    # Simulate
    log = os.path.join(options.out, "sim.log")
    if options.simulator == "four-state":
        print("simulation: four-state, from an unknown start", flush=True)
        command = [os.path.join(ROOT, "tools", "sim.sh"), "scan_shift_tb", log, "-I", options.out,
                   f"+seed={options.seed}"] + sources
        status, seconds = run(command, os.path.join(options.out, "sim.out"), options.timeout)
    else:
        print("simulation: Verilator, two-state from a random start", flush=True)
        build = os.path.join(options.out, "verilator")
        shutil.rmtree(build, ignore_errors=True)
        command = ["verilator", "--binary", "--timing", "-j", "4", "--timescale", "1ns/1ps", "-Wno-fatal",
                   "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-MULTIDRIVEN", "--x-initial", "unique",
                   "--x-assign", "unique", "--Mdir", build, "--top-module", "scan_shift_tb", "-o", "scan_shift_tb",
                   f"-I{options.out}"] + sources
        status, seconds = run(command, os.path.join(options.out, "build.log"), options.timeout)
        if status != 0:
            fail(f"Verilator build ended with {status} (see {options.out}/build.log)")
        print(f"simulation: built in {seconds:.0f} s", flush=True)
        status, seconds = run([os.path.join(build, "scan_shift_tb"), f"+seed={options.seed}",
                               f"+verilator+seed+{options.seed}", "+verilator+rand+reset+2"], log, options.timeout)
    print(f"simulation: ended with {status} after {seconds:.0f} s (log {log})", flush=True)

    # Read the verdict of each chain
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if line.startswith("shift:"):
            print(f"  {line}")
    reported = {}
    for line in lines:
        found = re.fullmatch(r"CHAIN (\d+) (\w+) length (\d+) delay (-?\d+) compared (\d+) flop_checks (\d+) "
                             r"errors (\d+)", line.strip())
        if found:
            reported[int(found.group(1))] = [int(found.group(i)) for i in (3, 4, 5, 6, 7)]
    errors = [line for line in lines if line.startswith("ERROR")]
    for line in errors[:12]:
        found = re.match(r"ERROR chain (\d+) flop (\d+)", line)
        where = f" ({chains[int(found.group(1))]['flops'][int(found.group(2))]})" if found else ""
        print(f"  {line}{where}")
    problems = []
    if status != 0:
        problems.append(f"simulator exit {status}")
    if not any(line.startswith("SCAN SIM PASS") for line in lines):
        problems.append("no pass line from the testbench")
    for chain in chains:
        index = chain["index"]
        if index not in reported:
            problems.append(f"chain {index} not reported")
            continue
        length, delay, compared, checks, count = reported[index]
        state = "ok" if delay == chain["length"] and count == 0 and length == chain["length"] else "WRONG"
        print(f"  chain {index:2d} {chain['clock']:8s} {chain['length']:4d} flops: scan_out after {delay} cycles "
              f"({'inverted' if chain['length'] % 2 else 'true'}), {compared} bits compared, "
              f"{checks} flop states checked, {count} errors: {state}")
        if state != "ok":
            problems.append(f"chain {index}")

    elapsed = time.time() - start
    if problems:
        fail(f"{', '.join(problems)} ({elapsed:.0f} s)")
    print(f"SCAN SIM PASS: {len(chains)} chains, {total} flops, in {elapsed:.0f} s")


if __name__ == "__main__":
    main()
