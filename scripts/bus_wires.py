#!/usr/bin/env python3
"""Wires, places and register counts of each top-level bus"""

import argparse
import glob
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_targets import Layout, read_lef, read_tech_vias  # noqa: E402

LANES = ("nw", "ne", "sw", "se")
RING_ORDER = ("nw", "sw", "se", "ne")
STATION = re.compile(r"^u_lane_(\w+)\.g_stage\[(\d+)\]\.u_(down_sample|down_scale|down_credit|up_sample|up_credit)"
                     r"\.(out_valid|out_data|out_pulse)(?:\[(\d+)\])?")
STATION_BUS = {"down_sample": "samples_down", "down_scale": "scale_down", "down_credit": "credit_down",
               "up_sample": "samples_up", "up_credit": "credit_up"}
PLANE_PIN = {
    "in_valid": "samples_down", "in_sample": "samples_down", "in_tile_start": "markers_down",
    "in_stripe_start": "markers_down", "scale_valid": "scale_down", "scale_value": "scale_down",
    "out_credit": "credit_down", "out_valid": "samples_up", "out_sample": "samples_up", "in_credit": "credit_up",
    "rst_n": "resets", "ring_rst_n": "resets", "scan_in": "scan", "scan_out": "scan",
}
PLANE_PIN_TOP = {"scan_en": "scan_control", "scan_mode": "scan_control", "clk": "clk", "ring_clk": "ring_clk"}
PORT = {
    "in_valid": "input_link", "in_ready": "input_link", "in_data": "input_link",
    "out_valid": "output_link", "out_ready": "output_link", "out_data": "output_link",
    "ring_in_valid": "ring_hub_nw", "ring_in_data": "ring_hub_nw",
    "ring_out_valid": "ring_ne_hub", "ring_out_data": "ring_ne_hub",
    "rst_n": "resets", "ring_rst_n": "resets", "clk": "clk", "ring_clk": "ring_clk",
    "scan_in": "scan", "scan_out": "scan", "scan_en": "scan_control", "scan_mode": "scan_control",
}
REPEATER = re.compile(r"^(BUF|INV|HB)")
CLOCK_PINS = ("CLK",)
SCAN_PINS = ("SI", "SE")
ASYNC_PINS = ("RESETN", "SETN")
TEST_PORTS = ("scan_en", "scan_mode", "scan_in", "scan_out")


def base(name):
    return re.sub(r"\[\d+\]$", "", name)


def ring_segment(lane, pin):
    """Name the ring segment that a partition's ring pin belongs to."""
    stops = ("hub",) + RING_ORDER + ("hub",)
    index = RING_ORDER.index(lane) + 1
    if pin.startswith("ring_in"):
        return "ring_%s_%s" % (stops[index - 1], lane)
    return "ring_%s_%s" % (lane, stops[index + 1])


def read_directions(paths):
    """Read the direction of every pin of every macro."""
    directions = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return directions


def read_def_connections(path):
    """Read the members of every net, and the direction and place of every port."""
    members = {}
    ports = {}
    section = None
    net = None
    port = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] in ("PINS", "NETS") and section is None:
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section == "PINS":
            if words[0] == "-":
                port = words[1]
                ports[port] = {"direction": None, "place": None, "layer": None}
            if "DIRECTION" in words:
                ports[port]["direction"] = words[words.index("DIRECTION") + 1]
            if "LAYER" in words:
                ports[port]["layer"] = words[words.index("LAYER") + 1]
            for key in ("FIXED", "PLACED"):
                if key in words:
                    at = words.index(key)
                    ports[port]["place"] = (int(words[at + 2]), int(words[at + 3]))
        elif section == "NETS":
            if words[0] == "-":
                net = words[1]
                members[net] = []
            if net is None:
                continue
            text = line.split("+")[0] if "+" in line else line
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                members[net].append((inst.replace("\\", ""), pin))
            if "+" in line or line.rstrip().endswith(";"):
                net = None
    return members, ports


class Netlist:
    """The top's connectivity, for counting registers along a bus"""

    def __init__(self, members, masters, directions, ports):
        self.masters = masters
        self.directions = directions
        self.driver = {}
        self.sinks = {}
        self.pins_of = {}
        for net, pins in members.items():
            self.sinks[net] = []
            for inst, pin in pins:
                if inst == "PIN":
                    if ports.get(pin, {}).get("direction") == "INPUT":
                        self.driver[net] = (inst, pin)
                    else:
                        self.sinks[net].append((inst, pin))
                    continue
                self.pins_of.setdefault(inst, {})[pin] = net
                if self.direction(inst, pin) == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.sinks[net].append((inst, pin))

    def direction(self, inst, pin):
        return self.directions.get(self.masters.get(inst, ""), {}).get(pin)

    def is_partition(self, inst):
        return self.masters.get(inst) == "sdn_plane"

    def is_register(self, inst):
        pins = self.directions.get(self.masters.get(inst, ""), {})
        return "CLK" in pins and "GCLK" not in pins

    def outputs(self, inst):
        return [net for pin, net in self.pins_of.get(inst, {}).items() if self.direction(inst, pin) == "OUTPUT"]

    def inputs(self, inst, skip=()):
        return [net for pin, net in self.pins_of.get(inst, {}).items()
                if self.direction(inst, pin) == "INPUT" and pin not in skip]

    def forward(self, nets, skip_async=False, stop=()):
        """Follow nets through logic to the registers, partition pins and output ports they reach."""
        registers, ends = set(), set()
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in self.sinks.get(net, []):
                if inst == "PIN" or self.is_partition(inst):
                    ends.add((inst, pin))
                elif self.is_register(inst):
                    if pin in CLOCK_PINS + SCAN_PINS or (skip_async and pin in ASYNC_PINS) or inst in stop:
                        continue
                    registers.add(inst)
                elif self.masters.get(inst) in self.directions:
                    stack += self.outputs(inst)
        return registers, ends

    def backward(self, nets):
        """Follow nets back through logic to the registers, partition pins and input ports that drive them."""
        registers, ends = set(), set()
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen or net not in self.driver:
                continue
            seen.add(net)
            inst, pin = self.driver[net]
            if inst == "PIN" or self.is_partition(inst):
                ends.add((inst, pin))
            elif self.is_register(inst):
                registers.add(inst)
            else:
                stack += self.inputs(inst)
        return registers, ends

    def count_forward(self, nets, skip_async=True, start=()):
        """Return the fewest registers from some nets to every partition pin and output port."""
        reached = {}
        visited = set(start)
        level = 0
        registers, ends = self.forward(nets, skip_async, visited)
        while True:
            for end in ends:
                reached.setdefault(end, level)
            registers -= visited
            if not registers or level > 16:
                return reached
            visited |= registers
            level += 1
            outputs = [net for inst in registers for net in self.outputs(inst)]
            registers, ends = self.forward(outputs, skip_async, visited)

    def count_backward(self, nets):
        """Return the fewest registers from every partition pin and input port to some nets."""
        reached = {}
        visited = set()
        level = 0
        registers, ends = self.backward(nets)
        while True:
            for end in ends:
                reached.setdefault(end, level)
            registers -= visited
            if not registers or level > 16:
                return reached
            visited |= registers
            level += 1
            inputs = [net for inst in registers for net in self.inputs(inst, CLOCK_PINS + SCAN_PINS)]
            registers, ends = self.backward(inputs)


def port_nets(members, names):
    nets = []
    for net, pins in members.items():
        if any(inst == "PIN" and base(pin) in names for inst, pin in pins):
            nets.append(net)
    return nets


def pin_nets(netlist, lane, names):
    inst = "u_plane_" + lane
    return [net for pin, net in netlist.pins_of.get(inst, {}).items() if base(pin) in names]


def count_registers(netlist, members):
    """Count the registers between each bus's partition pins and its ports."""
    counts = {}

    def keep(key, reached, wanted):
        values = [level for end, level in reached.items() if wanted(end)]
        if values:
            counts[key] = [min(values), max(values)]

    link_in = port_nets(members, ("in_valid", "in_data"))
    reached = netlist.count_forward(link_in)
    for lane in LANES:
        inst = "u_plane_" + lane
        for bus, pins in (("samples_down", ("in_valid", "in_sample")),
                          ("markers_down", ("in_tile_start", "in_stripe_start")),
                          ("scale_down", ("scale_valid", "scale_value"))):
            keep("%s/%s" % (lane, bus), reached, lambda end: end[0] == inst and base(end[1]) in pins)
    direct = [end for end, level in reached.items() if level == 0 and base(end[1]) not in TEST_PORTS]
    counts["top/input_link"] = [0, 0] if direct else [1, 1]

    reached = netlist.count_forward(port_nets(members, ("out_ready",)))
    for lane in LANES:
        keep("%s/credit_down" % lane, reached, lambda end: end == ("u_plane_" + lane, "out_credit"))
    reached = netlist.count_backward(port_nets(members, ("out_valid", "out_data")))
    for lane in LANES:
        keep("%s/samples_up" % lane, reached,
             lambda end: end[0] == "u_plane_" + lane and base(end[1]) in ("out_valid", "out_sample"))
    direct = [end for end, level in reached.items() if level == 0 and base(end[1]) not in TEST_PORTS]
    counts["top/output_link"] = [0, 0] if direct else [1, 1]
    reached = netlist.count_backward(port_nets(members, ("in_ready",)))
    for lane in LANES:
        keep("%s/credit_up" % lane, reached, lambda end: end == ("u_plane_" + lane, "in_credit"))

    # Count a reset's synchronizer apart, since the port reaches it through the asynchronous pins.
    for port in ("rst_n", "ring_rst_n"):
        synchronizer, _ = netlist.forward(port_nets(members, (port,)))
        stages = netlist.count_forward([net for inst in synchronizer for net in netlist.outputs(inst)],
                                       start=synchronizer)
        for lane in LANES:
            keep("%s/resets/%s" % (lane, port), stages, lambda end: end == ("u_plane_" + lane, port))
        counts["top/resets/%s" % port] = [len(synchronizer), len(synchronizer)]

    # Scan chains and ring segments
    reached = netlist.count_forward(port_nets(members, ("scan_in",)))
    reached.update(netlist.count_backward(port_nets(members, ("scan_out",))))
    for lane in LANES:
        keep("%s/scan" % lane, reached, lambda end: end[0] == "u_plane_" + lane and base(end[1]).startswith("scan_"))
    stops = ("hub",) + RING_ORDER + ("hub",)
    for index in range(len(stops) - 1):
        source, sink = stops[index], stops[index + 1]
        if source == "hub":
            nets = port_nets(members, ("ring_in_valid", "ring_in_data"))
        else:
            nets = pin_nets(netlist, source, ("ring_out_valid", "ring_out_data"))
        reached = netlist.count_forward(nets)
        if sink == "hub":
            wanted = lambda end: end[0] == "PIN" and base(end[1]) in ("ring_out_valid", "ring_out_data")  # noqa
        else:
            wanted = lambda end, sink=sink: end[0] == "u_plane_" + sink and base(end[1]) in (  # noqa
                "ring_in_valid", "ring_in_data")
        keep("top/ring_%s_%s" % (source, sink), reached, wanted)
    return counts


def overlap(segment, box):
    """Length of an axis-parallel segment inside a box, lower edges inclusive."""
    (x1, y1), (x2, y2) = segment
    if y1 == y2:
        if not box[1] <= y1 < box[3]:
            return 0
        return max(0, min(max(x1, x2), box[2]) - max(min(x1, x2), box[0]))
    if not box[0] <= x1 < box[2]:
        return 0
    return max(0, min(max(y1, y2), box[3]) - max(min(y1, y2), box[1]))


def regions_of(layout, boxes):
    """Name the parts of the die: partitions, spine, notch channels and channels between the pairs."""
    die_right = max(x for x, _ in layout.die)
    die_top = max(y for _, y in layout.die)
    inner = sorted(x for x, y in layout.die if y == 0 and 0 < x < die_right)
    if len(inner) < 2:
        raise SystemExit("bus_wires: no notch in the outline")
    notch_left, notch_right = inner[0], inner[-1]
    notch_top = max(y for x, y in layout.die if x in (notch_left, notch_right))
    west = max(boxes["u_plane_nw"][2], boxes["u_plane_sw"][2])
    east = min(boxes["u_plane_ne"][0], boxes["u_plane_se"][0])
    regions = {"over %s" % name: box for name, box in boxes.items()}
    regions["spine"] = (west, notch_top, east, die_top)
    regions["west notch channel"] = (west, 0, notch_left, notch_top)
    regions["east notch channel"] = (notch_right, 0, east, notch_top)
    regions["west pair channel"] = (0, boxes["u_plane_sw"][3], west, boxes["u_plane_nw"][1])
    regions["east pair channel"] = (east, boxes["u_plane_se"][3], die_right, boxes["u_plane_ne"][1])
    return regions, (notch_left, notch_right, notch_top, die_right, die_top)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--plane-lef", required=True)
    parser.add_argument("--json", required=True, help="file for the figures")
    args = parser.parse_args()
    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms/asap7"))
    tech = sorted(glob.glob(platform + "/lef/asap7_tech_*.lef"))
    cell_lefs = sorted(glob.glob(platform + "/lef/asap7sc7p5t_28_*_1x_*.lef"))
    missing = [path for path in (args.top_def, args.plane_lef) if not os.path.isfile(path)]
    if not tech or not cell_lefs:
        missing.append(platform + "/lef")
    if missing:
        for path in missing:
            print("bus_wires: missing %s" % path)
        print("WIRES FAIL (missing inputs)")
        sys.exit(1)

    print("bus_wires: reading %s" % args.top_def)
    layout = Layout(args.top_def, read_tech_vias(tech[0]))
    members, ports = read_def_connections(args.top_def)
    masters = {name.replace("\\", ""): master for name, (master, _) in layout.components.items()}
    sizes, lef_pins = read_lef([args.plane_lef])
    directions = read_directions(cell_lefs + [args.plane_lef])
    units = layout.units
    boxes = {}
    for lane in LANES:
        name = "u_plane_" + lane
        if name not in layout.components or layout.components[name][1] is None:
            print("bus_wires: %s is not placed" % name)
            print("WIRES FAIL")
            sys.exit(1)
        boxes[name] = layout.placed_box(name, sizes)
    regions, (notch_left, notch_right, notch_top, die_right, die_top) = regions_of(layout, boxes)

    # Label each net by the bus it serves: partition pins first, then stations, then ports
    parent = {net: net for net in members}

    def find(net):
        while parent[net] != net:
            parent[net] = parent[parent[net]]
            net = parent[net]
        return net

    by_repeater = {}
    labels = {}
    places = {}
    stations = {}
    for net, pins in members.items():
        for inst, pin in pins:
            if REPEATER.match(masters.get(inst, "")):
                by_repeater.setdefault(inst, []).append(net)
            match = STATION.match(inst)
            if match and pin in ("D", "QN", "Q"):
                lane, stage, unit, signal, bit = match.groups()
                bus = STATION_BUS[unit]
                if unit == "down_sample" and bit in ("16", "17"):
                    bus = "markers_down"
                labels.setdefault(net, []).append((1, lane, bus))
                stations.setdefault((lane, bus), set()).add(int(stage))
            plane = re.match(r"u_plane_(\w+)$", inst)
            if plane and base(pin) in PLANE_PIN:
                labels.setdefault(net, []).append((2, plane.group(1), PLANE_PIN[base(pin)]))
            elif plane and base(pin) in PLANE_PIN_TOP:
                labels.setdefault(net, []).append((2, "top", PLANE_PIN_TOP[base(pin)]))
            elif plane and base(pin).startswith("ring_"):
                labels.setdefault(net, []).append((2, "top", ring_segment(plane.group(1), pin)))
            elif inst == "PIN" and base(pin) in PORT:
                labels.setdefault(net, []).append((0, "top", PORT[base(pin)]))
    # Give the inputs of the hold mux or gate in front of a station its label too,
    # which takes in the first hop from the spine logic.
    drivers = {}
    for net, pins in members.items():
        for inst, pin in pins:
            if inst != "PIN" and directions.get(masters.get(inst, ""), {}).get(pin) == "OUTPUT":
                drivers[net] = inst
    inputs_of = {}
    for net, pins in members.items():
        for inst, pin in pins:
            if inst != "PIN" and directions.get(masters.get(inst, ""), {}).get(pin) == "INPUT":
                inputs_of.setdefault(inst, []).append(net)
    for net, found in list(labels.items()):
        for rank, lane, bus in found:
            if rank != 1 or net not in drivers:
                continue
            inst = drivers[net]
            if STATION.match(inst) or REPEATER.match(masters.get(inst, "")) or "CLK" in directions.get(
                    masters.get(inst, ""), {}):
                continue
            for other in inputs_of.get(inst, []):
                if other != net:
                    labels.setdefault(other, []).append((1, lane, bus))
    for nets in by_repeater.values():
        for net in nets[1:]:
            parent[find(net)] = find(nets[0])
    group_labels = {}
    for net, found in labels.items():
        group_labels.setdefault(find(net), []).extend(found)
    group_label = {}
    for group, found in group_labels.items():
        best = max(rank for rank, _, _ in found)
        chosen = {(lane, bus) for rank, lane, bus in found if rank == best}
        if len(chosen) == 1:
            group_label[group] = chosen.pop()
        else:
            group_label[group] = ("common", "+".join(sorted({bus for _, bus in chosen})))

    # Sum the wire of each bus by layer and by region
    figures = {}
    for net, (layer, points, _) in layout.paths["NETS"]:
        label = group_label.get(find(net)) if net in parent else None
        if label is None:
            continue
        entry = figures.setdefault("%s/%s" % label, {"wire_um": 0.0, "layers": {}, "regions": {},
                                                     "region_layers": {}, "centres": {}})
        for segment in zip(points, points[1:]):
            (x1, y1), (x2, y2) = segment
            length = (abs(x2 - x1) + abs(y2 - y1)) / units
            entry["wire_um"] += length
            entry["layers"]["M%d" % layer] = entry["layers"].get("M%d" % layer, 0.0) + length
            for region, box in regions.items():
                part = overlap(segment, box) / units
                if part <= 0:
                    continue
                entry["regions"][region] = entry["regions"].get(region, 0.0) + part
                entry["region_layers"].setdefault(region, set()).add(layer)
                sums = entry["centres"].setdefault(region, [0.0, 0.0, 0.0])
                sums[0] += part * (x1 + x2) / 2 / units
                sums[1] += part * (y1 + y2) / 2 / units
                sums[2] += part

    # Count the repeaters and clock gates of each clock tree
    trees = {}
    for inst, nets in by_repeater.items():
        label = group_label.get(find(nets[0]))
        if label and label[0] == "top" and label[1] in ("clk", "ring_clk"):
            trees.setdefault(label[1], {"buffers": 0})["buffers"] += 1

    # Place the stations and the pins
    station_places = {}
    for name, (master, place) in layout.components.items():
        match = STATION.match(name.replace("\\", ""))
        if not match or place is None:
            continue
        lane, stage, unit = match.group(1), int(match.group(2)), match.group(3)
        key = (lane, unit.split("_")[0], stage)
        sums = station_places.setdefault(key, [0.0, 0.0, 0])
        sums[0] += place[0] / units
        sums[1] += place[1] / units
        sums[2] += 1
    signal_pins = [rect for pin, layer, rect in lef_pins.get("sdn_plane", []) if pin not in ("VDD", "VSS")]
    pin_layers = sorted({layer for pin, layer, rect in lef_pins.get("sdn_plane", []) if pin not in ("VDD", "VSS")})
    if not signal_pins:
        print("bus_wires: the partition abstract has no signal pins")
        print("WIRES FAIL")
        sys.exit(1)
    band = (min(rect[1] for rect in signal_pins), max(rect[3] for rect in signal_pins))
    pin_centres = {}
    for lane in LANES:
        box = boxes["u_plane_" + lane]
        x = box[2] / units if lane in ("nw", "sw") else box[0] / units
        pin_centres[lane] = (x, box[1] / units + (band[0] + band[1]) / 2)

    print("bus_wires: counting registers along the buses")
    netlist = Netlist(members, masters, directions, ports)
    counts = count_registers(netlist, members)

    # Order each bus's regions from its far end to its partition, or from its ports
    port_places = {}
    for name, port in ports.items():
        if port["place"] and base(name) in PORT:
            port_places.setdefault(PORT[base(name)], []).append(port["place"])
    buses = {}
    for key, entry in sorted(figures.items()):
        lane, bus = key.split("/", 1)
        ring = re.match(r"ring_(\w+)_(\w+)$", bus)
        if lane in LANES:
            reference = pin_centres[lane]
            reverse = True
        elif ring and ring.group(1) in LANES:
            reference = pin_centres[ring.group(1)]
            reverse = False
        elif bus in port_places:
            places = port_places[bus]
            reference = (sum(x for x, _ in places) / len(places) / units,
                         sum(y for _, y in places) / len(places) / units)
            reverse = False
        else:
            reference = ((notch_left + notch_right) / 2 / units, notch_top / units)
            reverse = False

        def distance(region):
            sums = entry["centres"][region]
            return abs(sums[0] / sums[2] - reference[0]) + abs(sums[1] / sums[2] - reference[1])

        order = sorted(entry["regions"], key=distance, reverse=reverse)
        buses[key] = {
            "wire_um": round(entry["wire_um"], 1),
            "layers": {name: round(value, 1) for name, value in sorted(entry["layers"].items())},
            "route": [[region, round(entry["regions"][region], 1), sorted(entry["region_layers"][region])]
                      for region in order],
            "stations": len(stations.get((lane, bus), ())),
        }
    for key, value in counts.items():
        parts = key.split("/")
        buses.setdefault("/".join(parts[:2]), {}).setdefault("registers", {})[parts[2] if len(parts) > 2 else ""] = \
            value
    for key, value in trees.items():
        buses.setdefault("top/" + key, {}).update(value)
    for lane in LANES:
        for bus in ("samples_down", "markers_down", "scale_down", "credit_down", "samples_up", "credit_up"):
            if (lane, bus) not in stations:
                print("bus_wires: no station registers of %s %s" % (lane, bus))
                print("WIRES FAIL")
                sys.exit(1)

    result = {
        "def": args.top_def,
        "die_um": [die_right / units, die_top / units],
        "notch_um": [notch_left / units, notch_right / units, notch_top / units],
        "regions_um": {name: [value / units for value in box] for name, box in regions.items()},
        "pin_band_um": [round(band[0], 3), round(band[1], 3)],
        "pin_layers": pin_layers,
        "stations": {"%s/%s/%d" % key: [round(sums[0] / sums[2], 1), round(sums[1] / sums[2], 1)]
                     for key, sums in sorted(station_places.items())},
        "buses": buses,
    }
    with open(args.json, "w") as out:
        json.dump(result, out, indent=1, sort_keys=True)
    for key, entry in sorted(buses.items()):
        print("WIRES %-24s %8.0f um  registers %s" % (key, entry.get("wire_um", 0.0), entry.get("registers", "-")))
    print("WIRES DONE")


if __name__ == "__main__":
    main()
