#!/usr/bin/env python3
"""Break copies of the final layouts, for the target check to catch"""

import os
import re
import sys


def main():
    plane_source, top_source, folder = sys.argv[1], sys.argv[2], sys.argv[3]
    os.makedirs(folder, exist_ok=True)

    # Turn every RVT cell of the partition into its SLVT twin.
    text = open(plane_source).read()
    text, turned = re.subn(r"^(\s+- \S+ \S+)_ASAP7_75t_R\b", r"\1_ASAP7_75t_SL", text, flags=re.M)

    # Add an M6 wire to the partition's first routed net.
    text, raised = re.subn(r"(\+ ROUTED M\d[^\n]*\n)", r"\1      NEW M6 ( 2000 2000 ) ( 4000 * )\n", text, count=1)
    with open(os.path.join(folder, "plane.def"), "w") as out:
        out.write(text)

    # Move the notch's west side 4 um east, which widens the channel beside the south-west partition.
    text = open(top_source).read()
    die = re.search(r"DIEAREA([^;]*);", text)
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    right = max(x for x, _ in points)
    notch_left = min(x for x, y in points if y == 0 and 0 < x < right)
    moved = [(x + 4000 if x == notch_left else x, y) for x, y in points]
    outline = "DIEAREA " + " ".join("( %d %d )" % point for point in moved) + " ;"
    text = text.replace(die.group(0), outline, 1)
    widened = int(moved != points)

    # Route the top's first routed net on M3 across the north-west partition.
    nets = text.index("\nNETS ")
    head, tail = text[:nets], text[nets:]
    tail, crossed = re.subn(r"(\+ ROUTED M\d[^\n]*\n)", r"\1      NEW M3 ( 40000 180000 ) ( 80000 * )\n", tail, count=1)
    with open(os.path.join(folder, "top.def"), "w") as out:
        out.write(head + tail)

    print("break_targets: %d partition cells made SLVT, %d M6 wire in the partition, notch moved %d, "
          "%d top wire over a partition" % (turned, raised, widened, crossed))
    if not (turned and raised and widened and crossed):
        sys.exit("break_targets: not every fault went in")


if __name__ == "__main__":
    main()
