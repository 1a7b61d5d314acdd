#!/usr/bin/env python3
"""Layout targets of the final levels"""

import argparse
import glob
import os
import re
import sys

# targets
UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.03
CHANNEL_MOST_UM = 12.0
SLVT_MOST = 0.28
TOP_LAYER = {"sdn_plane": 5, "sdn_top": 7}
CROSSING_LOWEST = 6
PARTITIONS = ("u_plane_nw", "u_plane_ne", "u_plane_sw", "u_plane_se")

# Top wires may reach into a partition only where its pins are.
PIN_MARGIN_UM = 0.1

PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
VT_OF_SUFFIX = {"_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT"}


class Table:
    def __init__(self):
        self.rows = []
        self.failures = 0

    def add(self, figure, measured, target, passed):
        self.rows.append((figure, measured, target, "PASS" if passed else "FAIL"))
        if not passed:
            self.failures += 1

    def show(self):
        widths = [max(len(row[column]) for row in self.rows + [("figure", "measured", "target", "result")])
                  for column in range(4)]
        line = "  ".join("%%-%ds" % width for width in widths)
        print()
        print(line % ("figure", "measured", "target", "result"))
        print(line % tuple("-" * width for width in widths))
        for row in self.rows:
            print(line % row)
        print()


def read_lef(paths):
    sizes, pins = {}, {}
    for path in paths:
        macro = pin = layer = None
        in_port = False
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = []
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "PORT" and pin:
                in_port = True
            elif words[0] == "LAYER" and in_port:
                layer = words[1].rstrip(";")
            elif words[0] == "RECT" and in_port:
                numbers = [float(word) for word in words[1:5]]
                pins[macro].append((pin, layer, tuple(numbers)))
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                    in_port = False
                elif words[1] == macro:
                    macro = None
            elif words[0] == "END" and in_port:
                in_port = False
    return sizes, pins


def read_tech_vias(path):
    layers = {}
    via = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "VIA":
            via = words[1]
            layers[via] = set()
        elif words[0] == "LAYER" and via:
            number = layer_number(words[1].rstrip(";"))
            if number:
                layers[via].add(number)
        elif words[0] == "END" and via and len(words) > 1 and words[1] == via:
            via = None
    return layers


def layer_number(name):
    match = re.match(r"M(\d+)$", name or "")
    return int(match.group(1)) if match else 0


class Layout:
    """The parts of a DEF that the targets need, read line by line"""

    def __init__(self, path, via_layers):
        self.path = path
        self.units = 1000
        self.die = []
        self.rows = []
        self.components = {}
        self.via_layers = dict(via_layers)
        self.paths = {"NETS": [], "SPECIALNETS": []}
        self.pin_layers = set()
        section = None
        net = None
        component = None
        entry = ""
        for line in open(path):
            words = line.split()
            if not words:
                continue
            head = words[0]
            if section is None:
                if head == "UNITS":
                    self.units = int(words[3])
                elif head == "DIEAREA":
                    numbers = [int(word) for word in words if re.match(r"-?\d+$", word)]
                    self.die = list(zip(numbers[0::2], numbers[1::2]))
                elif head == "ROW":
                    self.rows.append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[9]),
                                      int(words[11])))
                elif head in ("VIAS", "COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = head
                continue
            if head == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "VIAS":
                entry += " " + line.strip()
                if entry.rstrip().endswith(";"):
                    names = entry.split()
                    self.via_layers[names[1]] = {layer_number(word) for word in names if layer_number(word)}
                    entry = ""
            elif section == "COMPONENTS":
                if head == "-":
                    component = words[1]
                    self.components[component] = (words[2], None)
                for index, word in enumerate(words):
                    if word in ("PLACED", "FIXED", "COVER") and index + 5 < len(words) and words[index + 1] == "(":
                        self.components[component] = (self.components[component][0],
                                                      (int(words[index + 2]), int(words[index + 3]), words[index + 5]))
            elif section == "PINS":
                for index, word in enumerate(words):
                    if word == "LAYER" and index + 1 < len(words):
                        self.pin_layers.add(words[index + 1])
            else:
                if head == "-":
                    net = words[1]
                if "ROUTED" in words or "NEW" in words or "FIXED" in words or "COVER" in words:
                    self.paths[section].append((net, self.parse_path(line)))

    def parse_path(self, line):
        words = line.replace("(", " ( ").replace(")", " ) ").split()
        start = next(index for index, word in enumerate(words) if word in ("ROUTED", "NEW", "FIXED", "COVER"))
        layer = layer_number(words[start + 1])
        points = []
        vias = []
        index = start + 2
        x = y = None
        while index < len(words):
            word = words[index]
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                if index > 0 and words[index - 1] == "RECT":
                    index = close + 1
                    continue
                x = x if values[0] == "*" else int(values[0])
                y = y if values[1] == "*" else int(values[1])
                points.append((x, y))
                index = close + 1
                continue
            if word in self.via_layers and x is not None:
                vias.append((x, y, self.via_layers[word]))
            index += 1
        return layer, points, vias

    def placed_box(self, name, sizes):
        master, place = self.components[name]
        width, height = sizes[master]
        x, y, orient = place
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + round(width * self.units), y + round(height * self.units))

    def core(self, sizes):
        left = min(row[1] for row in self.rows)
        bottom = min(row[2] for row in self.rows)
        right = max(row[1] + row[3] * row[5] for row in self.rows)
        height = round(sizes.get(self.rows[0][0], (0.054, 0.27))[1] * self.units)
        top = max(row[2] + height for row in self.rows)
        return (left, bottom, right, top)

    def used_layers(self):
        used = {layer_number(name) for name in self.pin_layers} - {0}
        for section in self.paths.values():
            for _, (layer, points, vias) in section:
                if points and layer:
                    used.add(layer)
                for via in vias:
                    used |= via[2]
        return used


def layer_span(used):
    if not used:
        return "none"
    return "M%d-M%d" % (min(used), max(used)) if len(used) > 1 else "M%d" % min(used)


def vt_counts(components):
    counts = {"SLVT": 0, "LVT": 0, "RVT": 0}
    for master, _ in components.values():
        if master.startswith(PHYSICAL):
            continue
        for suffix, vt in VT_OF_SUFFIX.items():
            if master.endswith(suffix):
                counts[vt] += 1
                break
    return counts


def check_slvt(table, level, layout):
    counts = vt_counts(layout.components)
    cells = sum(counts.values())
    share = counts["SLVT"] / cells if cells else 1.0
    table.add("%s SLVT share" % level, "%.1f%% of %d cells" % (100 * share, cells),
              "at most %.0f%%" % (100 * SLVT_MOST), cells > 0 and share <= SLVT_MOST)


def check_utilization(table, layout, sizes):
    area = 0.0
    unknown = set()
    for name, (master, _) in layout.components.items():
        if master.startswith(("FILLER", "DECAP")):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        area += width * height
    core = layout.core(sizes)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / layout.units ** 2
    share = area / core_area
    low, high = UTILIZATION - UTILIZATION_TOLERANCE, UTILIZATION + UTILIZATION_TOLERANCE
    table.add("sdn_plane utilization", "%.1f%% (%.0f of %.0f um2)" % (100 * share, area, core_area),
              "%.0f%% (%.0f%% to %.0f%%)" % (100 * UTILIZATION, 100 * low, 100 * high),
              not unknown and low <= share <= high)
    if unknown:
        print("check_targets: no size for %s" % ", ".join(sorted(unknown)[:5]))


def check_channels(table, layout, sizes):
    boxes = {}
    for name in PARTITIONS:
        if name not in layout.components or layout.components[name][1] is None:
            table.add("partition %s" % name, "not placed", "placed", False)
            return None
        boxes[name] = layout.placed_box(name, sizes)
    units = layout.units
    die_right = max(x for x, _ in layout.die)
    # Find the notch from the outline's vertices on the south edge
    inner = sorted(x for x, y in layout.die if y == 0 and 0 < x < die_right)
    if len(inner) < 2:
        table.add("notch in the outline", "none", "present", False)
        return boxes
    notch_left, notch_right = inner[0], inner[-1]
    notch_top = max(y for x, y in layout.die if x in (notch_left, notch_right))
    channels = [
        ("channel sw to notch", notch_left - boxes["u_plane_sw"][2], boxes["u_plane_sw"][1] < notch_top),
        ("channel notch to se", boxes["u_plane_se"][0] - notch_right, boxes["u_plane_se"][1] < notch_top),
        ("channel sw to nw", boxes["u_plane_nw"][1] - boxes["u_plane_sw"][3],
         boxes["u_plane_nw"][0] < boxes["u_plane_sw"][2] and boxes["u_plane_sw"][0] < boxes["u_plane_nw"][2]),
        ("channel se to ne", boxes["u_plane_ne"][1] - boxes["u_plane_se"][3],
         boxes["u_plane_ne"][0] < boxes["u_plane_se"][2] and boxes["u_plane_se"][0] < boxes["u_plane_ne"][2]),
    ]
    for figure, width, facing in channels:
        width_um = width / units
        table.add(figure, "%.3f um" % width_um if facing else "sides do not face",
                  "0 to %.0f um" % CHANNEL_MOST_UM, facing and 0 <= width_um <= CHANNEL_MOST_UM)
    return boxes


def pin_zones(layout, sizes, lef_pins, boxes):
    zones = {}
    margin = round(PIN_MARGIN_UM * layout.units)
    for name, box in boxes.items():
        master, (x, y, orient) = layout.components[name]
        width = round(sizes[master][0] * layout.units)
        height = round(sizes[master][1] * layout.units)
        zones[name] = []
        for _, _, rect in lef_pins.get(master, []):
            left, bottom, right, top = [round(value * layout.units) for value in rect]
            if orient in ("FN", "S"):
                left, right = width - right, width - left
            if orient in ("FS", "S"):
                bottom, top = height - top, height - bottom
            if orient not in ("N", "FN", "S", "FS"):
                raise SystemExit("check_targets: partition %s stands %s, which this check does not read" % (name, orient))
            zones[name].append((x + left - margin, y + bottom - margin, x + right + margin, y + top + margin))
    return zones


def clip(segment, box):
    """Return the part of an axis-parallel segment strictly inside a box, or None."""
    (x1, y1), (x2, y2) = segment
    low_x, high_x = max(min(x1, x2), box[0]), min(max(x1, x2), box[2])
    low_y, high_y = max(min(y1, y2), box[1]), min(max(y1, y2), box[3])
    if low_x > high_x or low_y > high_y:
        return None
    if (low_x in (box[0], box[2]) and high_x == low_x) or (low_y in (box[1], box[3]) and high_y == low_y):
        return None
    return (low_x, low_y, high_x, high_y)


def inside(part, zones):
    return any(zone[0] <= part[0] and part[2] <= zone[2] and zone[1] <= part[1] and part[3] <= zone[3]
               for zone in zones)


def check_crossings(table, layout, boxes, zones):
    low = {}
    high = set()
    for section, paths in layout.paths.items():
        for net, (layer, points, vias) in paths:
            for name, box in boxes.items():
                for segment in zip(points, points[1:]):
                    part = clip(segment, box)
                    if part is None:
                        continue
                    if layer >= CROSSING_LOWEST:
                        if section == "NETS":
                            high.add(net)
                    elif not inside(part, zones[name]):
                        low.setdefault(net, (name, layer, part))
                for x, y, layers in vias:
                    part = clip(((x, y), (x, y)), box)
                    if part is None or min(layers) >= CROSSING_LOWEST:
                        continue
                    if not inside(part, zones[name]):
                        low.setdefault(net, (name, min(layers), part))
    for net, (name, layer, part) in sorted(low.items())[:5]:
        print("check_targets: net %s runs on M%d over %s at (%.3f, %.3f)"
              % (net, layer, name, part[0] / layout.units, part[1] / layout.units))
    table.add("sdn_top nets over partitions below M%d" % CROSSING_LOWEST,
              "%d (%d signal nets cross on M6 or M7)" % (len(low), len(high)), "0", not low)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plane-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--plane-lef", required=True)
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    tech = sorted(glob.glob(platform + "/lef/asap7_tech_*.lef"))
    lefs = args.lef or sorted(glob.glob(platform + "/lef/asap7sc7p5t_28_*_1x_*.lef") + glob.glob(platform + "/lef/fakeram*.lef"))
    table = Table()

    # Fail on any missing input
    missing = [path for path in [args.plane_def, args.top_def, args.plane_lef] + tech[:1] + lefs
               if not os.path.isfile(path)]
    if not tech:
        missing.append(platform + "/lef/asap7_tech_*.lef")
    if missing:
        for path in missing:
            print("check_targets: missing input %s" % path)
        print("TARGETS FAIL (missing inputs)")
        sys.exit(1)

    print("check_targets: reading the cell and partition abstracts")
    sizes, lef_pins = read_lef(lefs + [args.plane_lef])
    via_layers = read_tech_vias(tech[0])

    # Partition
    print("check_targets: reading sdn_plane from %s" % args.plane_def)
    plane = Layout(args.plane_def, via_layers)
    check_utilization(table, plane, sizes)
    check_slvt(table, "sdn_plane", plane)
    used = plane.used_layers()
    table.add("sdn_plane routing layers", layer_span(used), "M1-M%d" % TOP_LAYER["sdn_plane"],
              bool(used) and max(used) <= TOP_LAYER["sdn_plane"])
    del plane

    # Top
    print("check_targets: reading sdn_top from %s" % args.top_def)
    top = Layout(args.top_def, via_layers)
    boxes = check_channels(table, top, sizes)
    check_slvt(table, "sdn_top", top)
    used = top.used_layers()
    table.add("sdn_top routing layers", layer_span(used), "M1-M%d" % TOP_LAYER["sdn_top"],
              bool(used) and max(used) <= TOP_LAYER["sdn_top"])
    if boxes:
        check_crossings(table, top, boxes, pin_zones(top, sizes, lef_pins, boxes))

    table.show()
    if table.failures:
        print("TARGETS FAIL (%d of %d)" % (table.failures, len(table.rows)))
        sys.exit(1)
    print("TARGETS PASS")


if __name__ == "__main__":
    main()
