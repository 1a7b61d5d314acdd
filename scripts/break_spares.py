#!/usr/bin/env python3
"""Break a copy of a level's DEF, for the spare check to catch"""

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan
import check_spares as spares


def name_pattern(name):
    """A DEF name as a pattern, with or without the escapes before its brackets."""
    return "".join("\\\\?" + re.escape(char) if char in "[]" else re.escape(char) for char in name)


def nets_bounds(text):
    start = re.search(r"^NETS\s+\d+\s*;", text, re.M).end()
    return start, text.index("\nEND NETS", start)


def member_pattern(inst, pin):
    return r"\(\s*%s\s+%s\s*\)" % (name_pattern(inst), re.escape(pin))


def remove_member(text, inst, pin):
    start, end = nets_bounds(text)
    section, count = re.subn(r" ?" + member_pattern(inst, pin), "", text[start:end])
    if count != 1:
        sys.exit("break_spares: %s/%s is on %d nets" % (inst, pin, count))
    return text[:start] + section + text[end:]


def add_member(text, beside, inst, pin):
    """Put INST/PIN on the net that holds the pin BESIDE."""
    start, end = nets_bounds(text)
    found = list(re.finditer(member_pattern(*beside), text[start:end]))
    if len(found) != 1:
        sys.exit("break_spares: %s/%s is on %d nets" % (beside[0], beside[1], len(found)))
    entry = [match for match in re.finditer(r"^\s*- \S+", text[start:end], re.M) if match.start() < found[0].start()][-1]
    at = start + entry.end()
    return text[:at] + " ( %s %s )" % (inst, pin) + text[at:]


def break_plan(args):
    """Open the output of a planned cell, wire an input of a cell in an unused group, and take the load off bit 0
    of each revision wrapper, in a copy of a level with a metal-only change."""
    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    _, lef_pins = floorplan.read_lef(sorted(glob.glob(platform + "/lef/asap7sc7p5t_28_*_1x_*.lef")))
    kit = spares.read_kit(args.cells)
    planned = spares.read_plan(args.used, args.level)
    _, _, _, components, _, nets, _, _ = floorplan.read_def(args.source)
    floorplan._inst_nets.clear()
    floorplan.index_nets(nets)
    if not planned or any(name not in components for name in planned):
        sys.exit("break_spares: the plan's cells of %s are not all in %s" % (args.level, args.source))
    text = open(args.source).read()

    # Open the output of the first planned cell
    opened = sorted(planned)[0]
    pins = lef_pins[components[opened][0]]
    output = next(pin for pin, info in sorted(pins.items()) if info["direction"] == "OUTPUT")
    text = remove_member(text, opened, output)

    # Move an input of a cell in a group that the plan leaves whole onto a net that a planned cell reads
    tie_nets = {floorplan.pin_net(name, "L") for name, (master, _) in components.items()
                if name.startswith(spares.PREFIX) and master.startswith("TIE")}
    read = next((cell, pin) for cell in sorted(planned) for pin, info in sorted(lef_pins[components[cell][0]].items())
                if info["direction"] == "INPUT" and floorplan.pin_net(cell, pin) not in tie_nets | {None})
    kit_names = [name for name, _ in kit]
    groups = {spares.split_spare(name, kit_names)[0] for name in components if name.startswith(spares.PREFIX)}
    used = {spares.split_spare(name, kit_names)[0] for name in planned}
    gate = next(name for name, master in kit if master.startswith("NAND2"))
    wired = "%s%s_%s" % (spares.PREFIX, sorted(groups - used)[0], gate)
    text = remove_member(text, wired, "A")
    text = add_member(text, read, wired, "A")

    # Take the load off the revision cell that drives bit 0 of each wrapper
    cut = []
    for name in sorted(components):
        match = re.match(r".*u_revision\.g_bit\[0\]\.u_(high|low)$", name)
        pin = {"high": "H", "low": "L"}[match.group(1)] if match else None
        for load in spares.loads_of(name, pin, nets) if pin else []:
            text = remove_member(text, *load)
            cut.append("%s/%s" % load)
    if not cut:
        sys.exit("break_spares: no revision bit 0 with a load in %s" % args.source)

    with open(args.target, "w") as out:
        out.write(text)
    print("break_spares: %s with %s/%s open, %s/A on the net of %s/%s, and %s cut from revision bit 0"
          % (args.target, opened, output, wired, read[0], read[1], ", ".join(cut)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--cells", default="flow/spare_cells.txt")
    parser.add_argument("--used", help="spare cells that a metal-only change uses: break their use instead")
    parser.add_argument("--level", choices=("sdn_plane", "sdn_top"))
    args = parser.parse_args()
    if args.used:
        if not args.level:
            parser.error("--used needs --level")
        break_plan(args)
        return

    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    sizes, _ = floorplan.read_lef(sorted(glob.glob(platform + "/lef/asap7sc7p5t_28_*_1x_*.lef")))
    kit_names = [name for name, _ in spares.read_kit(args.cells)]
    units, _, _, components, _, _, _, _ = floorplan.read_def(args.source)
    die = spares.die_box(args.source)

    # Find the groups and their centres
    groups = {}
    for name, (master, place) in components.items():
        parts = spares.split_spare(name, kit_names) if name.startswith(spares.PREFIX) else None
        if parts and place is not None and master in sizes:
            groups.setdefault(parts[0], []).append(name)
    if len(groups) < 2:
        sys.exit("break_spares: %d spare groups in %s, too few to break" % (len(groups), args.source))
    outlines = {}
    centers = {}
    for group, names in groups.items():
        boxes = [floorplan.box_of(components[name], sizes, units) for name in names]
        outlines[group] = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                           max(box[2] for box in boxes), max(box[3] for box in boxes))
        centers[group] = ((outlines[group][0] + outlines[group][2]) / 2, (outlines[group][1] + outlines[group][3]) / 2)

    # Pick the group whose loss leaves the farthest cell, from each cell's two nearest groups
    reach = dict.fromkeys(groups, 0.0)
    for name, (master, place) in components.items():
        if name.startswith(spares.PREFIX) or master.startswith(spares.NOT_LOGIC) or place is None or master not in sizes:
            continue
        (x, y), _ = spares.center((master, place), sizes, units)
        near = sorted((abs(x * units - gx) + abs(y * units - gy), group) for group, (gx, gy) in centers.items())[:2]
        reach[near[0][1]] = max(reach[near[0][1]], near[1][0] / units)
    moved = max(sorted(reach), key=lambda group: reach[group])

    # Move that group to the die corner farthest from it, in whole rows of either orientation and whole sites
    left, bottom, right, top = outlines[moved]
    gx, gy = centers[moved]
    shift_x = die[0] + 1000 - left if gx > (die[0] + die[2]) / 2 else die[2] - 1000 - right
    shift_y = die[1] + 2000 - bottom if gy > (die[1] + die[3]) / 2 else die[3] - 2000 - top
    shift_x = int(shift_x / 54) * 54
    shift_y = int(shift_y / 540) * 540
    text = open(args.source).read()
    shifted = 0
    for name in groups[moved]:
        x, y = components[name][1][:2]
        pattern = r"(^\s*- %s \S+ .*?(?:PLACED|FIXED) \( )%d %d( \))" % (re.escape(name), x, y)
        text, count = re.subn(pattern, r"\g<1>%d %d\g<2>" % (x + shift_x, y + shift_y), text, count=1, flags=re.M)
        shifted += count

    # Take one flop out of another group
    other = sorted(group for group in groups if group != moved)[0]
    flop = next(name for name in sorted(groups[other]) if components[name][0].startswith("SDF"))
    text, dropped = re.subn(r"^\s*- %s SDF\S+ [^;]*;\n" % re.escape(flop), "", text, count=1, flags=re.M)
    if dropped:
        count = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1))
        text = re.sub(r"^COMPONENTS \d+ ;", "COMPONENTS %d ;" % (count - 1), text, count=1, flags=re.M)

    with open(args.target, "w") as out:
        out.write(text)
    print("break_spares: %s with group %s moved to (%.1f, %.1f) um, leaving cells %.1f um from a group, "
          "and flop %s taken out" % (args.target, moved, (gx + shift_x) / units, (gy + shift_y) / units, reach[moved], flop))
    if shifted != len(groups[moved]) or not dropped:
        sys.exit("break_spares: moved %d of %d cells and took out %d flop" % (shifted, len(groups[moved]), dropped))


if __name__ == "__main__":
    main()
