#!/usr/bin/env python3
"""Raise the resistance of one net in a copy of a SPEF"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("pin", help="instance/pin that the net reaches, such as u_plane_sw/in_sample[0]")
    parser.add_argument("factor", type=float)
    args = parser.parse_args()
    instance, pin = args.pin.rsplit("/", 1)

    # Find the instance's index in the name map
    lines = open(args.source).read().split("\n")
    index = None
    for line in lines:
        if line.startswith("*D_NET"):
            break
        match = re.match(r"\*(\d+)\s+(\S+)$", line)
        if match and match.group(2).replace("\\", "") == instance:
            index = "*" + match.group(1)
    names = {instance} | ({index} if index else set())
    connection = re.compile(r"\*I\s+(\S+):(\S+)\s")

    # Find the one net that reaches the pin
    nets = []
    block = None
    for number, line in enumerate(lines):
        if line.startswith("*D_NET"):
            block = {"name": line.split()[1], "start": number, "hit": False}
        elif block is None:
            continue
        elif line.startswith("*I "):
            match = connection.match(line + " ")
            if match and match.group(1).replace("\\", "") in names and match.group(2) == pin:
                block["hit"] = True
        elif line.startswith("*END"):
            if block["hit"]:
                nets.append(block)
            block = None
    if len(nets) != 1:
        sys.exit("break_spef: %d nets reach %s in %s" % (len(nets), args.pin, args.source))

    # Scale each of its resistors
    net = nets[0]
    before = 0.0
    after = 0.0
    in_res = False
    for number in range(net["start"], len(lines)):
        line = lines[number]
        if line.startswith("*RES"):
            in_res = True
            continue
        if line.startswith("*END"):
            break
        if in_res and line.strip():
            fields = line.split()
            value = float(fields[3])
            before += value
            after += value * args.factor
            fields[3] = "%g" % (value * args.factor)
            lines[number] = " ".join(fields)
    if before <= 0:
        sys.exit("break_spef: net %s has no resistors" % net["name"])

    with open(args.target, "w") as out:
        out.write("\n".join(lines))
    print("break_spef: net %s into %s raised from %.0f to %.0f ohm in %s"
          % (net["name"], args.pin, before, after, args.target))


if __name__ == "__main__":
    main()
