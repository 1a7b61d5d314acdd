#!/usr/bin/env python3
"""Break a copy of a placed DEF, for the floorplan check to catch"""

import re
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)

    # Turn the first SRAM on its side.
    text, turned = re.subn(r"(- \S+ fakeram\S+\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+)N\b", r"\1E", text, count=1)

    # Move the input pin in_valid to the west edge.
    entry = re.search(r"- in_valid \+ NET[^;]*;", text)
    moved = 0
    if entry:
        shifted = re.sub(r"((?:PLACED|FIXED)\s+\(\s*)(-?\d+)", r"\g<1>%s" % die.group(1), entry.group(0), count=1)
        moved = int(shifted != entry.group(0))
        text = text.replace(entry.group(0), shifted)

    # Cut the first scan chain at its input.
    text, cut = re.subn(r"(\(\s*PIN\s+scan_in\[0\]\s*\))\s*\(\s*\S+\s+SI\s*\)", r"\1", text, count=1)
    if not cut:
        # Cut the top's first chain after its input buffer.
        text, cut = re.subn(r"(\(\s*PIN\s+scan_in\[32\]\s*\))\s*\(\s*\S+\s+(?:SI|A)\s*\)", r"\1", text, count=1)

    # Take out the first spare flop, so that the level falls one short of the planned count.
    text, dropped = re.subn(r"^\s*- spare_\S+ SDF\S+ [^;]*;\n", "", text, count=1, flags=re.M)
    if dropped:
        count = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1))
        text = re.sub(r"^COMPONENTS \d+ ;", "COMPONENTS %d ;" % (count - 1), text, count=1, flags=re.M)

    with open(target, "w") as out:
        out.write(text)
    print("break_floorplan: %s with %d SRAM turned, %d pin moved west, %d chain cut, %d spare flop taken out"
          % (target, turned, moved, cut, dropped))
    if turned + moved + cut + dropped == 0:
        sys.exit("break_floorplan: nothing to break in %s" % source)


if __name__ == "__main__":
    main()
