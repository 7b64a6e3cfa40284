#!/usr/bin/env python3
# Power breakdown of an instance table
import argparse
import json
import math
import os
import re
import sys
import tomllib
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
# Powers in W in the table, kept in mW here
POWERS = {"internal_w": "internal", "switching_w": "switching", "leakage_w": "leakage", "total_w": "total"}

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FILL_CELL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
REGISTER_CELL = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLOCK_GATE_CELL = re.compile(r"^ICG")
CLOCK_TREE_NAME = re.compile(r"^(clkbuf_|clock_pad_|clock_memory_|clock_trim_|clock_entry_)")

# Rows for cells whose names carry no unit
UNNAMED = [
    (CLOCK_TREE_NAME, "(clock tree)"),
    (re.compile(r"^(rebuffer|load_slew)\d+$"), "(repair buffers)"),
    (re.compile(r"^hold\d+$"), "(hold buffers)"),
    (re.compile(r"^remap\d+$"), "(remapped logic)"),
    (re.compile(r"^(input|output)\d+$"), "(port buffers)"),
    (re.compile(r"^(scan_en|test_mode)_tree"), "(scan_en and test_mode trees)"),
    (re.compile(r"^_\d+_(_\d+)?$"), "(synthesized logic, flattened)"),
    (re.compile(r"^(FILLER_|PHY_EDGE_ROW_|TAP_TAPCELL_ROW_)"), "(fillers, decaps and taps)"),
]

KINDS = ["macros", "registers", "clock tree", "clock gates", "other logic", "fillers and taps"]


def fail(message):
    print(f"POWER BREAKDOWN FAIL: {message}", flush=True)
    sys.exit(1)


# Read the table, failing on any line that does not give an instance and four finite powers
def read_table(path):
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    rows = []
    header = None
    seen = set()
    with handle:
        for number, line in enumerate(handle, 1):
            if not line.endswith("\n"):
                fail(f"{path} line {number}: no line end, the table is cut off")
            line = line.rstrip("\r\n")
            if line.startswith("#"):
                continue
            fields = line.split("\t")
            if header is None:
                missing = [name for name in COLUMNS if name not in fields]
                if missing:
                    fail(f"{path} line {number}: header lacks column {', '.join(missing)}")
                header = fields
                index = {name: fields.index(name) for name in COLUMNS}
                continue
            if len(fields) != len(header):
                fail(f"{path} line {number}: unparsed line, {len(fields)} fields where the header has {len(header)}")
            row = {"instance": fields[index["instance"]], "cell": fields[index["cell"]]}
            if not row["instance"] or not row["cell"]:
                fail(f"{path} line {number}: empty instance or cell name")
            if row["instance"] in seen:
                fail(f"{path} line {number}: instance {row['instance']} appears twice")
            seen.add(row["instance"])
            for column, name in POWERS.items():
                text = fields[index[column]]
                try:
                    value = float(text)
                except ValueError:
                    value = math.nan
                if not math.isfinite(value):
                    fail(f"{path} line {number}: {column} of {row['instance']} is not a number ({text!r})")
                row[name] = value * 1e3
            parts = row["internal"] + row["switching"] + row["leakage"]
            if abs(row["total"] - parts) > 1e-9 + 1e-6 * abs(row["total"]):
                fail(f"{path} line {number}: total of {row['instance']} is not the sum of its parts")
            rows.append(row)
    if header is None:
        fail(f"{path}: empty, no header")
    if not rows:
        fail(f"{path}: header only, no instance")
    return rows


def is_macro(cell):
    return not STANDARD_CELL.search(cell)


def cell_kind(row):
    cell = row["cell"]
    if is_macro(cell):
        return "macros"
    if FILL_CELL.match(cell):
        return "fillers and taps"
    if REGISTER_CELL.match(cell):
        return "registers"
    if CLOCK_GATE_CELL.match(cell):
        return "clock gates"
    if CLOCK_TREE_NAME.match(row["instance"]):
        return "clock tree"
    return "other logic"


def unit_of(instance, split):
    parts = instance.split("/")
    if len(parts) == 1:
        for pattern, row in UNNAMED:
            if pattern.match(instance):
                return row
        return "(other cells without a unit)"
    if parts[0] in split and len(parts) > 2:
        return "/".join(parts[:2])
    return parts[0]


# Take a flop's name back to its RTL register
# Synthesis appends the cell kind ($_DFFE_PP_ and the like) and the bit index, and the
# scan swap keeps the name, so u_core/u_pages/link_q[17]$_DFFE_PP_ is u_core/u_pages/link_q.
# Flops that the RTL instantiates as kit cells keep their instance name.
def register_group(instance):
    name = re.sub(r"\$_[A-Z0-9_]+$", "", instance)
    return re.sub(r"(\[\d+\])+$", "", name)


class Sum:
    def __init__(self):
        self.count = 0
        self.power = dict.fromkeys(POWERS.values(), 0.0)

    def add(self, row):
        self.count += 1
        for name in self.power:
            self.power[name] += row[name]

    @property
    def total(self):
        return self.power["total"]


def breakdown(rows, split):
    kinds = defaultdict(Sum)
    units = defaultdict(lambda: defaultdict(Sum))
    groups = defaultdict(Sum)
    macros = {}
    for row in rows:
        kind = cell_kind(row)
        kinds[kind].add(row)
        kinds["all"].add(row)
        if kind != "macros":
            kinds["standard cells"].add(row)
        else:
            macros[row["instance"]] = row
        unit = units[unit_of(row["instance"], split)]
        unit["all"].add(row)
        unit[kind].add(row)
        if kind == "registers":
            groups[register_group(row["instance"])].add(row)
    return kinds, units, groups, macros


def print_table(title, header, lines):
    print(f"\n{title}")
    widths = [max(len(str(item[column])) for item in [header] + lines) for column in range(len(header))]
    for item in [header] + lines:
        cells = [str(value).ljust(widths[column]) if column == 0 else str(value).rjust(widths[column])
                 for column, value in enumerate(item)]
        print("  " + "  ".join(cells))


def share(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "-"


# Sign-off's figures beside the sums, with the specification's fixed macro powers taken off
def compare_report(report_path, limits_path, kinds, macros):
    with open(report_path) as handle:
        figures = json.load(handle)["figures"]
    with open(limits_path, "rb") as handle:
        fixed = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    added = sum(fixed.get(row["cell"], 0.0) for row in macros.values())
    pairs = [
        ("power_mw less the fixed macro powers", figures["power_mw"] - added, kinds["all"].total),
        ("internal_power_mw", figures["internal_power_mw"], kinds["all"].power["internal"]),
        ("switching_power_mw", figures["switching_power_mw"], kinds["all"].power["switching"]),
        ("leakage_power_mw", figures["leakage_power_mw"], kinds["all"].power["leakage"]),
        ("macro_power_mw less the fixed macro powers", figures["macro_power_mw"] - added, kinds["macros"].total),
        ("sequential_power_mw", figures["sequential_power_mw"], kinds["registers"].total),
        ("clock_power_mw", figures["clock_power_mw"], kinds["clock tree"].total + kinds["clock gates"].total),
        ("combinational_power_mw", figures["combinational_power_mw"], kinds["other logic"].total),
    ]
    lines = [(name, f"{signoff:.4f}", f"{ours:.4f}", f"{ours - signoff:+.4f}") for name, signoff, ours in pairs]
    print_table(f"Sign-off figures ({report_path}), fixed macro powers {added:.1f} mW",
                ("figure", "sign-off", "table", "difference"), lines)
    print("  (the table's clock row is the clock tree and the clock gates; sign-off also counts the cells"
          " on the clock path inside the clock controllers)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="instance table of the power check (instances.tsv)")
    parser.add_argument("--split", default="u_core", help="top instances whose units are one level down")
    parser.add_argument("--groups", type=int, default=40, help="register groups to list, largest first")
    parser.add_argument("--report", help="sign-off report.json of the same run, to compare with")
    parser.add_argument("--limits", default=os.path.join(ROOT, "signoff", "rac_slice.limits.toml"))
    parser.add_argument("--standard-cell-max-mw", type=float,
                        help="fail when the standard cells together take more than this")
    options = parser.parse_args()

    # Read the table
    print(f"reading {options.table}", flush=True)
    rows = read_table(options.table)
    print(f"{len(rows)} instances read", flush=True)
    kinds, units, groups, macros = breakdown(rows, set(options.split.split(",")))
    total = kinds["all"].total

    # By cell kind
    lines = [(kind, kinds[kind].count, f"{kinds[kind].total:.3f}", f"{kinds[kind].power['leakage']:.3f}",
              share(kinds[kind].total, total)) for kind in KINDS]
    lines.append(("all", kinds["all"].count, f"{total:.3f}", f"{kinds['all'].power['leakage']:.3f}", "100.0"))
    lines.append(("standard cells (all but macros)", kinds["standard cells"].count,
                  f"{kinds['standard cells'].total:.3f}", f"{kinds['standard cells'].power['leakage']:.3f}",
                  share(kinds["standard cells"].total, total)))
    print_table("By cell kind", ("kind", "cells", "mW", "leakage mW", "%"), lines)

    # Macros by master and instance
    masters = defaultdict(Sum)
    for row in macros.values():
        masters[row["cell"]].add(row)
    lines = []
    for master in sorted(masters, key=lambda name: -masters[name].total):
        lines.append((master, masters[master].count, f"{masters[master].total:.3f}",
                      f"{masters[master].power['leakage']:.3f}"))
        for name in sorted(macros):
            if macros[name]["cell"] == master:
                lines.append(("  " + name, "", f"{macros[name]['total']:.3f}", f"{macros[name]['leakage']:.3f}"))
    print_table("Macros by master and instance (Liberty power only)", ("macro", "count", "mW", "leakage mW"), lines)

    # By unit, with its macros and registers apart
    lines = []
    for unit in sorted(units, key=lambda name: -units[name]["all"].total):
        parts = units[unit]
        rest = parts["all"].total - parts["macros"].total - parts["registers"].total
        lines.append((unit, parts["all"].count, f"{parts['all'].total:.3f}", f"{parts['macros'].total:.3f}",
                      f"{parts['registers'].total:.3f}", parts["registers"].count, f"{rest:.3f}",
                      f"{parts['all'].power['leakage']:.3f}", share(parts["all"].total, total)))
    print_table("By unit", ("unit", "cells", "mW", "macros mW", "registers mW", "flops", "other mW", "leakage mW", "%"),
                lines)

    # By register group
    order = sorted(groups, key=lambda name: -groups[name].total)
    lines = [(name, groups[name].count, f"{groups[name].total:.3f}",
              f"{groups[name].total / groups[name].count * 1e3:.2f}") for name in order[:options.groups]]
    print_table(f"Register groups, the largest {min(options.groups, len(order))} of {len(order)}",
                ("register", "flops", "mW", "uW per flop"), lines)

    if options.report:
        compare_report(options.report, options.limits, kinds, macros)

    # Figures for later checks
    print()
    print(f"FIGURE total_mw {total:.4f}")
    for kind in KINDS:
        print(f"FIGURE {kind.replace(' ', '_')}_mw {kinds[kind].total:.4f}")
    print(f"FIGURE standard_cell_mw {kinds['standard cells'].total:.4f}")
    print(f"FIGURE leakage_mw {kinds['all'].power['leakage']:.4f}")
    print(f"FIGURE macro_leakage_mw {kinds['macros'].power['leakage']:.4f}")
    print(f"FIGURE registers {kinds['registers'].count}")
    print(f"FIGURE register_groups {len(groups)}")
    print(f"FIGURE clock_tree_cells {kinds['clock tree'].count}")
    print(f"FIGURE clock_gates {kinds['clock gates'].count}")
    print(f"FIGURE macros {kinds['macros'].count}")
    for unit in sorted(units):
        print(f"UNIT {unit.replace(' ', '_')} {units[unit]['all'].count} {units[unit]['all'].total:.4f}")
    for name in order:
        print(f"GROUP {name} {groups[name].count} {groups[name].total:.4f}")
    if options.standard_cell_max_mw is not None:
        standard = kinds["standard cells"].total
        if standard > options.standard_cell_max_mw:
            fail(f"standard-cell power {standard:.2f} mW is over {options.standard_cell_max_mw:.2f} mW")
        print(f"standard-cell power {standard:.2f} mW, at most {options.standard_cell_max_mw:.2f} mW: PASS")
    print("POWER BREAKDOWN DONE")


if __name__ == "__main__":
    main()
