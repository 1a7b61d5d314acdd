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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--cells", default="flow/spare_cells.txt")
    args = parser.parse_args()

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
