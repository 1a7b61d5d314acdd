#!/usr/bin/env python3
"""Wire length of each top-level bus by layer"""

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_targets import Layout, read_tech_vias  # noqa: E402

STATION = re.compile(r"^u_lane_(\w+)\.g_stage\[(\d+)\]\.u_(down_sample|down_scale|down_credit|up_sample|up_credit)\.")
PLANE_PIN = {
    "in_valid": "down_sample", "in_sample": "down_sample", "in_tile_start": "down_sample",
    "in_stripe_start": "down_sample", "scale_valid": "down_scale", "scale_value": "down_scale",
    "out_credit": "down_credit", "out_valid": "up_sample", "out_sample": "up_sample", "in_credit": "up_credit",
}
PLANE_PIN_TOP = {
    "ring_in_valid": "ring", "ring_in_data": "ring", "ring_out_valid": "ring", "ring_out_data": "ring",
    "rst_n": "resets", "ring_rst_n": "resets", "clk": "clk", "ring_clk": "ring_clk",
}
PORT = {
    "in_valid": "input link", "in_ready": "input link", "in_data": "input link",
    "out_valid": "output link", "out_ready": "output link", "out_data": "output link",
    "ring_in_valid": "ring", "ring_in_data": "ring", "ring_out_valid": "ring", "ring_out_data": "ring",
    "rst_n": "resets", "ring_rst_n": "resets", "clk": "clk", "ring_clk": "ring_clk",
}
REPEATER = re.compile(r"^(BUF|INV|HB)")


def read_members(path):
    members = {}
    section = False
    net = None
    for line in open(path):
        if line.startswith("NETS "):
            section = True
            continue
        if not section:
            continue
        if line.startswith("END NETS"):
            break
        words = line.split()
        if words and words[0] == "-":
            net = words[1]
            members[net] = []
        if net is None:
            continue
        text = line.split("+")[0] if "+" in line else line
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
            members[net].append((inst.replace("\\", ""), pin))
        if "+" in line:
            net = None
    return members


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    args = parser.parse_args()
    if not os.path.isfile(args.top_def):
        sys.exit("bus_wires: missing %s" % args.top_def)
    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))

    print("bus_wires: reading %s" % args.top_def)
    layout = Layout(args.top_def, read_tech_vias(sorted(glob.glob(platform + "/lef/asap7_tech_*.lef"))[0]))
    members = read_members(args.top_def)
    masters = {name.replace("\\", ""): master for name, (master, _) in layout.components.items()}

    # Join the nets that a repeater links, and label each group by the bus it serves
    parent = {net: net for net in members}

    def find(net):
        while parent[net] != net:
            parent[net] = parent[parent[net]]
            net = parent[net]
        return net

    by_repeater = {}
    label = {}
    for net, pins in members.items():
        for inst, pin in pins:
            if REPEATER.match(masters.get(inst, "")):
                by_repeater.setdefault(inst, []).append(net)
            match = STATION.match(inst)
            if match and pin in ("D", "QN", "Q"):
                label[net] = (match.group(1), match.group(3))
            plane = re.match(r"u_plane_(\w+)$", inst)
            base = re.sub(r"\[\d+\]$", "", pin)
            if plane and base in PLANE_PIN:
                label[net] = (plane.group(1), PLANE_PIN[base])
            elif plane and base in PLANE_PIN_TOP:
                label[net] = ("top", PLANE_PIN_TOP[base])
            elif inst == "PIN" and base in PORT:
                label[net] = ("top", PORT[base])
    for nets in by_repeater.values():
        for net in nets[1:]:
            parent[find(net)] = find(nets[0])
    group_label = {}
    for net, bus in label.items():
        group_label[find(net)] = bus

    # Sum the wire of each bus on each layer
    lengths = {}
    for net, (layer, points, _) in layout.paths["NETS"]:
        bus = group_label.get(find(net)) if net in parent else None
        if bus is None:
            continue
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            length = (abs(x2 - x1) + abs(y2 - y1)) / layout.units
            lengths.setdefault(bus, {}).setdefault(layer, 0.0)
            lengths[bus][layer] += length
    buses = [(lane, bus) for lane in ("nw", "ne", "sw", "se")
             for bus in ("down_sample", "down_scale", "down_credit", "up_sample", "up_credit")]
    buses += [("top", bus) for bus in ("input link", "output link", "ring", "resets", "clk", "ring_clk")]
    for lane, bus in buses:
        layers = lengths.get((lane, bus), {})
        total = sum(layers.values())
        share = ", ".join("M%d %.0f%%" % (layer, 100 * value / total)
                          for layer, value in sorted(layers.items()) if total and value / total >= 0.01)
        print("WIRES %-3s %-12s %7.0f um  %s" % (lane, bus, total, share))


if __name__ == "__main__":
    main()
