#!/usr/bin/env python3
# Clock-tree, utilization and SLVT targets of a layout
import argparse
import concurrent.futures
import glob
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MODES = ["func", "shift", "capture"]
DOMAINS = ["clk_core", "clk_dma", "clk_cfg"]

# Targets of the specification (section Targets), at SS
INSERTION_PS = 420.0
INSERTION_TOLERANCE_PS = 40.0
# Each domain's mean over its sinks, in every mode
MEAN_TOLERANCE_PS = 10.0
SKEW_PS = 80.0
SLVT_PCT = 32.0
# A clock net that drives more pins than this has no tree below it
TREE_FANOUT = 64

FIGURE = {
    "utilization": r"utilization (floorplan|layout) (\S+)(?: target (\S+) tolerance (\S+))? core (\S+) (\S+)",
    "slvt": r"slvt (\d+) cells (\d+) limit (\S+)",
    "network": r"network (\w+) root (\S+) sinks (\d+) macro_pins (\d+) buffers (\d+) gates (\d+) gated_sinks (\d+) "
               r"gated_buffers (\d+) max_fanout (\d+) other_loads (\d+)",
    "off_tree": r"off_tree (\d+)",
    "insertion": r"insertion (\w+) (\w+) sinks (\d+) untimed (\d+)(?: mean (\S+)(?: registers (\S+))? min (\S+) "
                 r"max (\S+) outside (\d+))? root (\S+)",
    "done": r"done (\w+)",
}


def newest_layout(results):
    layouts = glob.glob(os.path.join(results, "[0-9]*_*.def"))
    if not layouts:
        return None
    return max(layouts, key=lambda path: int(os.path.basename(path).split("_")[0]))


# Take the first floorplan beside the layout, else from the flow's results
def first_floorplan(layout, results):
    for folder in (os.path.dirname(os.path.abspath(layout)), results):
        path = os.path.join(folder, "1_floorplan.def")
        if os.path.isfile(path):
            return path
    return None


def run_session(options, stage, log):
    layout = options.floorplan if stage == "floorplan" else options.layout
    env = dict(os.environ, CLOCK_DEF=os.path.abspath(layout), CLOCK_STAGE=stage,
               CLOCK_CASE=os.path.abspath(options.case) if options.case else "",
               CLOCK_SPEF=os.path.abspath(options.spef) if options.spef else "",
               CLOCK_OUT=os.path.abspath(options.out), CLOCK_INSERTION_PS=str(INSERTION_PS),
               CLOCK_INSERTION_TOLERANCE_PS=str(INSERTION_TOLERANCE_PS), QT_QPA_PLATFORM="offscreen")
    command = ["openroad", "-threads", "1", "-exit", "-no_init", os.path.join(ROOT, "scripts", "clock_targets.tcl")]
    start = time.time()
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, cwd=ROOT, env=env, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=options.timeout).returncode
    except subprocess.TimeoutExpired:
        status = "timeout"
    except FileNotFoundError:
        status = "openroad not found"
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
    return status, time.time() - start, lines


# Read the figure lines of a report; any other FIGURE line is an error
def read_figures(lines):
    figures = []
    unread = []
    for line in lines:
        if not line.startswith("FIGURE "):
            continue
        body = line[len("FIGURE "):].strip()
        kind = body.split()[0]
        found = re.fullmatch(FIGURE.get(kind, r"(?!)"), body)
        if found:
            figures.append((kind, found.groups()))
        else:
            unread.append(line)
    return figures, unread


class Verdicts:
    def __init__(self):
        self.passed = []
        self.failed = []

    def judge(self, name, ok, text):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
        (self.passed if ok else self.failed).append(name)


def judge(figures, unread, verdicts, measured_modes):
    for line in unread:
        verdicts.judge("report", False, f"unread line '{line}'")

    # Judge the starting utilization at the floorplan, and only report the layout's
    found = {groups[0]: groups for kind, groups in figures if kind == "utilization"}
    if "floorplan" not in found:
        verdicts.judge("utilization", False, "no figure at the floorplan")
    else:
        _, value, target, tolerance, width, height = found["floorplan"]
        value, target, tolerance = float(value), float(target), float(tolerance)
        text = (f"{value:.1f}% at the floorplan, of a {float(width):.1f} x {float(height):.1f} um core, "
                f"target {target:.0f}% +/- {tolerance:.0f}")
        if "layout" in found:
            text += f", and {float(found['layout'][1]):.1f}% in the layout, which is not held to the target"
        verdicts.judge("utilization", abs(value - target) <= tolerance, text)

    # SLVT share of the logic cells
    found = [groups for kind, groups in figures if kind == "slvt"]
    if not found:
        verdicts.judge("slvt_share", False, "no figure")
    else:
        slvt, cells = int(found[0][0]), int(found[0][1])
        share = 100.0 * slvt / cells if cells else 100.0
        verdicts.judge("slvt_share", cells > 0 and share <= SLVT_PCT,
                       f"{slvt} of {cells} logic cells ({share:.1f}%), at most {SLVT_PCT:.0f}%")

    # Clock network of each domain: a tree, and no clock into logic
    networks = {groups[0]: groups for kind, groups in figures if kind == "network"}
    trees = {}
    for domain in DOMAINS:
        if domain not in networks:
            verdicts.judge(f"clock_tree {domain}", False, "no figure")
            trees[domain] = False
            continue
        _, root, sinks, macro_pins, buffers, gates, gated_sinks, gated_buffers, fanout, others = networks[domain]
        trees[domain] = int(buffers) > 0 and int(fanout) <= TREE_FANOUT
        text = (f"{sinks} sinks ({macro_pins} memory clock pins, {gated_sinks} behind gates) from {root}, {buffers} "
                f"buffers, {gates} clock gates, largest fanout {fanout}")
        if not trees[domain]:
            text = f"no clock tree: {text}"
        if int(others):
            text += f", {others} clock pins that are no sinks"
        if int(gated_buffers):
            text += f", {gated_buffers} buffers behind clock gates"
        verdicts.judge(f"clock_tree {domain}", trees[domain] and int(others) == 0 and int(gated_buffers) == 0, text)

    # Every register and memory clock pin outside the controllers on a domain tree
    found = [groups for kind, groups in figures if kind == "off_tree"]
    if not found:
        verdicts.judge("clock_sinks", False, "no figure")
    else:
        count = int(found[0][0])
        verdicts.judge("clock_sinks", count == 0,
                       f"{count} register or memory clock pins outside the controllers on no domain tree")

    # Insertion delay and skew in each mode
    insertion = {(groups[0], groups[1]): groups for kind, groups in figures if kind == "insertion"}
    for mode in MODES:
        for domain in DOMAINS:
            name = f"{mode} {domain}"
            if not trees.get(domain):
                verdicts.judge(f"insertion {name}", False, "no clock tree, so no insertion delay")
                verdicts.judge(f"mean {name}", False, "no clock tree, so no mean")
                verdicts.judge(f"skew {name}", False, "no clock tree, so no skew")
                continue
            if mode not in measured_modes or (mode, domain) not in insertion:
                verdicts.judge(f"insertion {name}", False, "no figure")
                verdicts.judge(f"mean {name}", False, "no figure")
                verdicts.judge(f"skew {name}", False, "no figure")
                continue
            _, _, sinks, untimed, mean, registers, low, high, outside, root = insertion[(mode, domain)]
            expected = int(networks[domain][2])
            if mean is None:
                verdicts.judge(f"insertion {name}", False, f"no sink timed ({untimed} untimed, root {root})")
                verdicts.judge(f"mean {name}", False, "no sink timed")
                verdicts.judge(f"skew {name}", False, "no sink timed")
                continue
            mean, low, high = float(mean), float(low), float(high)
            complete = int(untimed) == 0 and int(sinks) == expected
            text = (f"{sinks} sinks, mean {mean:.1f} ps, {low:.1f} to {high:.1f} ps from the clock pin, "
                    f"{outside} outside {INSERTION_PS:.0f} +/- {INSERTION_TOLERANCE_PS:.0f} ps; "
                    f"controller output at {float(root):.1f} ps")
            if registers is not None:
                text += f", registers alone {float(registers):.1f} ps"
            if not complete:
                text += f", {untimed} untimed of {expected}"
            verdicts.judge(f"insertion {name}", complete and int(outside) == 0, text)
            verdicts.judge(f"mean {name}", complete and abs(mean - INSERTION_PS) <= MEAN_TOLERANCE_PS,
                           f"{mean:.1f} ps over {sinks} sinks, {mean - INSERTION_PS:+.1f} ps from {INSERTION_PS:.0f} ps, "
                           f"at most {MEAN_TOLERANCE_PS:.0f} ps off")
            verdicts.judge(f"skew {name}", complete and high - low <= SKEW_PS,
                           f"{high - low:.1f} ps over {sinks} sinks, memory clock pins included, "
                           f"at most {SKEW_PS:.0f} ps")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", default=os.path.join(ROOT, "build", "flow", "results"))
    parser.add_argument("--layout", help="DEF of a placed, clock-tree or routed design (default: the newest stage)")
    parser.add_argument("--floorplan", help="DEF of the first floorplan (default: 1_floorplan.def beside the layout)")
    parser.add_argument("--spef", help="parasitics of a routed design (default: extracted from the routed wires)")
    parser.add_argument("--case", help="Tcl script from tests/cases that spoils the layout after reading")
    parser.add_argument("--report", help="judge this saved figure report, and run nothing")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "checks", "clock"))
    parser.add_argument("--timeout", type=int, default=900)
    options = parser.parse_args()
    start = time.time()
    verdicts = Verdicts()

    if options.report:
        print(f"report: {options.report}", flush=True)
        if not os.path.isfile(options.report):
            print(f"CLOCK TARGETS FAIL: {options.report} not found")
            sys.exit(1)
        with open(options.report) as handle:
            lines = handle.read().splitlines()
        figures, unread = read_figures(lines)
        measured = {groups[0] for kind, groups in figures if kind == "done"} & set(MODES)
    else:
        options.layout = options.layout or newest_layout(options.results)
        if not options.layout or not os.path.isfile(options.layout):
            print(f"CLOCK TARGETS FAIL: layout {options.layout} not found")
            sys.exit(1)
        os.makedirs(options.out, exist_ok=True)
        options.floorplan = options.floorplan or first_floorplan(options.layout, options.results)
        extracted = os.path.join(options.out, "layout.spef")
        if os.path.exists(extracted) and not (options.spef and os.path.samefile(options.spef, extracted)):
            os.remove(extracted)

        # Read the floorplan and the layout: utilization, SLVT cells and the clock networks
        print(f"floorplan: {options.floorplan or 'no 1_floorplan.def beside the layout or in ' + options.results}",
              flush=True)
        print(f"layout: {options.layout}", flush=True)
        stages = ["layout"] + (["floorplan"] if options.floorplan else [])
        with concurrent.futures.ThreadPoolExecutor(max_workers=len(stages)) as pool:
            jobs = {stage: pool.submit(run_session, options, stage, os.path.join(options.out, f"{stage}.log"))
                    for stage in stages}
        report = []
        for stage in reversed(stages):
            status, seconds, lines = jobs[stage].result()
            print(f"{stage}: read in {seconds:.0f} s, exit {status}", flush=True)
            for line in lines:
                if line.startswith("parasitics:") or line.startswith("  off tree"):
                    print(f"  {stage}: {line.strip()}")
            if status != 0 or f"FIGURE done {stage}" not in lines:
                print("\n".join(lines[-15:]))
                verdicts.judge(f"session {stage}", False, f"ended with {status} (see {options.out}/{stage}.log)")
                continue
            report += [line for line in lines if line.startswith("FIGURE ")]
        if "session layout" in verdicts.failed:
            print(f"CLOCK TARGETS FAIL: the layout session ended without its figures (see {options.out}/layout.log)")
            sys.exit(1)
        if not options.spef and os.path.isfile(extracted):
            options.spef = extracted
        figures, unread = read_figures(report)
        no_tree = [groups[0] for kind, groups in figures
                   if kind == "network" and (int(groups[4]) == 0 or int(groups[8]) > TREE_FANOUT)]

        # Time each mode at SS, in parallel sessions, once every domain has a tree
        measured = set()
        if no_tree:
            print(f"timing: skipped, no clock tree on {', '.join(no_tree)}", flush=True)
        else:
            print(f"timing: {', '.join(MODES)} at SS, one session each, parasitics from "
                  f"{options.spef or 'the placement'}", flush=True)
            with concurrent.futures.ThreadPoolExecutor(max_workers=len(MODES)) as pool:
                jobs = {mode: pool.submit(run_session, options, mode, os.path.join(options.out, f"{mode}.log"))
                        for mode in MODES}
            for mode in MODES:
                status, seconds, lines = jobs[mode].result()
                print(f"timing: {mode} in {seconds:.0f} s, exit {status}", flush=True)
                for line in lines:
                    if line.startswith("  earliest") or line.startswith("  untimed"):
                        print(f"  {mode}: {line.strip()}")
                if status == 0 and f"FIGURE done {mode}" in lines:
                    measured.add(mode)
                    report += [line for line in lines if line.startswith("FIGURE insertion")]
                    report.append(f"FIGURE done {mode}")
                else:
                    print("\n".join(lines[-15:]))
                    verdicts.judge(f"session {mode}", False, f"ended with {status} (see {options.out}/{mode}.log)")
            figures, unread = read_figures(report)

        # Keep the figures as the report of this layout
        with open(os.path.join(options.out, "clock_targets.txt"), "w") as handle:
            handle.write(f"# Figures of {options.layout}\n" + "\n".join(report) + "\n")

    judge(figures, unread, verdicts, measured)
    elapsed = time.time() - start
    if verdicts.failed:
        print(f"CLOCK TARGETS FAIL: {len(verdicts.failed)} of {len(verdicts.failed) + len(verdicts.passed)} "
              f"({', '.join(sorted({name.split()[0] for name in verdicts.failed}))}) in {elapsed:.0f} s")
        sys.exit(1)
    print(f"CLOCK TARGETS PASS: {len(verdicts.passed)} items in {elapsed:.0f} s")


if __name__ == "__main__":
    main()
