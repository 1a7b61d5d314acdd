#!/usr/bin/env python3
"""Bus plan tables from the bus figures"""

import argparse
import hashlib
import json
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from worst_paths import compare_sources  # noqa: E402

BEGIN = ".. Begin of the figures that make bus-plan writes. Edit the scripts, not these lines."
END = ".. End of the figures that make bus-plan writes."
LANES = ("nw", "ne", "sw", "se")
CASES = (("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast"))
LANE_BUSES = (
    ("samples_down", "Input lane samples", "the input register at the notch", "``in_valid``, ``in_sample[15:0]``"),
    ("markers_down", "Tile markers", "the input register at the notch", "``in_tile_start``, ``in_stripe_start``"),
    ("scale_down", "Tile scale", "the scale unit in the spine", "``scale_valid``, ``scale_value[15:0]``"),
    ("credit_down", "Output credit", "the reassembly buffer's pop", "``out_credit``"),
    ("samples_up", "Output lane samples", "the partition's output pins", "``out_valid``, ``out_sample[15:0]``"),
    ("credit_up", "Input credit", "the partition's output pin", "``in_credit``"),
)
PORT_NAMES = {
    "samples_down": "``in_data`` and ``in_valid``", "markers_down": "``in_data`` and ``in_valid``",
    "scale_down": "``in_data`` and ``in_valid``", "credit_down": "``out_ready``",
    "samples_up": "``out_data`` and ``out_valid``", "credit_up": "``in_ready``",
}
SHARED = {"samples_down": ("samples_down", "markers_down+samples_down"), "markers_down": ("markers_down",),
          "scale_down": ("scale_down",), "credit_down": ("credit_down",), "samples_up": ("samples_up",),
          "credit_up": ("credit_up",), "resets": ("resets",)}
RING = (("ring_hub_nw", "control hub to ``u_plane_nw``, through the top's station"),
        ("ring_nw_sw", "``u_plane_nw`` to ``u_plane_sw``"), ("ring_sw_se", "``u_plane_sw`` to ``u_plane_se``"),
        ("ring_se_ne", "``u_plane_se`` to ``u_plane_ne``"), ("ring_ne_hub", "``u_plane_ne`` to the control hub"))


def fail(message):
    print("bus_plan: %s" % message)
    print("BUS PLAN FAIL")
    sys.exit(1)


def read_timing(paths):
    """Read the BUS and CLOCK lines of every timer run, and require all four runs."""
    timing, clocks, done = {}, {}, set()
    for path in paths:
        if not os.path.isfile(path):
            fail("missing %s" % path)
        for line in open(path):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "BUS" and len(fields) == 8:
                _, key, mode, corner, check, width, slack, slew = fields
                timing[(key, mode, corner)] = {"width": int(width), "slack": slack, "slew": float(slew)}
            elif fields[0] == "CLOCK" and len(fields) == 7:
                _, clock, lane, mode, corner, slew, arrival = fields
                clocks[(clock, lane, mode, corner)] = (float(slew), float(arrival))
            elif line.startswith("BUS DONE "):
                done.add(tuple(line.split()[2:4]))
    missing = [case for case in CASES if case not in done]
    if missing:
        fail("no finished timer run for %s" % ", ".join("%s %s" % case for case in missing))
    return timing, clocks


def timed(timing, key, mode, corner, field="slack", needed=True):
    if (key, mode, corner) not in timing:
        fail("no %s figure for %s in the %s mode at the %s corner" % (field, key, mode, corner))
    value = timing[(key, mode, corner)][field]
    if field == "slack":
        if value == "none":
            if needed:
                fail("no timed path through %s in the %s mode at the %s corner" % (key, mode, corner))
            return "none"
        return "%+.1f" % float(value)
    return "%.1f" % value


def wire_of(wires, key, needed=True):
    entry = wires["buses"].get(key)
    if entry is None or "wire_um" not in entry:
        if needed:
            fail("no wire figures for %s" % key)
        return None
    return entry


def layers_text(entry):
    total = entry["wire_um"]
    return ", ".join("%s %.0f" % (name, 100 * value / total) for name, value in entry["layers"].items()
                     if total and value / total >= 0.005)


def route_text(entry):
    total = entry["wire_um"]
    parts = []
    for region, length, layers in entry["route"]:
        if region.startswith("over "):
            high = [layer for layer in layers if layer >= 6]
            if high and length >= 1.0:
                parts.append("%s (M%s) %.0f um" % (region.replace("over ", "over ``") + "``",
                                                   "-M".join(str(layer) for layer in (high[0], high[-1]))
                                                   if len(high) > 1 else high[0], length))
            continue
        if total and length / total >= 0.01:
            parts.append("%s %.0f%%" % (region, 100 * length / total))
    return ", ".join(parts)


def registers_text(entry, part=""):
    if not entry or "registers" not in entry or part not in entry["registers"]:
        return None
    low, high = entry["registers"][part]
    return "%d" % low if low == high else "%d to %d" % (low, high)


def list_table(header, rows, widths=None, title=""):
    lines = [(".. list-table:: %s" % title).rstrip(), "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: %s" % " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append("   * - %s" % (row[0] if row[0] != "" else ""))
        for cell in row[1:]:
            lines.append("     - %s" % cell if cell != "" else "     -")
    lines.append("")
    return lines


def wrap(text, width=79):
    lines, line = [], ""
    for word in text.split():
        if line and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = word
        else:
            line = "%s %s" % (line, word) if line else word
    return lines + ([line] if line else [])


def origin(build, levels, runs, name, commit):
    """Name the layouts, and tie them to the sign-off runs and a commit where the runs' records allow."""
    words = ("They were made by ``make bus-plan`` (``scripts/bus_figures.tcl``, ``scripts/bus_wires.py`` and "
             "``scripts/bus_plan.py``) from the layouts in ``%s/sdn_top`` and ``%s/sdn_plane``%s") % (
        levels, levels, " of %s" % name if name else "")
    records = {}
    for level, run in zip(("sdn_top", "sdn_plane"), runs):
        path = os.path.join(run, "report.json")
        if os.path.isfile(path):
            records[level] = json.load(open(path))

    # Match the run's record of the DEF by its real path, because an ECO's run
    # also records the DEF of the release that it started from
    judged = len(records) == 2
    for level, record in records.items():
        layout = os.path.join(levels, level, "6_final.def")
        digest = hashlib.sha256(open(layout, "rb").read()).hexdigest()
        recorded = [value for key, value in record.get("inputs", {}).items()
                    if key.endswith("/%s/6_final.def" % level) and os.path.realpath(key) == os.path.realpath(layout)]
        judged = judged and recorded == [digest]
    if not judged:
        return "%s, built from the checkout at commit %s. No sign-off run in ``%s/signoff`` has judged these " \
               "layouts." % (words, commit, build)
    tracked, same = compare_sources(records["sdn_top"], commit)
    if tracked and same == tracked:
        sources = "The top's run records %d sources, all equal to those of commit %s." % (tracked, commit)
    else:
        sources = "Of the %d sources that the top's run records, %d differ from commit %s." % (
            tracked, tracked - same, commit)
    return "%s, which the sign-off runs in ``%s/signoff`` judged (verdicts %s for the top and %s for the " \
           "partition). %s" % (words, build, records["sdn_top"].get("verdict", "none"),
                               records["sdn_plane"].get("verdict", "none"), sources)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--wires", required=True)
    parser.add_argument("--timing", nargs="+", required=True)
    parser.add_argument("--doc", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--levels", help="folder of the level folders, by default the build folder")
    parser.add_argument("--runs", nargs=2, metavar=("TOP", "PLANE"),
                        help="sign-off run folders of the top and the partition, by default those of release 1.0")
    parser.add_argument("--name", default="")
    parser.add_argument("--commit", default="HEAD")
    args = parser.parse_args()
    levels = args.levels or args.build
    runs = args.runs or [os.path.join(args.build, "signoff", level) for level in ("sdn_top", "sdn_plane")]

    if not os.path.isfile(args.wires):
        fail("missing %s" % args.wires)
    wires = json.load(open(args.wires))
    timing, clocks = read_timing(args.timing)
    resolved = subprocess.run(["git", "rev-parse", "--short", args.commit], capture_output=True, text=True)
    if resolved.returncode:
        fail("cannot resolve the commit %s" % args.commit)
    commit = resolved.stdout.strip()
    for level in ("sdn_top", "sdn_plane"):
        if not os.path.isfile(os.path.join(levels, level, "6_final.def")):
            fail("missing %s/%s/6_final.def" % (levels, level))
    text = open(args.doc).read()
    if text.count(BEGIN) != 1 or text.count(END) != 1 or text.index(BEGIN) > text.index(END):
        fail("%s has no single pair of figure markers" % args.doc)

    out = [BEGIN, ""]
    out += wrap("The figures below are flat: the top and all four partitions are read with their own "
                "extracted wires. Setup slack and transition are at the slow corner, hold slack at the fast "
                "corner, all in ps and in the functional mode unless a row says otherwise. Wire lengths are in "
                "um, and the layer and route shares are percentages of a bus's wire. %s"
                % origin(args.build, levels, runs, args.name, commit))
    out.append("")

    # Summary of the lane buses
    slacks = []
    for key, title, _, _ in LANE_BUSES:
        for lane in LANES:
            setup = float(timed(timing, "%s/%s" % (lane, key), "func", "slow"))
            hold = float(timed(timing, "%s/%s" % (lane, key), "func", "fast"))
            slew = float(timed(timing, "%s/%s" % (lane, key), "func", "slow", "slew"))
            slacks.append((setup, hold, slew, lane, title.lower()))
    worst_setup = min(slacks)
    worst_hold = min(slacks, key=lambda item: item[1])
    worst_slew = max(slacks, key=lambda item: item[2])
    down = {registers_text(wire_of(wires, "%s/samples_down" % lane)) for lane in LANES}
    up = {registers_text(wire_of(wires, "%s/samples_up" % lane)) for lane in LANES}
    if None in down | up:
        fail("no register count for the sample buses")
    counts = ("From the input ports to the input pins of %s partitions the samples pass %s registers, and from "
              "the output pins of %s partitions to ``out_data`` %s registers." % (
                  "all four" if len(down) == 1 else "the", " or ".join(sorted(down)),
                  "all four" if len(up) == 1 else "the", " or ".join(sorted(up))))
    out += wrap("%s The worst setup slack of any lane bus is %+.1f ps (%s, %s), the worst hold slack %+.1f ps "
                "(%s, %s) and the largest transition %.1f ps (%s, %s)." % (
                    counts, worst_setup[0], worst_setup[4], worst_setup[3], worst_hold[1], worst_hold[4],
                    worst_hold[3], worst_slew[2], worst_slew[4], worst_slew[3]))
    out.append("")

    # One table a lane bus, the four partitions side by side
    out += ["Lane buses", "~~~~~~~~~~", ""]
    header = ["figure"] + ["``u_plane_%s``" % lane for lane in LANES]
    for key, title, source, pins in LANE_BUSES:
        entries = [wire_of(wires, "%s/%s" % (lane, key)) for lane in LANES]
        out += wrap("%s: partition pins %s, from %s." % (title, pins, source))
        out.append("")
        rows = [
            ["width (bits)"] + [str(timing[("%s/%s" % (lane, key), "func", "slow")]["width"]) for lane in LANES],
            ["stations in the lane"] + [str(entry["stations"]) for entry in entries],
            ["registers from %s" % PORT_NAMES[key]] + [registers_text(entry) or "none" for entry in entries],
            ["route"] + [route_text(entry) for entry in entries],
            ["wire (um)"] + ["%.0f" % entry["wire_um"] for entry in entries],
            ["layers (%)"] + [layers_text(entry) for entry in entries],
            ["setup slack"] + [timed(timing, "%s/%s" % (lane, key), "func", "slow") for lane in LANES],
            ["hold slack"] + [timed(timing, "%s/%s" % (lane, key), "func", "fast") for lane in LANES],
            ["transition"] + [timed(timing, "%s/%s" % (lane, key), "func", "slow", "slew") for lane in LANES],
        ]
        out += list_table(header, rows, [22, 19, 19, 20, 20], title)
        shared = sum(wires["buses"][name]["wire_um"] for name in
                     ("common/" + label for label in SHARED[key]) if name in wires["buses"])
        if shared:
            out += wrap("A further %.0f um of wire, from the spine logic to the first stations, is shared by the "
                        "four lanes." % shared)
            out.append("")

    # Resets and scan chains of each partition
    for key, title in (("resets", "Resets"), ("scan", "Scan chains")):
        entries = [wire_of(wires, "%s/%s" % (lane, key)) for lane in LANES]
        if key == "resets":
            registers = ["%s + %s" % (registers_text(wire_of(wires, "top/resets"), port) or "?",
                                      registers_text(entry, port) or "?")
                         for entry in entries for port in ("rst_n",)]
            ring = ["%s + %s" % (registers_text(wire_of(wires, "top/resets"), "ring_rst_n") or "?",
                                 registers_text(entry, "ring_rst_n") or "?") for entry in entries]
            out += wrap("Resets: partition pins ``rst_n`` and ``ring_rst_n``. Registers are counted as the "
                        "synchronizer's flip-flops plus the pipe stages after it.")
            out.append("")
            rows = [["registers from ``rst_n``"] + registers, ["registers from ``ring_rst_n``"] + ring]
        else:
            out += wrap("Scan chains: partition pins ``scan_in`` and ``scan_out``, straight from and to the ports "
                        "on the north edge.")
            out.append("")
            rows = [["registers from the ports"] + [registers_text(entry) or "none" for entry in entries]]
        rows = [["width (bits)"] + [str(timing[("%s/%s" % (lane, key), "func", "slow")]["width"])
                                    for lane in LANES]] + rows
        rows += [
            ["route"] + [route_text(entry) for entry in entries],
            ["wire (um)"] + ["%.0f" % entry["wire_um"] for entry in entries],
            ["layers (%)"] + [layers_text(entry) for entry in entries],
            ["setup slack"] + [timed(timing, "%s/%s" % (lane, key), "func", "slow") for lane in LANES],
            ["hold slack"] + [timed(timing, "%s/%s" % (lane, key), "func", "fast") for lane in LANES],
        ]
        if key == "scan":
            rows += [
                ["setup slack, shift"] + [timed(timing, "%s/scan" % lane, "shift", "slow") for lane in LANES],
                ["hold slack, shift"] + [timed(timing, "%s/scan" % lane, "shift", "fast") for lane in LANES],
            ]
        rows.append(["transition"] + [timed(timing, "%s/%s" % (lane, key), "func", "slow", "slew")
                                      for lane in LANES])
        out += list_table(header, rows, [22, 19, 19, 20, 20], title)
        if key == "resets" and "common/resets" in wires["buses"]:
            out += wrap("A further %.0f um of reset wire is shared by the four partitions."
                        % wires["buses"]["common/resets"]["wire_um"])
            out.append("")

    # Station places
    out += ["Station places", "~~~~~~~~~~~~~~", ""]
    out += wrap("Each place is the mean of a station's registers, in um from the die's south-west corner. Down "
                "station 0 stands next to the spine logic, up station 0 next to the partition pins.")
    out.append("")
    rows = []
    for lane in LANES:
        for direction in ("down", "up"):
            places = []
            for stage in range(4):
                place = wires["stations"].get("%s/%s/%d" % (lane, direction, stage))
                places.append("(%.1f, %.1f)" % tuple(place) if place else "none")
            rows.append(["``%s`` %s" % (lane, direction)] + places)
    out += list_table(["lane"] + ["station %d" % stage for stage in range(4)], rows)

    # Ring segments in station order
    out += ["Configuration ring", "~~~~~~~~~~~~~~~~~~", ""]
    out += wrap("The segments are given in station order. Each is 9 bits (valid and a byte) on ``ring_clk``, "
                "and the stations stand inside the partitions, so a segment between two partitions passes no "
                "register of the top.")
    out.append("")
    rows = []
    for key, title in RING:
        entry = wire_of(wires, "top/" + key)
        rows.append([title, str(timing[("top/" + key, "func", "slow")]["width"]), registers_text(entry) or "none",
                     route_text(entry), "%.0f" % entry["wire_um"], layers_text(entry),
                     timed(timing, "top/" + key, "func", "slow"), timed(timing, "top/" + key, "func", "fast"),
                     timed(timing, "top/" + key, "func", "slow", "slew")])
    out += list_table(["segment", "width", "registers", "route", "wire (um)", "layers (%)", "setup slack",
                       "hold slack", "transition"], rows)

    # Links, the top's own chains, scan controls and resets at the ports
    out += ["Links, scan and resets at the ports", "~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~", ""]
    columns = (("input_link", "input link"), ("output_link", "output link"), ("scan", "top's own scan chains"),
               ("scan_control", "``scan_en``, ``scan_mode``"), ("resets", "``rst_n``, ``ring_rst_n`` to the "
                                                                         "synchronizers"))
    entries = [wire_of(wires, "top/" + key) for key, _ in columns]
    registers = []
    for (key, _), entry in zip(columns, entries):
        if key == "resets":
            registers.append("%s and %s flip-flops" % (registers_text(entry, "rst_n"),
                                                       registers_text(entry, "ring_rst_n")))
        else:
            registers.append(registers_text(entry) or "none")
    rows = [
        ["width (ports)"] + [str(timing[("top/" + key, "func", "slow")]["width"]) for key, _ in columns],
        ["registers at the ports"] + registers,
        ["route"] + [route_text(entry) for entry in entries],
        ["wire (um)"] + ["%.0f" % entry["wire_um"] for entry in entries],
        ["layers (%)"] + [layers_text(entry) for entry in entries],
        ["setup slack"] + [timed(timing, "top/" + key, "func", "slow", needed=key != "scan_control")
                           for key, _ in columns],
        ["hold slack"] + [timed(timing, "top/" + key, "func", "fast", needed=key not in ("scan_control", "resets"))
                          for key, _ in columns],
        ["setup slack, shift"] + [timed(timing, "top/" + key, "shift", "slow", needed=False) if key == "scan"
                                  else "" for key, _ in columns],
        ["hold slack, shift"] + [timed(timing, "top/" + key, "shift", "fast", needed=False) if key == "scan"
                                 else "" for key, _ in columns],
        ["transition"] + [timed(timing, "top/" + key, "func", "slow", "slew") for key, _ in columns],
    ]
    out += list_table(["figure"] + [title for _, title in columns], rows)
    out += wrap("A slack of none means that no path is timed: ``scan_en`` and ``scan_mode`` are constant in "
                "both modes, and the raw resets reach only the synchronizers' asynchronous pins, whose hold and "
                "removal checks are not made.")
    out.append("")

    # Clocks
    out += ["Clocks", "~~~~~~", ""]
    for clock in ("clk", "ring_clk"):
        for lane in LANES:
            for corner in ("slow", "fast"):
                if (clock, lane, "func", corner) not in clocks:
                    fail("no %s arrival at %s at the %s corner" % (clock, lane, corner))
    rows = []
    for clock in ("clk", "ring_clk"):
        for corner in ("slow", "fast"):
            rows.append(["``%s`` arrival, %s corner" % (clock, corner)] + [
                "%.1f" % clocks[(clock, lane, "func", corner)][1] for lane in LANES])
        rows.append(["``%s`` transition at the pin" % clock] + [
            "%.1f" % clocks[(clock, lane, "func", "slow")][0] for lane in LANES])
    out += list_table(header, rows, [34, 16, 16, 17, 17], "Clock pins of the partitions")
    rows = []
    for clock in ("clk", "ring_clk"):
        entry = wire_of(wires, "top/" + clock)
        arrivals = [clocks[(clock, lane, "func", "slow")][1] for lane in LANES]
        rows.append(["``%s``" % clock, str(entry.get("buffers", 0)), route_text(entry), "%.0f" % entry["wire_um"],
                     layers_text(entry), "%.1f" % (max(arrivals) - min(arrivals)),
                     timed(timing, "top/" + clock, "func", "slow", "slew")])
    out += list_table(["tree", "buffers", "route", "wire (um)", "layers (%)", "spread at the pins",
                       "transition"], rows, title="Clock trees")
    out += wrap("A tree's wire, buffers and transition run from its port to the partition pins and the top's "
                "clock gates and registers, without the gated branches behind the gates.")
    out += ["", END]

    start, end = text.index(BEGIN), text.index(END) + len(END)
    new = text[:start] + "\n".join(out) + text[end:]
    with open(args.doc, "w") as stream:
        stream.write(new)
    print("bus_plan: %s" % counts)
    print("bus_plan: worst lane bus setup %+.1f ps, hold %+.1f ps, transition %.1f ps"
          % (worst_setup[0], worst_hold[1], worst_slew[2]))
    print("bus_plan: wrote %s" % args.doc)
    print("BUS PLAN DONE")


if __name__ == "__main__":
    main()
