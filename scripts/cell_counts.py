#!/usr/bin/env python3
"""Cell counts of a flat ASAP7 netlist, by kind and threshold voltage"""

import collections
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+\\?(\S+)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def classify(master):
    match = re.match(r"(.*)_ASAP7_75t_(L|R|SL|SRAM)$", master)
    if not match:
        return "macro", None
    name, vt = match.groups()
    if re.match(r"(BUF|HB)", name):
        kind = "buffer"
    elif re.match(r"(DFF|SDF|ASYNC_DFF|DHL|DLL)", name):
        kind = "register"
    elif re.match(r"(TAPCELL|FILLER|DECAP)", name):
        kind = "physical"
    else:
        kind = "logic"
    return kind, vt


def count(path):
    text = open(path).read()
    kinds = collections.Counter()
    vts = collections.Counter()
    for master, _ in CELL.findall(text):
        if master in KEYWORDS:
            continue
        kind, vt = classify(master)
        kinds[kind] += 1
        if vt:
            vts[vt] += 1
    return kinds, vts


def main():
    kinds, vts = count(sys.argv[1])
    cells = kinds["logic"] + kinds["register"] + kinds["buffer"]
    with_vt = sum(vts.values())
    print("cells %d" % cells)
    print("cells_without_buffers %d" % (cells - kinds["buffer"]))
    for kind in ("register", "buffer", "logic", "macro", "physical"):
        print("%s %d" % (kind, kinds[kind]))
    for vt in ("L", "R", "SL"):
        share = 100.0 * vts[vt] / with_vt if with_vt else 0.0
        print("vt_%s %d %.1f%%" % (vt, vts[vt], share))


if __name__ == "__main__":
    main()
