#!/usr/bin/env python3
"""Pick the database or DEF that a layout stage wrote last"""

import sys

SUFFIXES = {"odb": ".odb", "def": ".def", "netlist": ".v"}


def main():
    record, kind = sys.argv[1], sys.argv[2]
    paths = []
    with open(record) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) == 2 and fields[1].endswith(SUFFIXES[kind]):
                paths.append(fields[1])
    if not paths:
        sys.exit("placed_files: %s lists no %s file" % (record, kind))
    # Stage files are numbered in flow order, so the last name is the stage's result.
    print(sorted(paths)[-1])


if __name__ == "__main__":
    main()
