#!/usr/bin/env python3
# Generated tables of the integration notes

import argparse
import json
import os
import re
import subprocess
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import handoff_budgets  # noqa: E402

PARTITIONS = ["u_plane_nw", "u_plane_ne", "u_plane_sw", "u_plane_se"]


def fail(message):
    print(f"figures: {message}", file=sys.stderr)
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path) as file:
        return file.read()


def table(header, rows, widths=None):
    """Return an RST list-table."""
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    return "\n".join(lines)


def um(value):
    return f"{value:.3f}"


# Outline, placements and pins of the top, from its final DEF
def top_layout(def_path):
    text = read(def_path)
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    points = [(int(x) / units, int(y) / units)
              for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"^DIEAREA(.*?);", text, re.M).group(1))]
    width = max(x for x, _ in points)
    height = max(y for _, y in points)
    inner = [(x, y) for x, y in points if 0 < x < width and 0 < y < height]
    if len(inner) != 2:
        fail(f"no notch in the die outline of {def_path}")
    notch_left = min(x for x, _ in inner)
    notch_right = max(x for x, _ in inner)
    notch_top = inner[0][1]
    placements = {}
    for name, master, x, y, orient in re.findall(
            r"^\s*- (u_plane_\w+) (\w+) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\w+) ;", text, re.M):
        placements[name] = (master, int(x) / units, int(y) / units, orient)
    if sorted(placements) != sorted(PARTITIONS):
        fail(f"partitions {sorted(placements)} in {def_path}")
    pins = {}
    section = text[text.index("\nPINS "):text.index("\nEND PINS")]
    for block in section.split("\n    - ")[1:]:
        name = block.split()[0]
        if "+ USE POWER" in block or "+ USE GROUND" in block:
            continue
        layer = re.search(r"\+ LAYER (\w+)", block).group(1)
        x, y = (int(value) / units for value in re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", block).groups())
        pins[name] = (layer, x, y)
    return {"width": width, "height": height, "notch": (notch_left, notch_right, notch_top),
            "placements": placements, "pins": pins}


def outline_table(layout):
    left, right, top = layout["notch"]
    rows = [
        ["die (bounding box)", f"(0, 0) to ({um(layout['width'])}, {um(layout['height'])})",
         f"{um(layout['width'])} x {um(layout['height'])}"],
        ["notch, open to the south edge", f"({um(left)}, 0) to ({um(right)}, {um(top)})",
         f"{um(right - left)} x {um(top)}"],
    ]
    return table(["shape", "corners (um)", "size (um)"], rows, [30, 45, 25])


def placement_table(layout, plane_lef):
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", read(plane_lef))
    width, height = float(size.group(1)), float(size.group(2))
    names = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}
    rows = []
    for name in PARTITIONS:
        master, x, y, orient = layout["placements"][name]
        rows.append([f"``{name}``", master, f"({um(x)}, {um(y)})",
                     f"({um(x + width)}, {um(y + height)})", names.get(orient, orient)])
    return table(["instance", "master", "lower left (um)", "upper right (um)", "orientation"], rows)


def pin_table(layout):
    left, right, top = layout["notch"]
    sides = {}
    for name, (layer, x, y) in layout["pins"].items():
        if abs(y - layout["height"]) < 1.0:
            side = "north edge"
        elif abs(y - top) < 1.0 and left <= x <= right:
            side = "notch, north edge"
        else:
            side = f"other ({um(x)}, {um(y)})"
        sides.setdefault((side, layer), []).append((x, name))

    # Walk each edge from west to east and keep a run of one bus's bits together
    rows = []
    for (side, layer), pins in sorted(sides.items()):
        runs = []
        for x, name in sorted(pins):
            match = re.match(r"^(\w+)\[(\d+)\]$", name)
            bus, bit = (match.group(1), int(match.group(2))) if match else (name, None)
            last = runs[-1] if runs else None
            if last and bit is not None and last["bus"] == bus and abs(bit - last["bits"][-1]) == 1 \
                    and (len(last["bits"]) < 2 or bit - last["bits"][-1] == last["bits"][-1] - last["bits"][-2]):
                last["bits"].append(bit)
                last["xs"].append(x)
            else:
                runs.append({"bus": bus, "bits": [bit], "xs": [x]})
        for run in runs:
            bits = run["bits"]
            if bits[0] is None:
                label = f"``{run['bus']}``"
            elif len(bits) == 1:
                label = f"``{run['bus']}[{bits[0]}]``"
            else:
                label = f"``{run['bus']}[{bits[0]}:{bits[-1]}]``"
            xs = run["xs"]
            rows.append([label, side, layer, f"{um(min(xs))} to {um(max(xs))}" if len(xs) > 1 else um(xs[0])])
    return table(["port", "side", "layer", "x, west to east (um)"], rows, [34, 22, 10, 34])


# Scan chains from the stitch lines of each level, as its placement log or
# its ECO's chain list gives them
def scan_table(chains):
    lengths = {}
    for level, path in chains.items():
        for chain, count in re.findall(r"^scan: chain (\d+) of (\d+) flops", read(path), re.M):
            lengths[(level, int(chain))] = int(count)
    rows = []
    for index, partition in enumerate(["nw", "ne", "sw", "se"]):
        plane = [lengths.get(("sdn_plane", chain)) for chain in range(8)]
        if None in plane:
            fail("the partition's placement log lacks a chain")
        rows.append([f"``scan_in[{8 * index + 6}:{8 * index}]``", f"``u_plane_{partition}`` chains 0 to 6",
                     "``clk``", " ".join(str(length) for length in plane[:7])])
        rows.append([f"``scan_in[{8 * index + 7}]``", f"``u_plane_{partition}`` chain 7", "``ring_clk``",
                     str(plane[7])])
    top = [lengths.get(("sdn_top", chain)) for chain in range(32, 36)]
    if None in top:
        fail("the top's placement log lacks a chain")
    rows.append(["``scan_in[34:32]``", "top chains 32 to 34", "``clk``", " ".join(str(length) for length in top[:3])])
    rows.append(["``scan_in[35]``", "top chain 35", "``ring_clk``", str(top[3])])
    total = sum(lengths.values()) + 3 * sum(lengths[("sdn_plane", chain)] for chain in range(8))
    return table(["scan ports (out alike)", "chains", "clock", "flip-flops a chain"], rows, [24, 30, 14, 32]), total


# Power and drop of each level from its sign-off report
def power_table(runs):
    rows = []
    for level in ("sdn_plane", "sdn_top"):
        report = json.loads(read(f"{runs[level]}/report.json"))
        figures = report["figures"]
        missing = [name for name in ("power_mw", "ir_drop_pct", "ir_drop_mv") if name not in figures]
        if missing:
            fail(f"{runs[level]}/report.json has no {', '.join(missing)}")
        limit = "1.0" if level == "sdn_plane" else "1.5"
        rows.append([f"``{level}``", report.get("verdict", "?"), f"{figures['power_mw']:.2f}",
                     f"{figures['ir_drop_pct']:.2f} ({figures['ir_drop_mv']:.2f} mV)", limit])
    return table(["level", "sign-off verdict", "power on the workload (mW)", "worst static drop (%)",
                  "share of the 2.5% limit (%)"], rows)


# Timing figures of an own sta query
def run_queries(levels, plane_run, groups_file, top_sdc, plane_sdc):
    environment = dict(os.environ, FIGURE_LEVELS=levels, FIGURE_PLANE_RUN=plane_run, FIGURE_GROUPS=groups_file,
                       FIGURE_WORK=os.path.dirname(groups_file), FIGURE_TOP_SDC=top_sdc, FIGURE_PLANE_SDC=plane_sdc)
    result = subprocess.run(["sta", "-no_splash", "-exit", "scripts/handoff_figures.tcl"], capture_output=True,
                            text=True, env=environment)
    if result.returncode != 0:
        print(result.stdout[-4000:])
        fail("the timing queries failed")
    return [line.split()[1:] for line in result.stdout.splitlines() if line.startswith("FIGURE ")]


def clock_table(figures):
    rows = []
    for words in figures:
        if words[0] != "clock":
            continue
        corner, clock = words[1], words[2]
        values = dict(zip(words[3::2], words[4::2]))
        pins = words[words.index("pins") + 1:]
        inside = words[words.index("inside") + 1:words.index("inside") + 3]
        arrivals = [float(pin) for pin in pins]
        rows.append([f"``{clock}``", corner, f"{float(values['min']):.1f} to {float(values['max']):.1f}",
                     values["skew"], f"{float(values['mean']):.1f}",
                     " / ".join(f"{arrival:.1f}" for arrival in arrivals),
                     f"{max(arrivals) - min(arrivals):.1f}", f"{float(inside[0]):.1f} to {float(inside[1]):.1f}"])
    if len(rows) != 4:
        fail(f"{len(rows)} of 4 clock figures came back")
    return table(["clock", "corner", "insertion, all registers (ps)", "skew (ps)", "mean at the top's registers (ps)",
                  "at partition pins nw / ne / sw / se (ps)", "spread at the pins (ps)",
                  "partition tree, pin to registers (ps)"], rows)


def sram_tables(figures, plane_run):
    functions = [
        ("u_forward_transpose", "forward transposes"),
        ("u_inverse_transpose", "inverse transposes"),
        ("u_ola", "overlap-add banks"),
        ("u_control.u_profile", "noise profile"),
    ]
    worst = [float(words[2]) for words in figures if words[:2] == ["sram", "worst"]]
    launch = {}
    capture = {}
    for words in figures:
        if words[:2] == ["sram", "launch"]:
            cell, master, slack, read_time = words[2], words[3], float(words[4]), float(words[5])
            group = next(name for prefix, name in functions if cell.startswith(prefix))
            if group not in launch or slack < launch[group][1]:
                launch[group] = (master, slack, read_time, cell)
        if words[:2] == ["sram", "capture"]:
            cell, master, slack, setup, endpoint = words[2], words[3], float(words[4]), float(words[5]), words[6]
            group = next(name for prefix, name in functions if cell.startswith(prefix))
            if group not in capture or slack < capture[group][1]:
                capture[group] = (master, slack, setup, endpoint)
    if len(launch) != 4 or len(capture) != 4 or not worst:
        fail("SRAM figures missing")

    # Take sign-off's own slack at the SRAM inputs from its endpoint list
    signed = {}
    for line in read(f"{plane_run}/timing/func/SS/sta.tsv").splitlines():
        words = line.split("\t")
        if words[:3] != ["slack", "max", "setup"] or "u_macro/" not in words[5]:
            continue
        group = next((name for prefix, name in functions if words[5].startswith(prefix)), None)
        if group:
            slack = float(words[4]) * 1000
            signed[group] = min(slack, signed.get(group, slack))
    launch_rows = [[name, f"``{launch[name][0]}``", f"{launch[name][1]:.1f}", f"{launch[name][2]:.1f}",
                    f"{launch[name][1] + launch[name][2]:.0f}"] for _, name in functions]
    capture_rows = [[name, f"``{capture[name][0]}``", f"{capture[name][1]:.1f}",
                     f"{signed[name]:.1f}" if name in signed else "none listed",
                     f"{capture[name][2]:.1f}", f"{capture[name][1] + capture[name][2]:.0f}",
                     f"``{capture[name][3].split('/')[-1]}``"] for _, name in functions]
    return (table(["SRAMs", "model", "worst slack (ps)", "read time as timed (ps)", "read time that fails (ps)"],
                  launch_rows),
            table(["SRAMs", "model", "worst slack (ps)", "sign-off slack (ps)", "setup time as timed (ps)",
                   "setup time that fails (ps)", "worst pin"], capture_rows),
            worst[0])


# Budgets of the partition against the flat slack that the top gives them
def budget_groups(levels, config_path):
    config = tomllib.loads(read(config_path))
    ports = handoff_budgets.lef_ports(f"{levels}/sdn_plane/sdn_plane.lef", "sdn_plane")
    entries = [entry for entry in config["timing"]["port"] if "func" in entry.get("modes", ["func"])]
    groups = {}
    for name in sorted(ports):
        field = "input_ns" if ports[name] == "input" else "output_ns"
        for entry in entries:
            if field in entry and handoff_budgets.matches(entry["name"], name):
                groups.setdefault(entry["name"], []).append(name)
                break
    return entries, groups


def budget_table(entries, groups, figures, plane_run):
    flat = {}
    for words in figures:
        if words[0] == "flat":
            corner, group, partition, check, slack = words[1:6]
            if slack != "none":
                key = (group, check)
                flat[key] = min(float(slack), flat.get(key, float(slack)))
    plane = json.loads(read(f"{plane_run}/report.json"))["figures"]
    rows = []
    for entry in entries:
        name = entry["name"]
        if name not in groups:
            continue
        ring = name.startswith(("ring_", "part_id")) or name in ("scan_in[7]", "scan_out[7]")
        clock = "ring_clk" if ring else "clk"
        windows = []
        for field, label in (("input_ns", "in"), ("output_ns", "out")):
            if field in entry:
                low, high = entry[field]
                windows.append(f"{label} {low * 1000:g} to {high * 1000:g}")
        setup = flat.get((name, "setup"))
        hold = flat.get((name, "hold"))
        insertion = " / ".join(f"{plane[f'clock_arrival_{clock}_func_{corner}_ns'] * 1000:.1f}" for corner in ("SS", "FF"))
        rows.append([f"``{name}``", f"``{clock}``", ", ".join(windows),
                     "untimed" if setup is None else f"{setup:.1f}", "untimed" if hold is None else f"{hold:.1f}",
                     insertion])
    return table(["partition ports", "clock", "budget (ps)", "flat setup slack, SS (ps)", "flat hold slack, FF (ps)",
                  "insertion assumed, SS / FF (ps)"], rows)


def replace_block(text, name, body, source):
    start = f".. generated {name}"
    end = f".. end generated {name}"
    if text.count(start + "\n") != 1 or text.count(end + "\n") != 1:
        fail(f"no single block {name} in the document")
    head, rest = text.split(start + "\n")
    _, tail = rest.split(end + "\n")
    return f"{head}{start}\n\n{body}\n\n{source}\n\n{end}\n{tail}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--doc", required=True)
    parser.add_argument("--run", required=True, help="name of the run whose reports are read, such as final-1")
    parser.add_argument("--config", default="signoff/sdn_plane.toml")
    parser.add_argument("--top-sdc", default="constraints/sdn_top.func.sdc",
                        help="the top's functional constraints, by default release 1.0's")
    parser.add_argument("--plane-sdc", default="constraints/sdn_plane.func.sdc",
                        help="the partition's functional constraints, by default release 1.0's")
    parser.add_argument("--levels", help="folder of the level folders, by default the build folder")
    parser.add_argument("--plane-run", help="the partition's sign-off run, by default release 1.0's")
    parser.add_argument("--top-run", help="the top's sign-off run, by default release 1.0's")
    parser.add_argument("--plane-chains", help="stitch lines of the partition, by default its placement log")
    parser.add_argument("--top-chains", help="stitch lines of the top, by default its placement log")
    parser.add_argument("--work", help="folder for the timing queries, by default the hand-off's")
    arguments = parser.parse_args()
    build = arguments.build
    levels = arguments.levels or build
    runs = {"sdn_plane": arguments.plane_run or f"{build}/signoff/sdn_plane",
            "sdn_top": arguments.top_run or f"{build}/signoff/sdn_top"}
    chains = {"sdn_plane": arguments.plane_chains or f"{levels}/sdn_plane/place.log",
              "sdn_top": arguments.top_chains or f"{levels}/sdn_top/place.log"}
    work = arguments.work or f"{build}/handoff/work"

    layout = top_layout(f"{levels}/sdn_top/6_final.def")
    scans, scan_total = scan_table(chains)
    power = power_table(runs)
    entries, groups = budget_groups(levels, arguments.config)
    groups_file = f"{work}/figure_groups.txt"
    os.makedirs(os.path.dirname(groups_file), exist_ok=True)
    with open(groups_file, "w") as file:
        for name, pins in groups.items():
            file.write(f"{name} {' '.join(pins)}\n")
    print("figures: timing queries, a few minutes")
    figures = run_queries(levels, runs["sdn_plane"], groups_file, arguments.top_sdc, arguments.plane_sdc)
    launch, capture, worst = sram_tables(figures, runs["sdn_plane"])
    signed = json.loads(read(f"{runs['sdn_plane']}/report.json"))["figures"]["setup_slack_func_SS_ns"] * 1000

    note = f"Generated by ``make integration-figures`` from run {arguments.run}."
    chain_source = "Stitch lines of both placement logs"
    if os.path.basename(chains["sdn_plane"]) != "place.log":
        chain_source = "Stitch lines of the partition's ECO and of the top's placement log"
    blocks = {
        "outline": (outline_table(layout), f"{note} Top DEF."),
        "placements": (placement_table(layout, f"{levels}/sdn_plane/sdn_plane.lef"), f"{note} Top DEF."),
        "pins": (pin_table(layout), f"{note} Top DEF, pin centres."),
        "power": (power, f"{note} Sign-off reports of both levels."),
        "clocks": (clock_table(figures), f"{note} Own sta query, functional mode, top with the partition's views."),
        "scan": (scans, f"{note} {chain_source}, {scan_total} scan flip-flops in all."),
        "budgets": (budget_table(entries, groups, figures, runs["sdn_plane"]),
                    f"{note} Flat sta run, functional mode; insertion from the partition's sign-off report."),
        "sram-launch": (launch, f"{note} Own sta query on sign-off's netlist and parasitics of the partition, "
                                f"functional mode, SS; its worst slack is {worst:.1f} ps against sign-off's "
                                f"{signed:.1f} ps."),
        "sram-capture": (capture, f"{note} Same query; the sign-off column is the partition's sign-off timing."),
    }
    text = read(arguments.doc)
    for name, (body, source) in blocks.items():
        text = replace_block(text, name, body, source)
    with open(arguments.doc, "w") as file:
        file.write(text)
    print(f"figures: {len(blocks)} tables renewed in {arguments.doc}")


if __name__ == "__main__":
    main()
