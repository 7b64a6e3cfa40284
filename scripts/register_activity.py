#!/usr/bin/env python3
# Load fraction of each register group on the workload
import argparse
import json
import os
import re
import subprocess
import sys
import time

# Share the table reader without leaving its bytecode in the source folder
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_breakdown  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT_VERILOG = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog")
CELL_MODELS = ["asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
               "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_AO_RVT_TT_201020.v"]
RAM_MODELS = ["fakeram_256x128.v", "fakeram7_64x21.v"]
HARNESS = os.path.join(ROOT, "scripts", "register_activity.cpp")
DUT = "TOP.rac_slice_tb.dut"

# Domain clocks as the registers see them, then the PLL clocks of the controllers' own flops
# A domain clock rises in the same step as its PLL clock, so a tie goes to the domain clock.
CLOCKS = [("clk_core", "clk_core"), ("clk_dma", "clk_dma"), ("clk_cfg", "clk_cfg_mux"),
          ("clk_core_pll", "clk_core_pll"), ("clk_dma_pll", "clk_dma_pll")]

# Sources that only the controllers' own gates take
SOURCE_CLOCKS = [("clk_cfg_pin", "clk_cfg"), ("scan_clk", "scan_clk")]
GATE_MODULE = "rac_clock_gate"
GATE_PORTS = ["clk", "enable", "test_enable", "gated_clk"]
CONTROLLERS = {"rac_clock_ctrl", "rac_cfg_clock_mux"}

# Clock of a group that never changes in the run, by its unit
HOME_CLOCK = {"u_core": "clk_core", "u_rst_core": "clk_core", "u_ctrl_a": "clk_core_pll", "u_dma": "clk_dma",
              "u_rst_dma": "clk_dma", "u_ctrl_b": "clk_dma_pll", "u_regs": "clk_cfg", "u_cfg_mux": "clk_cfg",
              "u_rst_cfg": "clk_cfg"}

# Load enables that are one named signal, or a few ORed, in the group's own module; ! takes the inverse
STAGE_ENABLES = (["front_copy_q", "back_copy_q"],
                 "front_copy_q or back_copy_q (stage enables, copies of front_adv_d and back_adv_d)")
ENABLES = {
    "u_core/u_arrival/data_q": STAGE_ENABLES,
    "u_core/u_arrival/user_q": STAGE_ENABLES,
    "u_core/u_arrival/keep_q": STAGE_ENABLES,
    "u_core/u_pages/record_q": (["record_we"], "record_we"),
    "u_core/u_pages/link_q": (["link_we", "join_we_q"], "link_we or join_we_q"),
    "u_core/u_delivery/fifo_data_q": (["read_valid_q"], "read_valid_q"),
    "u_core/u_delivery/data7_q": (["back_adv"], "back_adv"),
    "u_core/u_delivery/out_data_q": (["out_load"], "out_load"),
    "u_dma/write_job_q": (["commit_write"], "commit_write"),
    "u_dma/read_job_q": (["commit_read"], "commit_read"),
    "u_dma/desc_data_q": (["desc_want"], "desc_want (either word)"),
    "u_core/u_desc/last_desc_q": (["merge_load"], "merge_load"),
    "u_core/u_desc/prev_desc_q": (["merge_load"], "merge_load"),
    "u_core/u_lookup/valid_q": (["tag_write", "miss_abort"], "tag_write or miss_abort"),
    "u_core/u_lookup/lru_q": (["touch_q", "tag_write"], "touch_q or tag_write"),
    "u_dma/u_write_slice/spare_data_q": (["!spare_valid_q"], "not spare_valid_q"),
    "u_dma/fill_data": (["push_free"], "push_free"),
}


def fail(message):
    print(f"REGISTER ACTIVITY FAIL: {message}", flush=True)
    sys.exit(1)


def run(command, log, timeout, cwd=ROOT):
    with open(log, "w") as handle:
        try:
            return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran over {timeout} s (see {log})")


# Kit RAM models with their writes corrected
# The kit's fakeram models OR the write data into the stored word, which no real
# macro does and which breaks the bench, so a copy that stores the word is used.
def ram_models(out):
    paths = []
    for name in RAM_MODELS:
        with open(os.path.join(KIT_VERILOG, name)) as handle:
            text = handle.read()
        wrong = "mem[addr_in] <= (wd_in) | (mem[addr_in]);"
        if text.count(wrong) != 1:
            fail(f"{name}: the write to correct is not found once in the kit's model")
        text = text.replace(wrong, "mem[addr_in] <= wd_in;")
        path = os.path.join(out, "models", name)
        os.makedirs(os.path.dirname(path), exist_ok=True)
        if not os.path.isfile(path) or open(path).read() != text:
            with open(path, "w") as handle:
                handle.write(text)
        paths.append(path)
    return paths


def bench_sources(options, design):
    sources = [os.path.join(KIT_VERILOG, "stdcell", name) for name in CELL_MODELS] + ram_models(options.out)
    sources += [os.path.join(ROOT, "tb", "models", "fakeregfile_128x64.sv")]
    sources += [os.path.join(ROOT, name) for name in design["files"] + design["bench"]["files"]]
    for source in sources:
        if not os.path.isfile(source):
            fail(f"{source} not found")
    return sources


def build(options, design):
    binary = os.path.join(options.out, "obj", "activity")
    inputs = bench_sources(options, design) + [HARNESS]
    if os.path.isfile(binary) and os.path.getmtime(binary) > max(os.path.getmtime(path) for path in inputs):
        print(f"build: {binary} is newer than its sources", flush=True)
        return binary
    command = ["verilator", "--cc", "--exe", "--build", "-j", str(options.jobs), "--timing", "--public-flat-rw",
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique",
               "--x-assign", "unique", "--top-module", design["bench"]["top"], "--prefix", "Vbench",
               "--Mdir", os.path.join(options.out, "obj"), "-o", "activity"]
    command += [f"-I{os.path.join(ROOT, folder)}" for folder in design["bench"]["inc"]] + inputs
    log = os.path.join(options.out, "build.log")
    print(f"build: Verilator, {len(inputs)} files, {options.jobs} jobs", flush=True)
    start = time.time()
    if run(command, log, options.timeout) != 0 or not os.path.isfile(binary):
        fail(f"the build failed (see {log})")
    print(f"build: done in {time.time() - start:.0f} s", flush=True)
    return binary


# Pin expression of the elaborated tree as text, constants by value
def expression(node):
    if node.get("type") == "CONST":
        match = re.fullmatch(r"(\d+)'(s?)([hbdo])([0-9a-fA-F_xXzZ?]+)", node["name"])
        if match and re.fullmatch(r"[0-9a-fA-F_]+", match.group(4)):
            base = {"h": 16, "b": 2, "d": 10, "o": 8}[match.group(3)]
            return str(int(match.group(4).replace("_", ""), base))
        return node["name"]
    children = [expression(child) for value in node.values() if isinstance(value, list)
                for child in value if isinstance(child, dict)]
    return f"{node.get('type')}:{node.get('name', '')}({','.join(children)})"


def cells_of(node, path, out):
    if isinstance(node, list):
        for item in node:
            cells_of(item, path, out)
    elif isinstance(node, dict):
        if node.get("type") == "CELL":
            out.append((path + [node["name"]], node))
            return
        if node.get("type") == "GENBLOCK":
            path = path + [node["name"]]
        for value in node.values():
            if isinstance(value, (list, dict)):
                cells_of(value, path, out)


# Every rac_clock_gate instance of the elaborated bench, with its module and what its clock drives
def elaborate(options, design):
    folder = os.path.join(options.out, "elab")
    os.makedirs(folder, exist_ok=True)
    top = design["bench"]["top"]
    tree_path = os.path.join(folder, "bench.tree.json")
    command = ["verilator", "--json-only", "--json-only-output", tree_path, "--json-only-meta-output",
               os.path.join(folder, "bench.tree.meta.json"), "--timing", "--timescale", "1ns/1ps", "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "--top-module", top, "--Mdir", folder]
    command += [f"-I{os.path.join(ROOT, path)}" for path in design["bench"]["inc"]] + bench_sources(options, design)
    log = os.path.join(folder, "elab.log")
    if run(command, log, options.timeout) != 0 or not os.path.isfile(tree_path):
        fail(f"the elaboration failed (see {log})")
    with open(tree_path) as handle:
        modules = {module["addr"]: module for module in json.load(handle)["modulesp"]}

    # Find the cells of each module and the modules that hold a macro
    cells = {}
    for address, module in modules.items():
        cells[address] = []
        cells_of(module, [], cells[address])
        for _, cell in cells[address]:
            if cell.get("modp") not in modules:
                fail(f"cell {cell['name']} of {module['name']} has no module in {tree_path}")
    names = {address: module.get("origName", module["name"]) for address, module in modules.items()}
    memories = set()
    changed = True
    while changed:
        changed = False
        for address in cells:
            if address not in memories and any(names[cell["modp"]] in design["macros"] or cell["modp"] in memories
                                               for _, cell in cells[address]):
                memories.add(address)
                changed = True

    # Walk down from the bench, one instance path at a time
    gates = []
    tops = [address for address, module in modules.items() if module["name"] == top]
    if len(tops) != 1:
        fail(f"no single module {top} in {tree_path}")
    pending = [(["TOP", top], tops[0])]
    while pending:
        path, address = pending.pop()
        memory_clocks = {expression(pin["exprp"][0]) for _, cell in cells[address] if cell["modp"] in memories
                         for pin in cell.get("pinsp", []) if pin.get("exprp")}
        for cell_path, cell in cells[address]:
            if names[cell["modp"]] != GATE_MODULE:
                pending.append((path + cell_path, cell["modp"]))
                continue
            pins = {pin["name"]: pin for pin in cell.get("pinsp", [])}
            scope = ".".join(path + cell_path)
            if not scope.startswith(DUT + "."):
                print(f"note: {scope} is a clock gate outside the slice, not measured")
                continue
            module = names[address]
            if module in CONTROLLERS:
                kind = "controller"
            elif "gated_clk" in pins and pins["gated_clk"].get("exprp") and \
                    expression(pins["gated_clk"]["exprp"][0]) in memory_clocks:
                kind = "memory"
            else:
                kind = "register"
            gates.append({"gate": scope[len(DUT) + 1:].replace(".", "/"), "scope": scope, "module": module,
                          "kind": kind})
    return gates


# Each gate's scope must hold the ports that the harness probes
def check_gates(gates, scopes):
    for gate in gates:
        if gate["scope"] not in scopes:
            fail(f"gate {gate['gate']}: no scope {gate['scope']} in the simulation")
        missing = [port for port in GATE_PORTS if port not in scopes[gate["scope"]]]
        if missing:
            fail(f"gate {gate['gate']}: no {', '.join(missing)} variable in its scope")


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def simulate(options, binary, plusargs, list_path, name, extra=()):
    out_path = os.path.join(options.out, f"{name}.counts")
    log = os.path.join(options.out, f"{name}.log")
    command = [binary] + plusargs + [f"+activity_list={list_path}", f"+activity_out={out_path}",
                                     f"+activity_from_ns={options.from_ns}", f"+activity_to_ns={options.to_ns}"]
    command += list(extra)
    start = time.time()
    status = run(command, log, options.timeout)
    with open(log) as handle:
        lines = handle.read().splitlines()
    figures = dict(line.split()[1:3] for line in lines if line.startswith("FIGURE ") and len(line.split()) == 3)
    if status != 0 or "BENCH PASS" not in lines or any("BENCH FAIL" in line for line in lines):
        fail(f"the {name} run did not pass (exit {status}, see {log})")
    print(f"{name} run: BENCH PASS in {time.time() - start:.1f} s, "
          f"window {figures.get('power_from_ns')} to {figures.get('power_to_ns')} ns", flush=True)
    window = (figures.get("power_from_ns"), figures.get("power_to_ns"))
    if window != (f"{options.from_ns:g}", f"{options.to_ns:g}"):
        fail(f"the run's power window {window} is not the one asked for ({options.from_ns:g}, {options.to_ns:g})")
    return out_path, log


def read_scopes(path):
    scopes = {}
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if line.startswith("scope "):
                current = scopes.setdefault(words[1], set())
            elif current is not None and words:
                current.add(words[0])
    return scopes


# Find each group's variable: the RTL register, or the output of a kit flop that the RTL instantiates
def resolve(groups, scopes):
    found = {}
    missing = []
    for group in groups:
        parts = group.split("/")
        scope = ".".join([DUT] + parts[:-1])
        if parts[-1] in scopes.get(scope, ()):
            found[group] = (scope, parts[-1])
        elif "QN" in scopes.get(".".join([DUT] + parts), ()):
            found[group] = (".".join([DUT] + parts), "QN")
        else:
            missing.append(group)
    if missing:
        fail(f"{len(missing)} register groups have no variable in the simulation: {', '.join(missing[:10])}")
    return found


def read_counts(path):
    clocks, registers, enables, gates = {}, {}, {}, {}
    done = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "clock":
                clocks[words[1]] = {"edges": int(words[2]), "window": int(words[3])}
            elif words[0] == "register":
                values = [int(word) for word in words[2:]]
                per_clock = [values[4 + 3 * index: 7 + 3 * index] for index in range(len(clocks))]
                registers[words[1]] = {"changes": values[1], "off_edge": values[2], "window_off_edge": values[3],
                                       "clocks": dict(zip(clocks, per_clock))}
            elif words[0] == "enable":
                enables[words[1]] = dict(zip(clocks, (int(word) for word in words[2:])))
            elif words[0] == "gate":
                values = [int(word) for word in words[2:]]
                if len(values) != 7 + len(clocks):
                    fail(f"{path}: unread gate line {line.strip()}")
                gates[words[1]] = dict(zip(["edges", "window", "open", "window_open", "passed", "window_passed",
                                            "test_steps"], values))
                gates[words[1]]["apart"] = dict(zip(clocks, values[7:]))
            elif words[0] == "done":
                done = True
    if not done:
        fail(f"{path} is cut off")
    return clocks, registers, enables, gates


# Each group's clock: the one whose edges its changes fall on
def group_rows(groups, clocks, registers, enables):
    domains = [name for name, _ in CLOCKS]
    rows = []
    for group, entry in registers.items():
        clock = max(domains, key=lambda name: entry["clocks"][name][0])
        on_edge = entry["clocks"][clock][0]
        origin = "observed"
        if not on_edge:
            clock = HOME_CLOCK.get(group.split("/")[0], "clk_core")
            origin = "by unit, no change on a clock edge"
        cycles = clocks[clock]["window"]
        loads = entry["clocks"][clock][1]
        flops = groups[group].count
        bits = entry["clocks"][clock][2]
        enable = ""
        enable_pct = ""
        if group in enables:
            enable = ENABLES[group][1]
            enable_pct = f"{100.0 * enables[group][clock] / cycles:.1f}"
        rows.append({
            "group": group, "clock": clock, "origin": origin, "flops": flops, "mw": groups[group].total,
            "cycles": cycles, "loads": loads, "load_pct": 100.0 * loads / cycles,
            "bit_pct": 100.0 * bits / (flops * cycles), "enable_pct": enable_pct, "enable": enable,
            "run_pct": 100.0 * on_edge / clocks[clock]["edges"],
            "off_clock": entry["changes"] - on_edge, "window_off_clock": entry["window_off_edge"],
        })
    rows.sort(key=lambda row: -row["mw"])
    return rows


# Write and print the group table
def report_groups(options, clocks, rows):
    tsv = os.path.join(options.out, "activity.tsv")
    columns = ["group", "clock", "flops", "mw", "cycles", "loads", "load_pct", "bit_pct", "enable_pct", "enable",
               "run_pct", "origin", "off_clock", "window_off_clock"]
    write_tsv(tsv, columns, rows)
    for name, _ in CLOCKS:
        print(f"{name}: {clocks[name]['window']} rising edges in the window, {clocks[name]['edges']} in the run")
    lines = [(row["group"], row["clock"], row["flops"], f"{row['mw']:.3f}", row["loads"],
              f"{row['load_pct']:.1f}", f"{row['bit_pct']:.2f}", row["enable_pct"] or "-", f"{row['run_pct']:.1f}")
             for row in rows]
    power_breakdown.print_table("Register groups in the power window, largest power first",
                                ("register", "clock", "flops", "mW", "load cycles", "load %", "bits %", "enable %",
                                 "run load %"), lines)
    strays = [row for row in rows if row["window_off_clock"]]
    for row in strays:
        print(f"note: {row['group']} changed {row['window_off_clock']} times in the window off every clock edge")
    print(f"\ntable: {tsv}")
    print(f"FIGURE groups_measured {len(rows)}")
    print(f"FIGURE groups_unchanged {sum(1 for row in rows if row['loads'] == 0)}")


def write_tsv(path, columns, rows):
    with open(path, "w") as handle:
        handle.write("\t".join(columns) + "\n")
        for row in rows:
            values = [f"{row[name]:.4f}" if isinstance(row[name], float) else str(row[name]) for name in columns]
            handle.write("\t".join(values) + "\n")


def percent(part, whole):
    return 100.0 * part / whole if whole else None


def shown(value):
    return "-" if value is None else f"{value:.1f}"


# Each gate's clock: the first candidate that its clock input equals in every step of the run
# A domain clock follows its source once the controller hands it over, so a controller's own gates
# try the sources first and every other gate the domain clocks first.
def gate_rows(options, gates, clocks, counts):
    domains = [name for name, _ in CLOCKS + SOURCE_CLOCKS if name not in options.without_clock]
    sources = sorted(domains, key=lambda name: name not in {"clk_core_pll", "clk_dma_pll", "clk_cfg_pin", "scan_clk"})
    rows = []
    undecided = []
    for gate in gates:
        entry = counts.get(gate["gate"])
        if entry is None:
            fail(f"gate {gate['gate']} is missing from the counts")
        if entry["test_steps"]:
            fail(f"gate {gate['gate']}: test_enable was high in {entry['test_steps']} steps of the workload run")
        order = sources if gate["kind"] == "controller" else domains
        matches = [name for name in order if entry["apart"][name] == 0]
        if not matches:
            undecided.append(gate["gate"])
            continue
        clock = matches[0]
        if entry["edges"] != clocks[clock]["edges"] or entry["window"] != clocks[clock]["window"]:
            fail(f"gate {gate['gate']}: {entry['edges']} clock edges, but {clock} has {clocks[clock]['edges']}")
        if not entry["window"] and gate["kind"] != "controller":
            fail(f"gate {gate['gate']}: its clock {clock} never rose in the window")
        rows.append({
            "gate": gate["gate"], "module": gate["module"], "kind": gate["kind"], "clock": clock,
            "cycles": entry["window"], "open": entry["window_open"],
            "open_pct": percent(entry["window_open"], entry["window"]), "run_cycles": entry["edges"],
            "run_open": entry["open"], "run_pct": percent(entry["open"], entry["edges"]),
            "gated_edges": entry["window_passed"], "run_gated_edges": entry["passed"],
        })
    if undecided:
        fail(f"{len(undecided)} gates follow none of the clocks {', '.join(domains)}: {', '.join(undecided[:10])}")
    rows.sort(key=lambda row: (row["module"], natural(row["gate"])))
    return rows


# One row for each generate loop of gates
def loop_rows(rows):
    loops = {}
    for row in rows:
        if row["kind"] == "controller" or not re.search(r"\[\d+\]", row["gate"]):
            continue
        loops.setdefault((row["module"], re.sub(r"\[\d+\]", "[*]", row["gate"])), []).append(row)
    summary = []
    for (module, loop), members in sorted(loops.items(), key=lambda item: (item[0][0], natural(item[0][1]))):
        clocks = sorted({row["clock"] for row in members})
        window = [row["open_pct"] for row in members]
        run = [row["run_pct"] for row in members]
        summary.append({
            "loop": loop, "module": module, "gates": len(members), "clock": ",".join(clocks),
            "mean_open_pct": sum(window) / len(window), "max_open_pct": max(window),
            "mean_run_pct": sum(run) / len(run), "max_run_pct": max(run),
            "never_open": sum(1 for row in members if row["open"] == 0),
        })
    return summary


def report_gates(options, clocks, rows):
    for name, _ in SOURCE_CLOCKS:
        print(f"{name}: {clocks[name]['window']} rising edges in the window, {clocks[name]['edges']} in the run")
    tsv = os.path.join(options.out, "gates.tsv")
    columns = ["gate", "module", "kind", "clock", "cycles", "open", "open_pct", "run_cycles", "run_open", "run_pct",
               "gated_edges", "run_gated_edges"]
    write_tsv(tsv, columns, [{**row, "open_pct": shown(row["open_pct"]), "run_pct": shown(row["run_pct"])}
                             for row in rows])
    header = ("gate", "module", "drives", "clock", "cycles", "open cycles", "open %", "run open %")
    measured = [row for row in rows if row["kind"] != "controller"]
    drives = {"register": "registers", "memory": "memories"}
    lines = [(row["gate"], row["module"], drives[row["kind"]], row["clock"], row["cycles"], row["open"],
              shown(row["open_pct"]), shown(row["run_pct"])) for row in measured]
    power_breakdown.print_table("Clock gates of registers and memories in the power window, by module", header, lines)
    controllers = [row for row in rows if row["kind"] == "controller"]
    lines = [(row["gate"], row["module"], "domain clock", row["clock"], row["cycles"], row["open"],
              shown(row["open_pct"]), shown(row["run_pct"])) for row in controllers]
    power_breakdown.print_table("Clock controllers' own gates in the power window", header, lines)

    # Summarize the loops
    loops = loop_rows(rows)
    loop_tsv = os.path.join(options.out, "gate_loops.tsv")
    write_tsv(loop_tsv, ["loop", "module", "gates", "clock", "mean_open_pct", "max_open_pct", "mean_run_pct",
                         "max_run_pct", "never_open"], loops)
    lines = [(loop["loop"], loop["module"], loop["gates"], loop["clock"], f"{loop['mean_open_pct']:.1f}",
              f"{loop['max_open_pct']:.1f}", loop["never_open"], f"{loop['mean_run_pct']:.1f}",
              f"{loop['max_run_pct']:.1f}") for loop in loops]
    power_breakdown.print_table("Gates of a generate loop in the power window", ("loop", "module", "gates", "clock",
                                "mean open %", "max open %", "never open", "run mean open %", "run max open %"), lines)

    # Compare with the edges that left the gate
    for row in rows:
        if row["gated_edges"] != row["open"] or row["run_gated_edges"] != row["run_open"]:
            print(f"note: {row['gate']} passed {row['gated_edges']} edges in the window and {row['run_gated_edges']} "
                  f"in the run, against {row['open']} and {row['run_open']} open cycles")
    print(f"\ngate table: {tsv}")
    print(f"loop table: {loop_tsv}")
    print(f"FIGURE gates_measured {len(measured)}")
    print(f"FIGURE gates_never_open {sum(1 for row in measured if row['open'] == 0)}")
    print(f"FIGURE controller_gates_measured {len(controllers)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", help="instance table of the power check; without it only the gates are measured")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "register_activity"))
    parser.add_argument("--from-ns", type=float, default=2035, help="start of sign-off's power window")
    parser.add_argument("--to-ns", type=float, default=10066, help="end of sign-off's power window")
    parser.add_argument("--seed", type=int, default=1, help="Verilator's seed, as sign-off runs the bench")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--extra-gate", action="append", default=[], metavar="PATH",
                        help="test only: one more gate instance, slash separated below the slice")
    parser.add_argument("--without-clock", action="append", default=[], metavar="NAME",
                        help="test only: a clock that no gate may follow")
    options = parser.parse_args()
    options.out = os.path.abspath(options.out)
    os.makedirs(options.out, exist_ok=True)

    # Register groups and their power
    groups = {}
    if options.table:
        print(f"reading {options.table}", flush=True)
        _, _, groups, _ = power_breakdown.breakdown(power_breakdown.read_table(options.table), {"u_core"})
        print(f"{len(groups)} register groups, {sum(group.count for group in groups.values())} flops", flush=True)
    else:
        print("no power table, so the clock gates alone are measured", flush=True)

    # The workload run as sign-off makes it: its plusargs, then the first clock's period
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    workload = [entry for entry in design["bench"]["plusargs"] if "test=workload" in entry.split("+")]
    if len(workload) != 1:
        fail("design.json names no single workload run")
    plusargs = [f"+verilator+seed+{options.seed}"] + workload[0].split()
    plusargs += [f"+period_ns={design['clocks'][0]['period_ns']:g}"]
    print(f"workload: {' '.join(plusargs)}", flush=True)
    binary = build(options, design)

    # List the gates from the elaborated bench
    gates = elaborate(options, design)
    for path in options.extra_gate:
        gates.append({"gate": path, "scope": ".".join([DUT] + path.split("/")), "module": "-", "kind": "register"})
    kinds = {kind: sum(1 for gate in gates if gate["kind"] == kind) for kind in ("register", "memory", "controller")}
    print(f"elaboration: {len(gates)} clock gates, {kinds['register']} of registers, {kinds['memory']} of memories "
          f"and {kinds['controller']} in the clock controllers", flush=True)

    # Dump the scopes once, then watch every group and gate
    clock_lines = [f"clock {name} {DUT} {var}\n" for name, var in CLOCKS + SOURCE_CLOCKS]
    list_path = os.path.join(options.out, "clocks.list")
    with open(list_path, "w") as handle:
        handle.writelines(clock_lines)
    scope_path = os.path.join(options.out, "scopes.txt")
    simulate(options, binary, plusargs, list_path, "scopes", [f"+activity_scopes={scope_path}"])
    scopes = read_scopes(scope_path)
    found = resolve(groups, scopes)
    check_gates(gates, scopes)
    list_path = os.path.join(options.out, "groups.list")
    with open(list_path, "w") as handle:
        handle.writelines(clock_lines)
        for group, (scope, var) in sorted(found.items()):
            handle.write(f"register {group} {scope} {var}\n")
        for group, (terms, _) in sorted(ENABLES.items() if options.table else []):
            if group not in found:
                fail(f"enable of {group}, which the table does not have")
            handle.write(f"enable {group} {found[group][0]} {' '.join(terms)}\n")
        for gate in gates:
            handle.write(f"gate {gate['gate']} {gate['scope']}\n")
    counts_path, _ = simulate(options, binary, plusargs, list_path, "activity")
    clocks, registers, enables, gate_counts = read_counts(counts_path)

    # Report the groups, then the gates
    if options.table:
        report_groups(options, clocks, group_rows(groups, clocks, registers, enables))
    report_gates(options, clocks, gate_rows(options, gates, clocks, gate_counts))
    print("REGISTER ACTIVITY DONE")


if __name__ == "__main__":
    main()
