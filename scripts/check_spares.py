#!/usr/bin/env python3
"""Spare groups of a level"""

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan

PREFIX = "spare_"
# Cells that no fix would use: physical cells, SRAMs and the top's partitions
NOT_LOGIC = ("FILLER", "DECAP", "TAPCELL", "fakeram", "sdn_plane")


class Result:
    def __init__(self):
        self.failures = 0

    def check(self, passed, message):
        print("check_spares: %s %s" % ("ok  " if passed else "FAIL", message))
        if not passed:
            self.failures += 1


def read_kit(path):
    kit = []
    for line in open(path):
        words = line.split("#")[0].split()
        if len(words) == 2:
            kit.append((words[0], words[1]))
    if not kit:
        raise ValueError("no cells in %s" % path)
    return kit


def plain(name):
    return name.replace("\\", "")


def split_spare(name, kit_names):
    """Return the group and the cell name of a spare instance, or None."""
    rest = plain(name)[len(PREFIX):]
    for cell in sorted(kit_names, key=len, reverse=True):
        if rest.endswith("_" + cell) and len(rest) > len(cell) + 1:
            return rest[:-len(cell) - 1], cell
    return None


def read_scanchains(path):
    """Instances that a SCANCHAINS section names, if the DEF has one."""
    text = open(path).read()
    match = re.search(r"^SCANCHAINS\s+\d+\s*;(.*?)^END SCANCHAINS", text, re.S | re.M)
    if not match:
        return None
    return {plain(word) for word in match.group(1).split()}


def walk_chains(nets, components):
    """Flops on every chain from a scan_in port, by name."""
    chained = {}
    for net, members in nets.items():
        for inst, pin in members:
            if inst != "PIN" or not re.match(r"scan_in\[\d+\]$", plain(pin)):
                continue
            end_port = ("PIN", pin.replace("scan_in", "scan_out"))
            seen = set()
            current = net
            while current is not None:
                found, ended = floorplan.next_scan_flop(current, end_port, nets, components, seen)
                if ended or found is None:
                    break
                seen.add(found)
                chained[plain(found)] = plain(pin)
                current = floorplan.pin_net(found, "QN") or floorplan.pin_net(found, "Q")
    return chained


def driver_master(net, driver_of, components, nets):
    driver = driver_of.get(net)
    if driver:
        return components[driver[0]][0]
    ports = [pin for inst, pin in nets.get(net, []) if inst == "PIN"]
    return "port %s" % ports[0] if ports else None


def clock_source(net, driver_of, components):
    """Follow a clock net back through buffers to the cell and pin that drive it."""
    for _ in range(16):
        driver = driver_of.get(net)
        if driver is None:
            return None
        master = components[driver[0]][0]
        if re.match(r"(BUF|HB|CKBUF)", master):
            net = floorplan.pin_net(driver[0], "A")
            continue
        return driver
    return None


def die_box(path):
    with open(path) as lines:
        for line in lines:
            if line.startswith("DIEAREA"):
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                return (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
    raise ValueError("no DIEAREA in %s" % path)


def clock_root(net, nets, driver_of, components):
    """Follow a clock net back through buffers and inverters, and name the port or the cell it starts at."""
    inverted = False
    for _ in range(64):
        ports = [pin for inst, pin in nets.get(net, []) if inst == "PIN"]
        if ports:
            return "%s%s" % ("inverted " if inverted else "", ports[0])
        driver = driver_of.get(net)
        if driver is None:
            return None
        master = components[driver[0]][0]
        if not re.match(r"(BUF|HB|CKBUF|INV|CKINV)", master):
            return "%s (%s)" % (plain(driver[0]), master)
        inverted ^= "INV" in master
        net = floorplan.pin_net(driver[0], "A")
    return None


def center(component, sizes, units):
    box = floorplan.box_of(component, sizes, units)
    return ((box[0] + box[2]) / 2 / units, (box[1] + box[3]) / 2 / units), box


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--level", choices=("sdn_plane", "sdn_top"), required=True)
    parser.add_argument("--groups", type=int, required=True, help="planned number of groups")
    parser.add_argument("--distance", type=float, required=True, help="planned distance bound, um")
    parser.add_argument("--cells", default="flow/spare_cells.txt")
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    lefs = args.lef or sorted(glob.glob(platform + "/lef/asap7sc7p5t_28_*_1x_*.lef") + glob.glob(platform + "/lef/fakeram*.lef"))
    if not lefs:
        raise ValueError("no cell abstracts in %s/lef" % platform)
    kit = read_kit(args.cells)
    kit_names = [name for name, _ in kit]
    print("check_spares: %s, %s" % (args.level, args.def_file))
    print("check_spares: plan of %d groups of %d cells, reach at most %.1f um" % (args.groups, len(kit), args.distance))
    result = Result()

    # Read the level
    print("check_spares: reading the cell abstracts and the DEF")
    sizes, lef_pins = floorplan.read_lef(lefs)
    units, _, _, components, _, nets, _, _ = floorplan.read_def(args.def_file)
    die = die_box(args.def_file)
    floorplan._inst_nets.clear()
    floorplan.index_nets(nets)
    driver_of = {}
    for net, members in nets.items():
        for inst, pin in members:
            master = components.get(inst, (None,))[0]
            if inst != "PIN" and lef_pins.get(master, {}).get(pin, {}).get("direction") == "OUTPUT":
                driver_of[net] = (inst, pin)

    # Sort the spare cells into groups
    groups = {}
    strays = []
    for name, (master, place) in components.items():
        if not plain(name).startswith(PREFIX):
            continue
        parts = split_spare(name, kit_names)
        if parts is None:
            strays.append(plain(name))
            continue
        groups.setdefault(parts[0], {}).setdefault(parts[1], []).append(name)
    spares = sum(len(names) for cells in groups.values() for names in cells.values()) + len(strays)
    print("check_spares: %d spare cells in %d groups" % (spares, len(groups)))
    result.check(not strays, "%d spare cells with a name outside the group's list%s"
                 % (len(strays), (" (%s)" % ", ".join(sorted(strays)[:3])) if strays else ""))

    # Count each kind by kit cell
    print("check_spares: spare cells by kit cell")
    wanted = {}
    for _, master in kit:
        wanted[master] = wanted.get(master, 0) + 1
    found = {}
    for name, (master, _) in components.items():
        if plain(name).startswith(PREFIX):
            found[master] = found.get(master, 0) + 1
    for master in sorted(set(wanted) | set(found)):
        each = wanted.get(master, 0)
        result.check(found.get(master, 0) == each * args.groups, "%-22s %4d spare cells (%d in each of %d planned groups)"
                     % (master, found.get(master, 0), each, args.groups))
    result.check(len(groups) == args.groups, "%d groups (%d planned)" % (len(groups), args.groups))
    complete = []
    for group, cells in sorted(groups.items()):
        missing = [name for name, master in kit
                   if len(cells.get(name, [])) != 1 or components[cells[name][0]][0] != master]
        if missing:
            print("check_spares: group %s lacks or doubles %s" % (group, ", ".join(missing)))
        else:
            complete.append(group)
    result.check(groups and len(complete) == len(groups),
                 "%d of %d groups complete with all %d cells" % (len(complete), len(groups), len(kit)))

    # Check the clock gate and flops of each group
    print("check_spares: clock gate and flops of each group")
    gate_cell = next(name for name, master in kit if master.startswith("ICG"))
    flop_cells = [name for name, master in kit if master.startswith("SDF")]
    chained = walk_chains(nets, components)
    listed = read_scanchains(args.def_file)
    gate_misses = []
    flop_misses = []
    on_chains = []
    for group, cells in sorted(groups.items()):
        gate = cells.get(gate_cell, [None])[0]
        if gate is None:
            gate_misses.append("%s has no clock gate" % group)
            continue
        root = clock_root(floorplan.pin_net(gate, "CLK"), nets, driver_of, components)
        if root != "clk":
            gate_misses.append("%s gate CLK from %s" % (group, root))
        for pin in ("ENA", "SE"):
            tie = driver_master(floorplan.pin_net(gate, pin), driver_of, components, nets)
            if not (tie or "").startswith("TIELO"):
                gate_misses.append("%s gate %s from %s" % (group, pin, tie))
        gated = floorplan.pin_net(gate, "GCLK")
        for cell in flop_cells:
            for flop in cells.get(cell, []):
                source = clock_source(floorplan.pin_net(flop, "CLK"), driver_of, components)
                if gated is None or source != (gate, "GCLK"):
                    flop_misses.append("%s CLK from %s" % (plain(flop), source and "%s/%s" % (plain(source[0]), source[1])))
                tie = driver_master(floorplan.pin_net(flop, "SE"), driver_of, components, nets)
                if not (tie or "").startswith("TIELO"):
                    flop_misses.append("%s SE from %s" % (plain(flop), tie))
                tie = driver_master(floorplan.pin_net(flop, "SI"), driver_of, components, nets)
                if not (tie or "").startswith(("TIELO", "TIEHI")):
                    flop_misses.append("%s SI from %s" % (plain(flop), tie))
                if plain(flop) in chained:
                    on_chains.append("%s on the chain from %s" % (plain(flop), chained[plain(flop)]))
                elif listed is not None and plain(flop) in listed:
                    on_chains.append("%s in SCANCHAINS" % plain(flop))
    for miss in gate_misses[:5] + flop_misses[:5] + on_chains[:5]:
        print("check_spares: %s" % miss)
    result.check(groups and not gate_misses,
                 "%d clock gates on the ungated clk tree with ENA and SE tied low (%d misses)" % (len(groups), len(gate_misses)))
    result.check(groups and not flop_misses,
                 "spare flops clocked by their group's gate, SE tied low and SI tied (%d misses)" % len(flop_misses))
    print("check_spares: %d flops on %d chains%s" % (len(chained), len(set(chained.values())),
                                                   ", and a SCANCHAINS section" if listed is not None else ""))
    result.check(chained and not on_chains, "%d spare flops on a scan chain" % len(on_chains))

    # Revision cells of the ID register
    revision = {"TIEHI": 0, "TIELO": 0}
    for name, (master, _) in components.items():
        if "u_revision" in name and re.search(r"u_(high|low)$", plain(name)):
            kind = master[:5]
            if kind in revision:
                revision[kind] += 1
    result.check(revision == {"TIEHI": 4, "TIELO": 4}, "revision cells: %d tie-high and %d tie-low (4 of each)"
                 % (revision["TIEHI"], revision["TIELO"]))

    # Find the group centres and each standard cell's nearest group
    print("check_spares: distance from each standard cell to its nearest group")
    centers = {}
    unplaced = []
    for group, cells in sorted(groups.items()):
        boxes = []
        for names in cells.values():
            for name in names:
                master, place = components[name]
                if place is None or master not in sizes:
                    unplaced.append(plain(name))
                    continue
                boxes.append(floorplan.box_of(components[name], sizes, units))
        if boxes:
            left, bottom = min(box[0] for box in boxes), min(box[1] for box in boxes)
            right, top = max(box[2] for box in boxes), max(box[3] for box in boxes)
            centers[group] = ((left + right) / 2 / units, (bottom + top) / 2 / units)
            inside = die[0] <= left and right <= die[2] and die[1] <= bottom and top <= die[3]
            if not inside:
                unplaced.append("group %s outside the die" % group)
    result.check(not unplaced, "%d spare cells unplaced or outside the die%s"
                 % (len(unplaced), (" (%s)" % ", ".join(unplaced[:3])) if unplaced else ""))
    cells = []
    unknown = set()
    for name, (master, place) in components.items():
        if plain(name).startswith(PREFIX) or master.startswith(NOT_LOGIC) or place is None:
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        cells.append((center((master, place), sizes, units)[0], name))
    result.check(not unknown, "%d standard cells of an unknown size%s"
                 % (len(unknown), (" (%s)" % ", ".join(sorted(unknown)[:3])) if unknown else ""))
    worst = (-1.0, None, None)
    reaches = []
    logic_reach = 0.0
    if centers and cells:
        points = list(centers.items())
        for (x, y), name in cells:
            near = min((abs(x - gx) + abs(y - gy), group) for group, (gx, gy) in points)
            reaches.append(near[0])
            if near[0] > worst[0]:
                worst = (near[0], name, near[1])
            if not re.match(r"(BUF|HB|INV)", components[name][0]):
                logic_reach = max(logic_reach, near[0])
        reaches.sort()
        print("check_spares: half the cells within %.1f um, 99%% within %.1f um, all but buffers and inverters "
              "within %.1f um" % (reaches[len(reaches) // 2], reaches[int(0.99 * (len(reaches) - 1))], logic_reach))
    result.check(worst[1] is not None and worst[0] <= args.distance,
                 "largest distance from a standard cell to its nearest group %.2f um (at most %.2f um), over %d cells%s"
                 % (max(worst[0], 0.0), args.distance, len(cells),
                    (", %s to group %s" % (plain(worst[1]), worst[2])) if worst[1] else ""))

    if result.failures:
        print("SPARE CHECK FAIL: %s, %d checks failed" % (args.level, result.failures))
        sys.exit(1)
    print("SPARE CHECK PASS: %s, %d groups, reach %.2f um" % (args.level, len(groups), worst[0]))


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError, IndexError, AttributeError, StopIteration) as error:
        print("check_spares: cannot read the inputs: %s: %s" % (type(error).__name__, error))
        print("SPARE CHECK FAIL: unreadable input")
        sys.exit(1)
