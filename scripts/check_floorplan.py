#!/usr/bin/env python3
"""Floorplan and scan target check of a placed level"""

import argparse
import glob
import os
import re
import sys

# targets of each level
TARGETS = {
    "sdn_plane": {
        "utilization": (0.50, 0.56),
        "macros": "sram",
        "pin_edge": "east",
        "pin_band": 0.5,
        "inner_keepout_um": 10.0,
        "top_layer": 5,
        "chains": {index: "clk" for index in range(7)} | {7: "ring_clk"},
    },
    "sdn_top": {
        "utilization": None,
        "macros": "partition",
        "pin_edge": None,
        "pin_band": None,
        "inner_keepout_um": None,
        "top_layer": 7,
        "chains": {32: "clk", 33: "clk", 34: "clk", 35: "ring_clk"},
    },
}
CHAIN_MOST = 1300
CHAIN_SPREAD = 0.25
PIN_CHANNEL_UM = 4.0
ORIENTATIONS = {"N", "FN"}
PARTITIONS = 4
SPARE_PREFIX = "spare_"
SPARE_FLOPS_PER_GROUP = 2


class Failures:
    def __init__(self):
        self.count = 0

    def check(self, passed, message):
        print("check_floorplan: %s %s" % ("ok  " if passed else "FAIL", message))
        if not passed:
            self.count += 1


def read_lef(paths):
    sizes, pins = {}, {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = {}
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
                pins[macro][pin] = {"direction": None, "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin:
                pins[macro][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin:
                pins[macro][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return sizes, pins


def sections(text):
    found = {}
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
        found[name] = match.group(1) if match else ""
    return found


def entries(section):
    for entry in section.split(";"):
        words = entry.replace("\\", "").split()
        if words and words[0] == "-":
            yield words[1:]


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)", text).groups()]
    rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M)
    parts = sections(text)
    components = {}
    for words in entries(parts["COMPONENTS"]):
        name, master = words[0], words[1]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5], word)
        components[name] = (master, place)
    pins = {}
    for words in entries(parts["PINS"]):
        name = words[0]
        if "POWER" in words or "GROUND" in words:
            continue
        layer = None
        shape = (0, 0, 0, 0)
        place = None
        for index, word in enumerate(words):
            if word == "LAYER" and layer is None:
                layer = words[index + 1]
                numbers = [int(value) for value in words[index + 2:index + 10] if re.match(r"-?\d+$", value)]
                shape = tuple(numbers[:4])
            if word in ("PLACED", "FIXED") and words[index + 1] == "(":
                x, y = int(words[index + 2]), int(words[index + 3])
                # Give the pin's box in die coordinates, for the upright orientation.
                place = (x + shape[0], y + shape[1], x + shape[2], y + shape[3])
        pins[name] = (layer, place)
    nets = {}
    routed_layers = set()
    for words in entries(parts["NETS"]):
        name = words[0]
        members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words[1:]).split("+")[0])
        nets[name] = members
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW") and index + 1 < len(words):
                routed_layers.add(words[index + 1])
    special_layers = set(re.findall(r"\+ (?:ROUTED|SHAPE \S+|FIXED)?\s*(M\d+)\b", parts["SPECIALNETS"]))
    special_layers |= set(re.findall(r"NEW (M\d+)", parts["SPECIALNETS"]))
    return units, die, rows, components, pins, nets, routed_layers, special_layers


def layer_number(name):
    match = re.match(r"M(\d+)$", name or "")
    return int(match.group(1)) if match else 0


def box_of(component, sizes, units):
    master, place = component
    width, height = sizes[master]
    x, y, orient, _ = place
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width * units, y + height * units)


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_macros(result, targets, units, core, components, sizes, pins_of):
    macros = {name: component for name, component in components.items()
              if component[0] in sizes and component[0].startswith("fakeram")}
    result.check(len(macros) > 0, "%d SRAM macros are placed" % len(macros))
    boxes = {}
    for name, (master, place) in sorted(macros.items()):
        if place is None:
            result.check(False, "macro %s has no place" % name)
            continue
        boxes[name] = box_of((master, place), sizes, units)
        result.check(place[2] in ORIENTATIONS, "macro %s stands %s (R0 or MY only)" % (name, place[2]))
    for name, box in boxes.items():
        # Keep a channel in front of the pin edge, left in R0 and right in MY.
        pin_left = components[name][1][2] == "N"
        if pin_left:
            front = (box[0] - PIN_CHANNEL_UM * units, box[1], box[0], box[3])
        else:
            front = (box[2], box[1], box[2] + PIN_CHANNEL_UM * units, box[3])
        blocked = [other for other, other_box in boxes.items() if other != name and overlap(front, other_box)]
        inside = front[0] >= core[0] and front[2] <= core[2]
        result.check(not blocked and inside,
                     "macro %s has a %.0f um channel in front of its pins" % (name, PIN_CHANNEL_UM))
        if targets["inner_keepout_um"] is not None:
            gap = (core[2] - box[2]) / units
            result.check(gap >= targets["inner_keepout_um"],
                         "macro %s stands %.1f um from the inner edge (at least %.0f)" % (name, gap, targets["inner_keepout_um"]))
    names = sorted(boxes)
    for index, name in enumerate(names):
        for other in names[index + 1:]:
            if overlap(boxes[name], boxes[other]):
                result.check(False, "macros %s and %s overlap" % (name, other))
    return boxes


def check_partitions(result, units, components, sizes):
    partitions = {name: component for name, component in components.items() if component[0] == "sdn_plane"}
    result.check(len(partitions) == PARTITIONS, "%d partitions (%d)" % (len(partitions), PARTITIONS))
    boxes = {}
    for name, (master, place) in sorted(partitions.items()):
        if place is None or master not in sizes:
            result.check(False, "partition %s has %s" % (name, "no place" if place is None else "no abstract"))
            continue
        boxes[name] = box_of((master, place), sizes, units)
    names = sorted(boxes)
    for index, name in enumerate(names):
        for other in names[index + 1:]:
            if overlap(boxes[name], boxes[other]):
                result.check(False, "partitions %s and %s overlap" % (name, other))
    return boxes


def check_keepouts(result, units, components, sizes, boxes):
    inside = 0
    for name, (master, place) in components.items():
        if name in boxes or place is None or master not in sizes:
            continue
        box = box_of((master, place), sizes, units)
        if any(overlap(box, macro) for macro in boxes.values()):
            inside += 1
    result.check(inside == 0, "%d standard cells overlap a macro" % inside)


def check_utilization(result, targets, units, core, components, sizes, boxes):
    area = 0.0
    for name, (master, place) in components.items():
        if master in sizes and not master.startswith(("FILLER", "DECAP")):
            width, height = sizes[master]
            area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units / units
    share = area / core_area
    low, high = targets["utilization"]
    result.check(low <= share <= high, "utilization %.1f%% of %.0f um2 (target %.0f%% to %.0f%%)"
                 % (100 * share, core_area, 100 * low, 100 * high))


def check_pins(result, targets, units, die, pins, top_layer):
    edge = targets["pin_edge"]
    wrong_edge = [name for name, (layer, place) in pins.items() if place is None or (edge == "east" and place[2] != die[2])]
    result.check(not wrong_edge, "%d of %d pins off the %s edge%s" % (len(wrong_edge), len(pins), edge,
                 (" (%s)" % ", ".join(sorted(wrong_edge)[:5])) if wrong_edge else ""))
    band = die[1] + targets["pin_band"] * (die[3] - die[1])
    north = [name for name, (layer, place) in pins.items() if place and place[3] > band]
    result.check(not north, "%d pins north of the southern half of the inner edge" % len(north))
    high = [name for name, (layer, place) in pins.items() if layer_number(layer) > top_layer]
    result.check(not high, "%d pins above M%d" % (len(high), top_layer))


_inst_nets = {}


def index_nets(nets):
    for net, members in nets.items():
        for inst, pin in members:
            _inst_nets.setdefault(inst, []).append((pin, net))


def pin_net(inst, pin):
    for name, net in _inst_nets.get(inst, []):
        if name == pin:
            return net
    return None


def trace_clock(net, nets, components, driver_of, clock_ports):
    """Follow a clock net back through buffers and clock gates to its port."""
    for _ in range(64):
        for inst, pin in nets.get(net, []):
            if inst == "PIN" and pin in clock_ports:
                return pin
        driver = driver_of.get(net)
        if driver is None:
            return None
        master = components[driver[0]][0]
        if master.startswith("ICG"):
            net = pin_net(driver[0], "CLK")
        elif re.match(r"(BUF|INV|HB|CKINV)", master):
            net = pin_net(driver[0], "A")
        else:
            return None
    return None


def next_scan_flop(net, end_port, nets, components, seen):
    """Find the scan input or the chain's output port behind a net, through buffers and inverters."""
    frontier = [net]
    visited = set()
    for _ in range(8):
        following = []
        for current in frontier:
            if current in visited:
                continue
            visited.add(current)
            members = nets.get(current, [])
            if end_port in members:
                return None, True
            for inst, pin in members:
                master = components.get(inst, (None,))[0]
                if master is None or inst in seen:
                    continue
                if master.startswith("SDF") and pin == "SI":
                    return inst, False
                if re.match(r"(BUF|INV|HB|DLL)", master) and pin in ("A", "D"):
                    output = pin_net(inst, "Y") or pin_net(inst, "Q")
                    if output:
                        following.append(output)
        frontier = following
    return None, False


def check_chains(result, targets, components, nets, lef_pins, spare_groups=None):
    index_nets(nets)
    # Find each net's driver: an output pin of a cell, or an input port.
    driver_of = {}
    for net, members in nets.items():
        for inst, pin in members:
            if inst == "PIN":
                continue
            master = components.get(inst, (None,))[0]
            if lef_pins.get(master, {}).get(pin, {}).get("direction") == "OUTPUT":
                driver_of[net] = (inst, pin)
    scan_flops = {name for name, (master, _) in components.items() if master.startswith("SDF")}
    # Count the spare flops apart, because their tied inputs would break shift on a chain.
    spare_flops = set()
    if spare_groups is not None:
        spare_flops = {name for name in scan_flops if name.startswith(SPARE_PREFIX)}
        scan_flops -= spare_flops
    plain_flops = sorted(name for name, (master, _) in components.items()
                         if re.match(r"DFF[HL]Q", master) and "sync" not in name)
    result.check(len(scan_flops) > 0, "%d scan flops" % len(scan_flops))
    result.check(not plain_flops, "%d flops without scan outside the reset synchronizers%s"
                 % (len(plain_flops), (" (%s)" % ", ".join(plain_flops[:3])) if plain_flops else ""))
    clock_ports = {"clk", "ring_clk"}
    seen = set()
    lengths = {}
    for chain, clock in sorted(targets["chains"].items()):
        port = "scan_in[%d]" % chain
        end_port = ("PIN", "scan_out[%d]" % chain)
        net = next((name for name, members in nets.items() if ("PIN", port) in members), None)
        flops = []
        ended = False
        while net is not None:
            found, ended = next_scan_flop(net, end_port, nets, components, seen)
            if ended or found is None:
                break
            seen.add(found)
            flops.append(found)
            net = pin_net(found, "QN") or pin_net(found, "Q")
        lengths[chain] = len(flops)
        result.check(ended and flops, "chain %d runs from %s to scan_out[%d] through %d flops"
                     % (chain, port, chain, len(flops)))
        if not flops:
            continue
        result.check(len(flops) <= CHAIN_MOST, "chain %d holds at most %d flops" % (chain, CHAIN_MOST))
        clocks = set()
        for flop in flops:
            clocks.add(trace_clock(pin_net(flop, "CLK"), nets, components, driver_of, clock_ports))
        result.check(clocks == {clock}, "chain %d is clocked by %s alone (found %s)"
                     % (chain, clock, ", ".join(sorted(str(name) for name in clocks))))
        result.check("stage1" not in flops[-1], "chain %d does not end on a synchronizer's first stage" % chain)
    missing = scan_flops - seen
    result.check(not missing, "%d scan flops on no chain" % len(missing))
    if spare_groups is not None:
        planned = SPARE_FLOPS_PER_GROUP * spare_groups
        result.check(len(spare_flops) == planned, "%d spare flops (%d in each of %d planned groups)"
                     % (len(spare_flops), SPARE_FLOPS_PER_GROUP, spare_groups))
        chained = sorted(spare_flops & seen)
        result.check(not chained, "%d spare flops on a chain%s"
                     % (len(chained), (" (%s)" % ", ".join(chained[:3])) if chained else ""))
    clk_lengths = [lengths[chain] for chain, clock in targets["chains"].items() if clock == "clk" and lengths.get(chain)]
    if clk_lengths:
        spread = (max(clk_lengths) - min(clk_lengths)) / max(clk_lengths)
        result.check(spread <= CHAIN_SPREAD, "clk chains of %d to %d flops" % (min(clk_lengths), max(clk_lengths)))


def check_layers(result, targets, pins, routed_layers, special_layers, level):
    top = targets["top_layer"]
    high = sorted(layer for layer in routed_layers | special_layers if layer_number(layer) > top)
    result.check(not high, "wires and straps stay on M%d and below%s" % (top, (" (%s)" % ", ".join(high)) if high else ""))
    # The flow's own settings must give the same top layer.
    settings = []
    prefix = "plane" if level == "sdn_plane" else "top"
    for path in sorted(glob.glob("flow/*.tcl")):
        name = os.path.basename(path)
        if name.startswith(("plane_", "top_")) and not name.startswith(prefix + "_"):
            continue
        for line in open(path):
            match = re.search(r"set_routing_layers.*-signal\s+\S*M(\d+)-M(\d+)", line)
            if match:
                settings.append((path, int(match.group(2))))
    result.check(bool(settings), "the flow sets its signal routing layers")
    for path, layer in settings:
        result.check(layer <= top, "%s routes signals up to M%d (at most M%d)" % (path, layer, top))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--level", choices=sorted(TARGETS), required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--partition-lef", help="the partition's abstract, for the top")
    parser.add_argument("--spare-groups", type=int, help="planned spare groups, whose flops stay off the chains")
    args = parser.parse_args()
    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    lefs = args.lef or sorted(glob.glob(platform + "/lef/asap7sc7p5t_28_*_1x_*.lef") + glob.glob(platform + "/lef/fakeram*.lef"))
    sizes, lef_pins = read_lef(lefs + ([args.partition_lef] if args.partition_lef else []))
    targets = TARGETS[args.level]
    print("check_floorplan: %s, %s" % (args.level, args.def_file))
    units, die, rows, components, pins, nets, routed_layers, special_layers = read_def(args.def_file)
    core = [min(int(row[1]) for row in rows), min(int(row[2]) for row in rows), 0, 0]
    for row in rows:
        master = row[0]
        width, height = sizes.get(master, (0.054, 0.27))
        core[2] = max(core[2], int(row[1]) + int(row[3]) * int(row[5]))
        core[3] = max(core[3], int(row[2]) + int(row[4]) * int(round(height * units)))
    result = Failures()
    if targets["macros"] == "sram":
        boxes = check_macros(result, targets, units, core, components, sizes, lef_pins)
    else:
        boxes = check_partitions(result, units, components, sizes)
    check_keepouts(result, units, components, sizes, boxes)
    if targets["utilization"]:
        check_utilization(result, targets, units, core, components, sizes, boxes)
    if targets["pin_edge"]:
        check_pins(result, targets, units, die, pins, targets["top_layer"])
    check_chains(result, targets, components, nets, lef_pins, args.spare_groups)
    check_layers(result, targets, pins, routed_layers, special_layers, args.level)
    if result.count:
        print("check_floorplan: %d checks failed" % result.count)
        sys.exit(1)
    print("check_floorplan: all checks passed")


if __name__ == "__main__":
    main()
