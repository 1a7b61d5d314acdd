#!/usr/bin/env python3
"""Spare and revision cell tables"""

import argparse
import glob
import os
import re
import sys

PREFIX = "spare_"
LEVELS = ("sdn_plane", "sdn_top")


def fail(message):
    print(f"spare_table: {message}")
    print("SPARE TABLE FAIL")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_cells(path):
    cells = []
    for line in open(path):
        words = line.split("#")[0].split()
        if len(words) == 2:
            cells.append((words[0], words[1]))
    if not cells:
        fail(f"no cells in {path}")
    return cells


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    if not sizes:
        fail("no cell sizes in the abstracts")
    return sizes


DEFS = {}


def read_def(path):
    """Units, components (master, x, y, orientation) and nets (list of instance, pin)."""
    if path in DEFS:
        return DEFS[path]
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"no COMPONENTS in {path}")
    components = {}
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        components[plain(words[1])] = (words[2], place and (int(place.group(1)), int(place.group(2)), place.group(3)))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        fail(f"no NETS in {path}")
    nets = {}
    for entry in re.split(r";\s*\n", section.group(1)):
        head = re.match(r"\s*- (\S+)", entry)
        if head:
            connections = entry.split("+")[0]
            nets[plain(head.group(1))] = [(plain(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", connections)]
    DEFS[path] = units, components, nets
    return DEFS[path]


def box(component, sizes, units):
    master, (x, y, orientation) = component
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / units, y / units, x / units + width, y / units + height


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + cell)
    return "\n".join(lines)


def spare_groups(level, path, cells, sizes):
    """Rows of the group table of one level."""
    units, components, _ = read_def(path)
    names = sorted((name for name, _ in cells), key=len, reverse=True)
    groups = {}
    for instance, component in components.items():
        if not instance.startswith(PREFIX):
            continue
        rest = instance[len(PREFIX):]
        cell = next((name for name in names if rest.endswith("_" + name) and len(rest) > len(name) + 1), None)
        if cell is None:
            fail(f"{level}: {instance} is no cell of the group's list")
        groups.setdefault(rest[:-len(cell) - 1], {})[cell] = component
    if not groups:
        fail(f"{level}: no spare instances in {path}")
    rows = []
    for group in sorted(groups):
        members = groups[group]
        for name, master in cells:
            if name not in members or members[name][0] != master:
                fail(f"{level}: group {group} has no {name} ({master})")
            if members[name][1] is None:
                fail(f"{level}: {PREFIX}{group}_{name} is not placed")
            if master not in sizes:
                fail(f"{level}: no size of {master}")
        boxes = [box(component, sizes, units) for component in members.values()]
        left, bottom = min(b[0] for b in boxes), min(b[1] for b in boxes)
        right, top = max(b[2] for b in boxes), max(b[3] for b in boxes)
        rows.append([f"``{group}``", f"{(left + right) / 2:.2f}", f"{(bottom + top) / 2:.2f}",
                     f"``{PREFIX}{group}_*``, {len(members)}"])
    print(f"spare_table: {level}, {len(rows)} groups of {len(cells)} cells from {path}")
    return rows


def revision_rows(level, path, sizes):
    """Rows of the revision table of one level: which tie cell of each bit drives the read mux."""
    units, components, nets = read_def(path)
    rows = []
    for bit in range(4):
        stem = f"u_ring.u_revision.g_bit[{bit}]."
        places = {}
        loads = {}
        for side, pin in (("u_high", "H"), ("u_low", "L")):
            name = stem + side
            if name not in components or components[name][1] is None:
                fail(f"{level}: no placed {name}")
            left, bottom, right, top = box(components[name], sizes, units)
            places[side] = f"({(left + right) / 2:.2f}, {(bottom + top) / 2:.2f})"
            loads[side] = [member for members in nets.values() if (name, pin) in members
                           for member in members if member != (name, pin)]
        used = [side for side in ("u_high", "u_low") if loads[side]]
        if len(used) != 1 or len(loads[used[0]]) != 1:
            fail(f"{level}: bit {bit} must have exactly one tie cell with one load, "
                 f"found {loads['u_high']} on u_high and {loads['u_low']} on u_low")
        instance, pin = loads[used[0]][0]
        rows.append([f"``{level}``", str(bit), str(4 + bit), str(1 if used[0] == "u_high" else 0),
                     f"``{used[0]}``", f"``{instance}/{pin}`` ({components[instance][0].replace('_ASAP7_75t_R', '')})",
                     places["u_high"], places["u_low"]])
    return rows


def wire_layers(path):
    """Count the signal wire segments of a final DEF on each layer."""
    text = open(path).read()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        fail(f"no NETS in {path}")
    counts = {}
    for layer in re.findall(r"(?:ROUTED|FIXED|COVER|NEW) (\w+) (?:TAPER(?:RULE \w+)? |STYLE \d+ )?\( [^)]*\) \(", section.group(1)):
        counts[layer] = counts.get(layer, 0) + 1
    if not counts:
        fail(f"no routed signal wires in {path}")
    return counts


def replace_block(text, name, body):
    start = f".. generated {name}\n"
    end = f".. end generated {name}\n"
    if text.count(start) != 1 or text.count(end) != 1:
        fail(f"no single block {name} in the document")
    head, rest = text.split(start)
    _, tail = rest.split(end)
    return f"{head}{start}\n{body}\n\n{end}{tail}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plane-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--cells", default="flow/spare_cells.txt")
    parser.add_argument("--doc", required=True)
    parser.add_argument("--run", default="", help="name of the run that built the levels, such as final-6")
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    lefs = args.lef or sorted(glob.glob(platform + "/lef/asap7sc7p5t_28_*_1x_*.lef"))
    sizes = read_sizes(lefs)
    cells = read_cells(args.cells)
    source = f"run {args.run}" if args.run else "the development build"
    command = "make spare-table" + (f" RUN_NAME={args.run}" if args.run else "")

    # Write the group table of each level
    text = open(args.doc).read()
    for level, path in zip(LEVELS, (args.plane_def, args.top_def)):
        rows = spare_groups(level, path, cells, sizes)
        body = list_table(["group", "centre x (um)", "centre y (um)", "cells"], rows, [25, 20, 20, 35])
        body += (f"\n\nGenerated by ``{command}`` from {source}, ``{level}`` final DEF, "
                 f"{len(rows)} groups. The centre is that of the box around the group's cells.")
        text = replace_block(text, f"spares {level}", body)

    # Write the revision cells of both levels
    rows = []
    for level, path in zip(LEVELS, (args.plane_def, args.top_def)):
        rows += revision_rows(level, path, sizes)
    body = list_table(["level", "bit", "``ID`` bit", "value", "cell in use", "read mux input", "``u_high`` at (um)",
                       "``u_low`` at (um)"], rows)
    body += f"\n\nGenerated by ``{command}`` from {source}, final DEF of both levels."
    text = replace_block(text, "revision cells", body)
    for row in rows:
        print(f"spare_table: {row[0].strip('`')} bit {row[1]} reads {row[3]} from {row[4].strip('`')}")

    # Write the layers that carry signal wires at each level
    rows = []
    for level, path in zip(LEVELS, (args.plane_def, args.top_def)):
        counts = wire_layers(path)
        layers = sorted(counts, key=lambda layer: int(re.sub(r"\D", "", layer) or 0))
        rows.append([f"``{level}``", ", ".join(layers), f"{counts.get('M1', 0)}",
                     f"{sum(counts.values()):,}"])
        print(f"spare_table: {level} signal wires on {', '.join(layers)}, {counts.get('M1', 0)} on M1")
    body = list_table(["level", "layers with signal wires", "wire segments on M1", "wire segments in all"], rows)
    body += f"\n\nGenerated by ``{command}`` from {source}, routed signal nets of both final DEFs (vias not counted)."
    text = replace_block(text, "signal layers", body)

    open(args.doc, "w").write(text)
    print(f"SPARE TABLE PASS: {args.doc}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError, IndexError, AttributeError) as error:
        fail(f"cannot read the inputs: {type(error).__name__}: {error}")
