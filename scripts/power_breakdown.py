#!/usr/bin/env python3
"""Power breakdown of a sign-off run"""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLASSES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw"]
THRESHOLDS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")

# Bins of the cells outside the modules, first match wins
BINS = [
    ("fill, decap and tap", "cell FILLER*, DECAP*, TAPCELL*",
     lambda name, cell: cell.startswith(("FILLER", "DECAP", "TAPCELL"))),
    ("clock tree", "instance clkbuf_*, clkload*, cts_*",
     lambda name, cell: name.startswith(("clkbuf_", "clkload", "cts_"))),
    ("repair buffers", "instance hold*, rebuffer*, split*, load_slew*, max_length*, max_cap*, wire*, remap*",
     lambda name, cell: re.match(r"(hold|rebuffer|split|load_slew|max_length|max_cap|wire|remap)\d+$", name)),
    ("port buffers", "instance input*, output*, port_buffer*",
     lambda name, cell: re.match(r"(input|output|port_buffer)\d+$", name)),
    ("ECO gates", "instance eco*, eco_*_",
     lambda name, cell: re.match(r"eco_?\d+_?$", name)),
    ("flattened logic", "instance _N_ (synthesis names, no hierarchy)",
     lambda name, cell: re.match(r"_\d+_$", name)),
    ("top-level cells", "any other name without a dot",
     lambda name, cell: "." not in name),
]


def fail(text):
    print(f"power_breakdown: {text}", file=sys.stderr)
    sys.exit(1)


def read_report(path):
    if not path.is_file():
        fail(f"no report {path}")
    try:
        figures = json.loads(path.read_text())["figures"]
    except (ValueError, KeyError) as error:
        fail(f"{path}: no figures ({error})")
    missing = [name for name in CLASSES + ["workload_ns"] if name not in figures]
    if missing:
        fail(f"{path}: figures missing: {', '.join(missing)}")
    return figures


def read_instances(path):
    if not path.is_file():
        fail(f"no instance table {path}")
    rows = []
    with path.open() as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            fail(f"{path}:1: header is not {' '.join(COLUMNS)}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                fail(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}: {line.strip()!r}")
            try:
                internal, switching, leakage, total = (float(value) * 1e3 for value in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: a power that is not a number: {line.strip()!r}")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                fail(f"{path}:{number}: total is not internal + switching + leakage")
            rows.append((fields[0], fields[1], internal, switching, leakage, total))
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_shares(path):
    if path is None:
        return {}
    if not path.is_file():
        fail(f"no configuration {path}")
    try:
        power = tomllib.loads(path.read_text()).get("power", {})
    except tomllib.TOMLDecodeError as error:
        fail(f"{path}: {error}")
    return {cell: float(value) for cell, value in power.get("macro_mw", {}).items()}


def bin_of(name, cell):
    if "." in name and not cell.startswith(("FILLER", "DECAP", "TAPCELL")):
        return name.split(".")[0]
    return next(label for label, _, test in BINS if test(name, cell))


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by class, macro, module and threshold voltage.")
    parser.add_argument("folder", type=Path, help="sign-off output folder of one level")
    parser.add_argument("--limits", type=Path, help="configuration whose [power] macro_mw gives the analysis power")
    args = parser.parse_args()

    # Read the report and the instance table
    print(f"power_breakdown: reading {args.folder}")
    figures = read_report(args.folder / "report.json")
    rows = read_instances(args.folder / "power" / "instances.tsv")
    shares = read_shares(args.limits)
    print(f"power_breakdown: {len(rows)} instances, workload {figures['workload_ns']:.3f} ns")

    # Classes
    print("\nclass (report.json)            mW")
    for name in CLASSES:
        print(f"  {name:28s}{figures[name]:9.3f}")

    # Macros
    macros = [row for row in rows if not STANDARD_CELL.search(row[1])]
    print(f"\n{'macro':48s}{'cell':18s}{'internal':>10s}{'switching':>10s}{'leakage':>10s}{'total':>10s}"
          f"{'analysis':>10s}{'with it':>10s}")
    sums = [0.0] * 6
    for name, cell, internal, switching, leakage, total in sorted(macros):
        share = shares.get(cell, 0.0)
        values = [internal, switching, leakage, total, share, total + share]
        sums = [a + b for a, b in zip(sums, values)]
        print(f"{name:48s}{cell:18s}" + "".join(f"{value:10.4f}" for value in values))
    print(f"{'all macros':66s}" + "".join(f"{value:10.4f}" for value in sums))
    print(f"macro class: Liberty {sums[3]:.3f} mW + analysis {sums[4]:.3f} mW = {sums[5]:.3f} mW,"
          f" report {figures['macro_power_mw']:.3f} mW")

    # Modules and bins of the standard cells
    groups = {}
    for name, cell, internal, switching, leakage, total in rows:
        if not STANDARD_CELL.search(cell):
            continue
        group = groups.setdefault(bin_of(name, cell), [0, 0.0, 0.0, 0.0, 0.0])
        group[0] += 1
        for index, value in enumerate((internal, switching, leakage, total), start=1):
            group[index] += value
    print(f"\n{'module or bin':24s}{'cells':>8s}{'internal':>10s}{'switching':>10s}{'leakage':>10s}{'total':>10s}")
    cells_sum = [0, 0.0, 0.0, 0.0, 0.0]
    for label, group in sorted(groups.items(), key=lambda item: -item[1][4]):
        cells_sum = [a + b for a, b in zip(cells_sum, group)]
        print(f"{label:24s}{group[0]:8d}" + "".join(f"{value:10.4f}" for value in group[1:]))
    print(f"{'standard cells':24s}{cells_sum[0]:8d}" + "".join(f"{value:10.4f}" for value in cells_sum[1:]))
    print("bins of cells outside the modules (a dotted name goes to its first level):")
    for label, rule, _ in BINS:
        print(f"  {label}: {rule}")

    # Leakage by threshold voltage, fill, decap and tap left out
    print(f"\n{'threshold voltage':24s}{'cells':>8s}{'leakage':>10s}")
    logic = [(STANDARD_CELL.search(row[1]), row) for row in rows
             if not row[1].startswith(("FILLER", "DECAP", "TAPCELL"))]
    for suffix, label in THRESHOLDS.items():
        picked = [row for match, row in logic if match and match.group(1) == suffix]
        print(f"{label:24s}{len(picked):8d}{sum(row[4] for row in picked):10.4f}")
    print(f"{'macros':24s}{len(macros):8d}{sum(row[4] for row in macros):10.4f}")

    # Total against the report
    table = sum(row[5] for row in rows)
    print(f"\ninstances {table:.3f} mW + analysis {sums[4]:.3f} mW = {table + sums[4]:.3f} mW,"
          f" report power_mw {figures['power_mw']:.3f} mW")


if __name__ == "__main__":
    main()
