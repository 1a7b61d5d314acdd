#!/usr/bin/env python3
"""Damage a copy of a path report, for the worst-path script to catch"""

import re
import sys


def main():
    source, kind, target = sys.argv[1], sys.argv[2], sys.argv[3]
    text = open(source).read()
    blocks = re.split(r"(?m)^(?=Startpoint: )", text)
    slacks = []
    for index, block in enumerate(blocks):
        match = re.search(r"(-?\d+\.\d+)\s+slack \(", block)
        if match:
            slacks.append((float(match.group(1)), index))
    if not slacks:
        sys.exit("break_reports: %s holds no path" % source)
    worst = min(slacks)[1]

    # Drop the slack row of the worst path, or the worst path itself
    if kind == "row":
        blocks[worst] = re.sub(r"(?m)^.*slack \((MET|VIOLATED)\)\n", "", blocks[worst], count=1)
    elif kind == "worst":
        blocks[worst] = ""
    else:
        sys.exit("break_reports: no damage named %s" % kind)
    with open(target, "w") as out:
        out.write("".join(blocks))
    print("break_reports: %s with the %s of the path at %.4f ns taken out" % (target, kind, min(slacks)[0]))


if __name__ == "__main__":
    main()
