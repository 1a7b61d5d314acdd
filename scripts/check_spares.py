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


def read_plan(path, level):
    """Spare cells that the change uses at a level, with their roles, from lines LEVEL CELL ROLE."""
    plan = {}
    for number, line in enumerate(open(path), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) < 3 or words[0] not in ("sdn_plane", "sdn_top"):
            raise ValueError("%s:%d: expected LEVEL CELL ROLE, found %r" % (path, number, line.strip()))
        if words[0] != level:
            continue
        if words[1] in plan:
            raise ValueError("%s:%d: %s listed twice" % (path, number, words[1]))
        plan[words[1]] = " ".join(words[2:])
    return plan


def loads_of(inst, pin, nets):
    net = floorplan.pin_net(inst, pin)
    if net is None:
        return []
    return [member for member in nets.get(net, []) if member != (inst, pin)]


def tie_off_misses(cell, members, tie, gate, flops, nets, components, lef_pins, driver_of):
    """Where a spare cell differs from its tie-off in release 1.4, pin by pin."""
    master = components[cell][0]
    tie_net = floorplan.pin_net(tie, "L") if tie else None
    misses = [] if master in lef_pins else ["no abstract of %s" % master]
    for pin, info in sorted(lef_pins.get(master, {}).items()):
        if info["use"] in ("POWER", "GROUND"):
            continue
        net = floorplan.pin_net(cell, pin)
        if info["direction"] == "INPUT":
            if pin == "CLK" and cell == gate:
                if clock_root(net, nets, driver_of, components) != "clk":
                    misses.append("%s off the clk tree" % pin)
            elif pin == "CLK" and cell in flops:
                if gate is None or net is None or net != floorplan.pin_net(gate, "GCLK"):
                    misses.append("%s off the group's gate" % pin)
            elif net is None or net != tie_net:
                misses.append("%s on %s" % (pin, net or "no net"))
        elif info["direction"] == "OUTPUT":
            loads = loads_of(cell, pin, nets)
            if cell == gate:
                if sorted(loads) != sorted((flop, "CLK") for flop in flops):
                    misses.append("%s drives %d pins, not the group's %d flops" % (pin, len(loads), len(flops)))
            elif cell == tie:
                strangers = [inst for inst, _ in loads if inst not in members]
                if strangers:
                    misses.append("%s drives %s outside the group" % (pin, plain(strangers[0])))
            elif loads:
                misses.append("%s drives %s/%s" % (pin, plain(loads[0][0]), loads[0][1]))
    return misses


def use_misses(cell, tie_nets, nets, components, lef_pins, driver_of):
    """Why a planned spare cell does no logic: an open output, an undriven input, or every input tied."""
    master = components[cell][0]
    misses = []
    inputs = []
    for pin, info in sorted(lef_pins.get(master, {}).items()):
        if info["use"] in ("POWER", "GROUND"):
            continue
        net = floorplan.pin_net(cell, pin)
        if info["direction"] == "OUTPUT" and not loads_of(cell, pin, nets):
            misses.append("%s drives nothing" % pin)
        if info["direction"] == "INPUT":
            inputs.append(net)
            # A pin of a port or of a block without an abstract counts as a driver.
            driven = net in driver_of or any(inst == "PIN" or components.get(inst, ("",))[0] not in lef_pins
                                             for inst, _ in nets.get(net, []))
            if not driven:
                misses.append("%s undriven" % pin)
    if inputs and all(net in tie_nets for net in inputs):
        misses.append("every input tied")
    return misses


def revision_values(components, nets):
    """The revision that each wrapper's wires give: a bit is 1 where its tie-high cell drives a load."""
    bits = {}
    for name in components:
        match = re.match(r"(.*u_revision)\.g_bit\[(\d+)\]\.u_(high|low)$", plain(name))
        if match:
            bits.setdefault(match.group(1), {}).setdefault(int(match.group(2)), {})[match.group(3)] = name
    values = {}
    for wrapper, cells in sorted(bits.items()):
        value = 0
        for bit, pair in sorted(cells.items()):
            high = bool(pair.get("high") and loads_of(pair["high"], "H", nets))
            low = bool(pair.get("low") and loads_of(pair["low"], "L", nets))
            if high == low:
                value = None
                break
            value |= high << bit
        values[wrapper] = value
    return values


def check_plan(result, level, planned, groups, kit, components, nets, lef_pins, driver_of):
    """Hold the spare cells in use to the plan, and every other one to its tie-off."""
    print("check_spares: spare cells in use against the plan")
    tie_cell = next(name for name, master in kit if master.startswith("TIE"))
    gate_cell = next(name for name, master in kit if master.startswith("ICG"))
    flop_cells = [name for name, master in kit if master.startswith("SDF")]
    group_of = {}
    changed = {}
    tie_nets = set()
    for group, cells in sorted(groups.items()):
        members = {name for names in cells.values() for name in names}
        tie = cells.get(tie_cell, [None])[0]
        gate = cells.get(gate_cell, [None])[0]
        flops = [flop for cell in flop_cells for flop in cells.get(cell, [])]
        if tie and floorplan.pin_net(tie, "L"):
            tie_nets.add(floorplan.pin_net(tie, "L"))
        for name in sorted(members):
            group_of[plain(name)] = (group, name)
            misses = tie_off_misses(name, members, tie, gate, flops, nets, components, lef_pins, driver_of)
            if misses:
                changed[plain(name)] = misses

    # Each planned cell must drive a load from driven inputs
    strangers = sorted(set(planned) - set(group_of))
    for name in strangers:
        print("check_spares: planned %s is no spare cell of %s" % (name, level))
    idle = []
    for name in sorted(set(planned) & set(group_of)):
        misses = use_misses(group_of[name][1], tie_nets, nets, components, lef_pins, driver_of)
        if name not in changed:
            misses.insert(0, "keeps its tie-off")
        print("check_spares: planned %-24s %-28s %s" % (name, planned[name], "; ".join(misses) or "in use"))
        if misses:
            idle.append(name)
    result.check(planned and not strangers and not idle,
                 "%d of %d planned spare cells in use, each driving a load from driven inputs"
                 % (len(planned) - len(strangers) - len(idle), len(planned)))

    # Every other spare cell must keep its tie-off
    unplanned = sorted(set(changed) - set(planned))
    for name in unplanned[:10]:
        print("check_spares: unplanned %s: %s" % (name, "; ".join(changed[name][:3])))
    others = len(group_of) - len(set(planned) & set(group_of))
    result.check(not unplanned, "%d of %d other spare cells keep their tie-off connections"
                 % (others - len(unplanned), others))

    # Report the groups in use and those left whole
    used = {}
    for name in set(changed) | (set(planned) & set(group_of)):
        used.setdefault(group_of[name][0], []).append(name)
    for group in sorted(used):
        size = sum(len(names) for names in groups[group].values())
        cells = ", ".join("%s (%s)" % (name[len(PREFIX) + len(group) + 1:], planned.get(name, "unplanned"))
                          for name in sorted(used[group]))
        print("check_spares: %s group %s in use: %s; %d of its %d cells left" % (level, group, cells,
                                                                                 size - len(used[group]), size))
    whole = sorted(set(groups) - set(used))
    print("check_spares: %s groups in use: %d (%s); unused and whole: %d (%s)"
          % (level, len(used), " ".join(sorted(used)) or "none", len(whole), " ".join(whole) or "none"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--level", choices=("sdn_plane", "sdn_top"), required=True)
    parser.add_argument("--groups", type=int, required=True, help="planned number of groups")
    parser.add_argument("--distance", type=float, required=True, help="planned distance bound, um")
    parser.add_argument("--cells", default="flow/spare_cells.txt")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--used", help="spare cells that a metal-only change uses, as lines of LEVEL CELL ROLE")
    parser.add_argument("--revision", type=int, help="revision that the wrappers' wires must give")
    args = parser.parse_args()

    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    lefs = args.lef or sorted(glob.glob(platform + "/lef/asap7sc7p5t_28_*_1x_*.lef") + glob.glob(platform + "/lef/fakeram*.lef"))
    if not lefs:
        raise ValueError("no cell abstracts in %s/lef" % platform)
    kit = read_kit(args.cells)
    kit_names = [name for name, _ in kit]
    print("check_spares: %s, %s" % (args.level, args.def_file))
    print("check_spares: plan of %d groups of %d cells, reach at most %.1f um" % (args.groups, len(kit), args.distance))
    planned = read_plan(args.used, args.level) if args.used else {}
    if args.used:
        print("check_spares: %d spare cells in use by the plan in %s" % (len(planned), args.used))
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
        if root != "clk" and plain(gate) not in planned:
            gate_misses.append("%s gate CLK from %s" % (group, root))
        for pin in ("ENA", "SE"):
            tie = driver_master(floorplan.pin_net(gate, pin), driver_of, components, nets)
            if not (tie or "").startswith("TIELO") and plain(gate) not in planned:
                gate_misses.append("%s gate %s from %s" % (group, pin, tie))
        gated = floorplan.pin_net(gate, "GCLK")
        for cell in flop_cells:
            for flop in cells.get(cell, []):
                # A flop or gate that the plan uses is held to the plan alone.
                if plain(flop) not in planned:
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

    # Wires of the revision cells
    if args.revision is not None:
        values = revision_values(components, nets)
        for wrapper, value in sorted(values.items()):
            print("check_spares: %s wired for revision %s" % (wrapper, "none" if value is None else value))
        result.check(values and all(value == args.revision for value in values.values()),
                     "%d revision wrappers wired for revision %d" % (len(values), args.revision))

    # Spare cells in use against the plan
    if args.used:
        check_plan(result, args.level, planned, groups, kit, components, nets, lef_pins, driver_of)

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
