#!/usr/bin/env python3
"""Drop output ports from a flat Verilog netlist"""

import re
import sys


def drop_ports(text, names):
    for name in names:
        # Take the name out of the module's port list.
        text = re.sub(r",\s*\b%s\b(?=[\s,)])" % re.escape(name), "", text, count=1)
        text = re.sub(r"(\(\s*)\b%s\b\s*,\s*" % re.escape(name), r"\1", text, count=1)
        # Turn its declaration into a wire, so that its drivers stay legal.
        text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)\b%s\b\s*;" % re.escape(name),
                              r"\1wire\2%s;" % name, text, count=1, flags=re.M)
        if count != 1:
            sys.exit("drop_ports: no output named %s" % name)
    return text


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: drop_ports.py IN.v OUT.v PORT...")
    with open(sys.argv[1]) as source:
        text = source.read()
    with open(sys.argv[2], "w") as target:
        target.write(drop_ports(text, sys.argv[3:]))
    print("drop_ports: %s without %s" % (sys.argv[2], " ".join(sys.argv[3:])))


if __name__ == "__main__":
    main()
