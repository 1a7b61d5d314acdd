#!/usr/bin/env python3
"""Table of one release against the next, from two builds

Reads, from each build folder: the sign-off reports of both levels
(signoff/NAME/report.json), the own checks' logs (flat timing, clock check,
targets, and the spare check where a release has one) and the class report of
scripts/grade_classes.tcl, and prints an RST list-table. The defaults compare
release 1.2 with the 1200 MHz grade; --old-release and --new-release name
others. A release without a class report shows its classes as not
reported. Every figure it prints is read from those files; a missing
file or figure stops it with an error, so that no cell of the table is left
empty or guessed.
"""

import argparse
import json
import re
import sys


def fail(message):
    sys.exit("grade_table: " + message)


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        fail("cannot read %s (%s)" % (path, error.strerror))


def figures(path):
    report = json.loads(read(path))
    return report.get("figures", report)


def figure(table, name, path):
    if name not in table:
        fail("%s has no figure %s" % (path, name))
    return table[name]


def flat(path):
    """Whole-design setup and hold of each mode and corner, and the worst edge slack"""
    text = read(path)
    whole = {}
    for mode, corner, setup, hold in re.findall(
            r"^flat: (\w+) (\w+), whole design: worst slack max (-?[\d.]+), worst slack min (-?[\d.]+)$",
            text, re.M):
        whole[(mode, corner)] = (float(setup), float(hold))
    if len(whole) != 4 or "FLAT PASS" not in text and "FLAT FAIL" not in text:
        fail("%s lacks the whole-design lines or the verdict" % path)
    edges = []
    for line in text.splitlines():
        parts = line.split()
        if len(parts) >= 8 and parts[0] == "func" and parts[4] == "setup":
            edges.append((float(parts[6]), parts[2], parts[5]))
    if not edges:
        fail("%s lists no edge" % path)
    verdict = "FLAT PASS" if "FLAT PASS" in text else "FLAT FAIL"
    return whole, min(edges), verdict


def clocks(path):
    text = read(path)
    skew = {}
    for clock, corner, value in re.findall(r"^(clk)\s+(slow|fast)\s+whole\s+\d+\s+\S+\s+\S+\s+\S+\s+(-?[\d.]+)",
                                           text, re.M):
        skew[corner] = float(value)
    part = {}
    for corner, value in re.findall(r"^clk\s+(slow|fast)\s+u_plane_nw\s+\d+\s+\S+\s+\S+\s+\S+\s+(-?[\d.]+)",
                                    text, re.M):
        part[corner] = float(value)
    if set(skew) != {"slow", "fast"} or set(part) != {"slow", "fast"}:
        fail("%s lacks the clk skew lines" % path)
    verdict = "CLOCKS PASS" if "CLOCKS PASS" in text else "CLOCKS FAIL"
    return skew, part, verdict


def targets(path):
    text = read(path)
    found = {}
    for name, pattern in (("utilization", r"^sdn_plane utilization\s+([\d.]+%)"),
                          ("plane_slvt", r"^sdn_plane SLVT share\s+([\d.]+% of \d+ cells)"),
                          ("top_slvt", r"^sdn_top SLVT share\s+([\d.]+% of \d+ cells)")):
        match = re.search(pattern, text, re.M)
        if not match:
            fail("%s has no %s line" % (path, name))
        found[name] = match.group(1)
    return found


def classes(path):
    table = {}
    for line in read(path).splitlines():
        parts = line.split()
        if len(parts) >= 7 and parts[3] == "setup" and parts[5] == "hold":
            table[(parts[0], parts[2])] = (float(parts[4]), float(parts[6]))
    if not table:
        fail("%s lists no class" % path)
    return table


def spares(path):
    """Groups and reach of the spare check"""
    match = re.search(r"^SPARE CHECK (PASS|FAIL): \w+, (\d+) groups, reach ([\d.]+) um$", read(path), re.M)
    if not match:
        fail("%s has no verdict line of the spare check" % path)
    text = "%s groups, %s um (SPARE CHECK %s)" % (match.group(2), match.group(3), match.group(1))
    used = re.search(r"^check_spares: \w+ groups in use: (\d+) \(([^)]*)\); unused and whole: (\d+)", read(path), re.M)
    if used:
        text += ", %s in use (%s), %s whole" % (used.group(1), used.group(2), used.group(3))
    return text


# Sign-off variant, own-check folder and class-report folder of each release
RELEASES = {
    "1.2": ("-power", "power/own", "power", False),
    "1.3": ("-1200", "grade/own", "grade", False),
    "1.4": ("-spare", "spare/own", "spare", True),
    "1.5": ("-metal", "metal/own", None, True),
    "1.6": ("-fix", "fix/own", None, True),
}


def ps(value_ns):
    return "%+.1f ps" % (1000.0 * value_ns)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="build folder of the older release")
    parser.add_argument("--new", required=True, help="build folder of the newer release")
    parser.add_argument("--old-release", default="1.2", choices=sorted(RELEASES))
    parser.add_argument("--new-release", default="1.3", choices=sorted(RELEASES))
    parser.add_argument("--old-name")
    parser.add_argument("--new-name")
    args = parser.parse_args()
    args.old_name = args.old_name or args.old_release
    args.new_name = args.new_name or args.new_release

    runs = {}
    for side, root, release in (("old", args.old, args.old_release), ("new", args.new, args.new_release)):
        variant, own, class_folder, has_spares = RELEASES[release]
        side_runs = {}
        for level in ("sdn_plane", "sdn_top"):
            path = "%s/signoff/%s%s/report.json" % (root, level, variant)
            side_runs[level] = (figures(path), path)
        side_runs["flat"] = flat("%s/%s/flat_timing.log" % (root, own))
        side_runs["clocks"] = clocks("%s/%s/clock_check.log" % (root, own))
        side_runs["targets"] = targets("%s/%s/targets.log" % (root, own))
        side_runs["classes"] = classes("%s/%s/classes.txt" % (root, class_folder)) if class_folder else {}
        side_runs["spares"] = {level: spares("%s/%s/spares-%s.log" % (root, own, level)) if has_spares else "none"
                               for level in ("sdn_plane", "sdn_top")}
        runs[side] = side_runs

    rows = []
    for level in ("sdn_plane", "sdn_top"):
        for check, corner in (("setup", "SS"), ("setup", "FF"), ("hold", "FF"), ("hold", "SS")):
            for mode in ("func", "shift"):
                name = "%s_slack_%s_%s_ns" % (check, mode, corner)
                cells = [ps(figure(runs[side][level][0], name, runs[side][level][1])) for side in ("old", "new")]
                rows.append(("%s %s, %s, %s" % (level, check, mode, corner), cells))
    for mode, corner in (("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast")):
        cells = ["%+.1f, %+.1f ps" % runs[side]["flat"][0][(mode, corner)] for side in ("old", "new")]
        rows.append(("flat timing, whole design setup and hold, %s %s" % (mode, corner), cells))
    cells = []
    for side in ("old", "new"):
        slack, partition, scope = runs[side]["flat"][1]
        cells.append("%+.1f ps (%s, %s)" % (slack, partition, scope))
    rows.append(("flat timing, worst setup across a partition edge, func slow", cells))
    rows.append(("flat timing verdict", [runs[side]["flat"][2] for side in ("old", "new")]))

    names = sorted(set(runs["old"]["classes"]) | set(runs["new"]["classes"]))
    for key in names:
        cells = []
        for side in ("old", "new"):
            value = runs[side]["classes"].get(key)
            cells.append("%+.1f, %+.1f ps" % value if value else "not reported")
        rows.append(("class %s %s: setup, hold" % key, cells))

    rows.append(("SLVT share, partition", [runs[side]["targets"]["plane_slvt"] for side in ("old", "new")]))
    rows.append(("SLVT share, top", [runs[side]["targets"]["top_slvt"] for side in ("old", "new")]))
    rows.append(("partition utilization (own check, SRAMs and taps included)",
                 [runs[side]["targets"]["utilization"] for side in ("old", "new")]))
    for level in ("sdn_plane", "sdn_top"):
        for name, label, unit in (("placed_cells", "cells placed", ""), ("cell_area_um2", "cell area", " um2"),
                                  ("utilisation_pct", "utilization (sign-off)", "%")):
            cells = []
            for side in ("old", "new"):
                value = figure(runs[side][level][0], name, runs[side][level][1])
                cells.append(("%.1f" % value if isinstance(value, float) else "%s" % value) + unit)
            rows.append(("%s %s" % (level, label), cells))
    for level in ("sdn_plane", "sdn_top"):
        for name in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                     "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
            cells = ["%.3f mW" % figure(runs[side][level][0], name, runs[side][level][1]) for side in ("old", "new")]
            rows.append(("%s %s" % (level, name.replace("_mw", "").replace("_", " ")), cells))
        cells = ["%.3f%%" % figure(runs[side][level][0], "ir_drop_pct", runs[side][level][1])
                 for side in ("old", "new")]
        rows.append(("%s static drop" % level, cells))
    for corner in ("slow", "fast"):
        cells = ["%.1f ps (partition tree %.1f ps)" % (runs[side]["clocks"][0][corner], runs[side]["clocks"][1][corner])
                 for side in ("old", "new")]
        rows.append(("clk skew, whole design, %s" % corner, cells))
    rows.append(("clock check verdict", [runs[side]["clocks"][2] for side in ("old", "new")]))
    for level in ("sdn_plane", "sdn_top"):
        rows.append(("%s spare groups and reach" % level, [runs[side]["spares"][level] for side in ("old", "new")]))
    for level in ("sdn_plane", "sdn_top"):
        for name in ("cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted"):
            cells = []
            for side in ("old", "new"):
                table = runs[side][level][0]
                cells.append("%s" % table[name] if name in table else "not checked")
            if cells != ["not checked", "not checked"]:
                rows.append(("%s frozen check, %s" % (level, name.replace("_", " ")), cells))

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - figure")
    print("     - %s" % args.old_name)
    print("     - %s" % args.new_name)
    for label, cells in rows:
        print("   * - %s" % label)
        for cell in cells:
            print("     - %s" % cell)


if __name__ == "__main__":
    main()
