#!/usr/bin/env python3
"""Break a copy of a partition DEF by moving a clk flop onto the ring_clk chain"""

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan

CLK_CHAIN = 0
RING_CHAIN = 7


def walk(chain, nets, components):
    port = ("PIN", "scan_in[%d]" % chain)
    end_port = ("PIN", "scan_out[%d]" % chain)
    net = next((name for name, members in nets.items() if port in members), None)
    flops = []
    seen = set()
    while net is not None:
        found, ended = floorplan.next_scan_flop(net, end_port, nets, components, seen)
        if ended or found is None:
            break
        seen.add(found)
        flops.append(found)
        net = scan_out_net(found)
    return flops


def scan_out_net(flop):
    return floorplan.pin_net(flop, "QN") or floorplan.pin_net(flop, "Q")


def read_chains(path):
    floorplan._inst_nets.clear()
    _, _, _, components, _, nets, _, _ = floorplan.read_def(path)
    floorplan.index_nets(nets)
    return walk(CLK_CHAIN, nets, components), walk(RING_CHAIN, nets, components)


def escaped(name):
    """Match a DEF name with or without the backslashes before its special characters."""
    return "".join(r"\\?" + re.escape(char) for char in name)


class NetSection:
    def __init__(self, text):
        match = re.search(r"^NETS\s+\d+\s*;.*?^END NETS", text, re.S | re.M)
        if not match:
            sys.exit("break_chains: no NETS section")
        self.head, self.body, self.tail = text[:match.start()], match.group(0), text[match.end():]

    def span(self, net):
        match = re.search(r"^\s*-\s+%s\s" % escaped(net), self.body, re.M)
        if not match:
            sys.exit("break_chains: no net %s" % net)
        return match.start(), self.body.index(";", match.end())

    def reference(self, net, inst, pin):
        start, end = self.span(net)
        match = re.search(r"\(\s*%s\s+%s\s*\)" % (escaped(inst), pin), self.body[start:end])
        if not match:
            sys.exit("break_chains: net %s does not reach %s %s" % (net, inst, pin))
        return match.group(0)

    def replace(self, net, old, new):
        start, end = self.span(net)
        entry = self.body[start:end]
        if old is None:
            first = entry.index("(")
            entry = entry[:first] + new + " " + entry[first:]
        elif new:
            entry = entry.replace(old, new, 1)
        else:
            entry = re.sub(r"\s*" + re.escape(old), "", entry, count=1)
        self.body = self.body[:start] + entry + self.body[end:]

    def text(self):
        return self.head + self.body + self.tail


def main():
    source, target = sys.argv[1], sys.argv[2]

    # Trace the first clk chain and the ring_clk chain
    floorplan._inst_nets.clear()
    _, _, _, components, _, nets, _, _ = floorplan.read_def(source)
    floorplan.index_nets(nets)
    clk_flops = walk(CLK_CHAIN, nets, components)
    ring_flops = walk(RING_CHAIN, nets, components)
    if len(clk_flops) < 3 or len(ring_flops) < 3:
        sys.exit("break_chains: chains %d and %d hold %d and %d flops, too few to splice"
                 % (CLK_CHAIN, RING_CHAIN, len(clk_flops), len(ring_flops)))
    si_net = {inst: net for net, members in nets.items() for inst, pin in members if pin == "SI"}

    # Take a clk flop from the middle of its chain, and a ring flop to put it ahead of
    middle = len(clk_flops) // 2
    moved, successor = clk_flops[middle], clk_flops[middle + 1]
    ring_next = ring_flops[len(ring_flops) // 2]
    moved_in, successor_in, ring_in = si_net[moved], si_net[successor], si_net[ring_next]
    moved_out = scan_out_net(moved)
    print("break_chains: moving %s from chain %d into chain %d ahead of %s" % (moved, CLK_CHAIN, RING_CHAIN, ring_next))

    section = NetSection(open(source).read())
    moved_ref = section.reference(moved_in, moved, "SI")
    successor_ref = section.reference(successor_in, successor, "SI")
    ring_ref = section.reference(ring_in, ring_next, "SI")

    # Close the clk chain over the moved flop
    section.replace(moved_in, moved_ref, successor_ref)
    section.replace(successor_in, successor_ref, "")

    # Open the ring chain and put the moved flop in the gap
    section.replace(ring_in, ring_ref, moved_ref)
    section.replace(moved_out, None, ring_ref)

    with open(target, "w") as out:
        out.write(section.text())

    # Confirm that the flop left its chain and joined the ring chain
    clk_after, ring_after = read_chains(target)
    if moved in clk_after or moved not in ring_after or len(ring_after) != len(ring_flops) + 1 \
            or len(clk_after) != len(clk_flops) - 1:
        sys.exit("break_chains: the splice did not take, chains of %d and %d flops" % (len(clk_after), len(ring_after)))
    print("break_chains: %s with chain %d of %d flops and chain %d of %d, one of them on clk"
          % (target, CLK_CHAIN, len(clk_after), RING_CHAIN, len(ring_after)))


if __name__ == "__main__":
    main()
