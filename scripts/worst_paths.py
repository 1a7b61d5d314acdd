#!/usr/bin/env python3
"""Worst paths of the sign-off runs"""

import argparse
import glob
import hashlib
import json
import os
import re
import subprocess
import sys

COUNT = 5
NEW_PERIOD_PS = 826.0
REPEATER = re.compile(r"^(BUF|INV|HB)")
SRAM = re.compile(r"^fakeram")
VT_OF_SUFFIX = (("_ASAP7_75t_SL", "SLVT"), ("_ASAP7_75t_L", "LVT"), ("_ASAP7_75t_R", "RVT"))
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")


class ParseError(Exception):
    pass


def fail(message):
    print("worst_paths: %s" % message)
    print("WORST PATHS FAIL")
    sys.exit(1)


def vt_of(master):
    for suffix, vt in VT_OF_SUFFIX:
        if master.endswith(suffix):
            return vt
    return None


def split_row(line):
    """Return the numbers, the edge mark and the text of one report row."""
    words = line.split()
    numbers = []
    while words and NUMBER.match(words[0]):
        numbers.append(float(words.pop(0)))
    edge = ""
    if words and words[0] in ("^", "v"):
        edge = words.pop(0)
    return numbers, edge, " ".join(words)


def parse_pin(text):
    match = re.match(r"^(\S+) \((\S+)\)$", text)
    if not match:
        return None
    return match.group(1), match.group(2)


def parse_block(lines, source):
    """Read one path of a report_checks listing into a dictionary."""
    head = "\n".join(lines[:8])
    path = {"source": source}
    match = re.search(r"^Startpoint: (\S+)(.*)$", head, re.M)
    if not match:
        raise ParseError("%s: a path without a startpoint" % source)
    path["start"] = match.group(1)
    path["start_port"] = "input port" in match.group(2) or re.search(
        r"^Startpoint: \S+\s*\n\s*\(input port", head, re.M) is not None
    match = re.search(r"^Endpoint: (\S+)(.*)$", head, re.M)
    if not match:
        raise ParseError("%s: a path from %s without an endpoint" % (source, path["start"]))
    path["end"] = match.group(1)
    path["end_port"] = "output port" in match.group(2) or re.search(
        r"^Endpoint: \S+\s*\n\s*\(output port", head, re.M) is not None
    match = re.search(r"^Path Group: (.+)$", head, re.M)
    path["group"] = match.group(1).strip() if match else ""
    match = re.search(r"^Path Type: (max|min)$", head, re.M)
    if not match:
        raise ParseError("%s: no path type for %s" % (source, path["end"]))
    path["type"] = match.group(1)

    rows = []
    started = False
    for line in lines:
        if line.startswith("-----"):
            started = True
            continue
        if started and line.strip():
            rows.append(split_row(line))
    arrival = next((index for index, row in enumerate(rows) if row[2] == "data arrival time"), None)
    required = next((index for index, row in enumerate(rows) if row[2] == "data required time"), None)
    slack = next((row for row in rows if row[2].startswith("slack (")), None)
    if arrival is None or required is None or slack is None or not slack[0]:
        raise ParseError("%s: the path to %s has no arrival, required time or slack" % (source, path["end"]))
    path["slack"] = slack[0][-1] * 1000
    path["arrival"] = rows[arrival][0][-1] * 1000
    launch = rows[:arrival]
    capture = rows[arrival + 1:required]

    # Find where the data leave the clock network
    first = None
    path["input_delay"] = 0.0
    if path["start_port"]:
        for index, (numbers, _, text) in enumerate(launch):
            if text == "input external delay":
                first = index
                path["input_delay"] = numbers[-2] * 1000
                break
    else:
        for index, (numbers, _, text) in enumerate(launch):
            pin = parse_pin(text)
            if pin and pin[0].startswith(path["start"] + "/"):
                first = index
                break
    if first is None:
        raise ParseError("%s: cannot find where the path to %s leaves its startpoint" % (source, path["end"]))
    clock_row = launch[first - 1] if path["start_port"] and first > 0 else launch[first]
    path["launch_clock"] = clock_row[0][-1] * 1000 if clock_row[0] else 0.0

    # Sort the data stages
    stages = []
    for numbers, _, text in launch[first + 1:]:
        pin = parse_pin(text)
        if not pin or len(numbers) < 2:
            raise ParseError("%s: cannot read the row '%s' of the path to %s" % (source, text, path["end"]))
        name, master = pin
        stages.append({"pin": name, "master": master, "delay": numbers[-2] * 1000, "driver": len(numbers) == 5})
    if not stages:
        raise ParseError("%s: the path to %s has no data rows" % (source, path["end"]))
    path["stages"] = stages
    total = path["launch_clock"] + path["input_delay"] + sum(stage["delay"] for stage in stages)
    if abs(total - path["arrival"]) > 0.6:
        raise ParseError("%s: the rows of the path to %s add to %.1f ps, not the %.1f ps of its arrival"
                         % (source, path["end"], total, path["arrival"]))

    # Read the capture side
    path["capture_edge"] = 0.0
    path["capture_clock"] = 0.0
    path["output_delay"] = 0.0
    path["check_time"] = 0.0
    path["uncertainty"] = 0.0
    path["pessimism"] = 0.0
    path["exception"] = None
    for numbers, _, text in capture:
        if not numbers:
            continue
        if text.startswith("clock ") and "edge" in text:
            path["capture_edge"] = numbers[-1] * 1000
        elif text in ("max_delay", "min_delay"):
            path["exception"] = text
            path["capture_edge"] = numbers[-1] * 1000
        elif text == "clock uncertainty":
            path["uncertainty"] = numbers[-2] * 1000
        elif text == "clock reconvergence pessimism":
            path["pessimism"] = numbers[-2] * 1000
        elif text in ("library setup time", "library hold time"):
            path["check_time"] = numbers[-2] * 1000
        elif text == "output external delay":
            path["output_delay"] = -numbers[-2] * 1000 if path["type"] == "max" else numbers[-2] * 1000
        elif parse_pin(text) or text.startswith("clock"):
            path["capture_clock"] = numbers[-1] * 1000 - path["capture_edge"]
    return path


def read_report(path):
    """Read every path of one report file."""
    if not os.path.isfile(path):
        raise ParseError("missing %s" % path)
    blocks = []
    current = None
    for line in open(path):
        line = line.rstrip("\n")
        if line.startswith("Startpoint: "):
            current = [line]
            blocks.append(current)
        elif current is not None:
            current.append(line)
    if not blocks:
        raise ParseError("%s holds no path" % path)
    paths = [parse_block(block, path) for block in blocks]
    return paths


def classify(path):
    """Return the path group: SRAM-launched, SRAM-captured, port or register to register."""
    first = path["stages"][0]
    last = path["stages"][-1]
    if not path["start_port"] and SRAM.match(first["master"]):
        return "SRAM-launched"
    if SRAM.match(last["master"]) and not path["end_port"]:
        return "SRAM-captured"
    if path["start_port"] or path["end_port"]:
        return "port"
    if path["exception"]:
        return "crossing"
    return "register to register"


def contributions(path):
    """Sum the delay of a path by kind of stage."""
    parts = {"clock_to_output": 0.0, "sram": 0.0, "logic": 0.0, "repeater": 0.0, "hold": 0.0, "port_pin": 0.0,
             "endpoint_wire": 0.0}
    counts = {"logic": 0, "repeater": 0, "hold": 0}
    vts = {}
    stages = path["stages"]
    for index, stage in enumerate(stages):
        cell = stage["pin"].rsplit("/", 1)[0]
        if index == 0 and not path["start_port"]:
            key = "sram" if SRAM.match(stage["master"]) else "clock_to_output"
        elif index == 0 and path["start_port"]:
            key = "port_pin"
        elif index == len(stages) - 1 and not stage["driver"]:
            key = "endpoint_wire"
        elif cell.startswith("hold") and REPEATER.match(stage["master"]):
            key = "hold"
        elif REPEATER.match(stage["master"]):
            key = "repeater"
        else:
            key = "logic"
        parts[key] += stage["delay"]
        if key in counts:
            counts[key] += 1
            vt = vt_of(stage["master"])
            if vt:
                vts[vt] = vts.get(vt, 0) + 1
    return parts, counts, vts


def stages_text(count, delay):
    return "%d stage%s, %.1f ps" % (count, "" if count == 1 else "s", delay)


def scan_word(path):
    if not end_pin(path).endswith("/SI"):
        return ""
    return "scan input, " if path["start_port"] else "scan hop, "


def limits(path, parts, counts):
    """Name the largest contributors of a path in words."""
    if path["type"] == "max":
        candidates = [
            ("the port budget (%.0f ps input delay)" % path["input_delay"], path["input_delay"]),
            ("the port budget (%.0f ps output delay)" % path["output_delay"], path["output_delay"]),
            ("SRAM clock-to-output (%.1f ps)" % parts["sram"], parts["sram"]),
            ("logic depth (%s)" % stages_text(counts["logic"], parts["logic"]), parts["logic"]),
            ("repeaters on a long wire (%s)" % stages_text(counts["repeater"], parts["repeater"]),
             parts["repeater"] if counts["repeater"] >= 2 else 0.0),
            ("hold buffers (%s)" % stages_text(counts["hold"], parts["hold"]), parts["hold"]),
        ]
        skew = path["capture_clock"] - path["launch_clock"]
        if skew < -10:
            candidates.append(("a capture clock %.1f ps earlier than the launch" % -skew, -skew))
        ranked = sorted((item for item in candidates if item[1] > 0), key=lambda item: -item[1])
        chosen = [ranked[0]] + [item for item in ranked[1:3] if item[1] >= min(0.25 * ranked[0][1], 100.0)]
        return " and ".join(text for text, _ in chosen)
    skew = path["capture_clock"] - path["launch_clock"]
    data = sum(stage["delay"] for stage in path["stages"])
    cells = sum(counts.values()) + 1
    words = ["a short data path (%s%.1f ps in %d cell%s" % (scan_word(path),
                                                           data, cells, "" if cells == 1 else "s")]
    if counts["hold"]:
        words[0] += ", %d of them %s" % (counts["hold"], "hold buffers" if counts["hold"] > 1 else "a hold buffer")
    words[0] += ")"
    if skew > 5:
        words.append("a capture clock %.1f ps later than the launch" % skew)
    words.append("a hold time of %.1f ps" % path["check_time"])
    return ", ".join(words[:-1]) + " and " + words[-1] if len(words) > 1 else words[0]


def path_lines(path):
    parts, counts, vts = contributions(path)
    group = classify(path)
    mode = path["mode"]
    lines = ["%+8.1f  %-5s  %-20s  %s -> %s" % (path["slack"], mode, group, path["start"], end_pin(path))]
    lines.append("%s  limited by %s" % (" " * 9, limits(path, parts, counts)))
    words = []
    if path["exception"]:
        words.append("%s %.0f" % (path["exception"].replace("_", " "), path["capture_edge"]))
    words.append("%s %.1f" % ("reference clock" if path["start_port"] else "launch clock", path["launch_clock"]))
    if path["input_delay"]:
        words.append("input delay %.1f" % path["input_delay"])
    if parts["port_pin"]:
        words.append("port pin %.1f" % parts["port_pin"])
    if parts["clock_to_output"]:
        words.append("clock to output %.1f" % parts["clock_to_output"])
    if parts["sram"]:
        words.append("SRAM clock to output %.1f" % parts["sram"])
    if counts["logic"]:
        words.append("logic %s" % stages_text(counts["logic"], parts["logic"]))
    if counts["repeater"]:
        words.append("repeaters %s" % stages_text(counts["repeater"], parts["repeater"]))
    if counts["hold"]:
        words.append("hold buffers %s" % stages_text(counts["hold"], parts["hold"]))
    if parts["endpoint_wire"] >= 0.5:
        words.append("last wire %.1f" % parts["endpoint_wire"])
    capture = ["capture clock %.1f" % path["capture_clock"]]
    if path["output_delay"]:
        capture.append("output delay %.1f" % path["output_delay"])
    capture.append("%s %.1f" % ("setup" if path["type"] == "max" else "hold", abs(path["check_time"])))
    capture.append("uncertainty %.1f" % abs(path["uncertainty"]))
    if path["pessimism"]:
        capture.append("pessimism removed %.1f" % abs(path["pessimism"]))
    if vts:
        capture.append("stage cells " + ", ".join("%d %s" % (vts[vt], vt) for vt in ("SLVT", "LVT", "RVT") if vt in vts))
    lines.append("%s  %s" % (" " * 9, ", ".join(words)))
    lines.append("%s  %s" % (" " * 9, ", ".join(capture)))
    return lines


def read_slacks(path, side):
    """Read every endpoint slack of one side from the timer's table."""
    if not os.path.isfile(path):
        raise ParseError("missing %s" % path)
    slacks = []
    worst = None
    sinks = set()
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "sink" and len(fields) >= 3 and fields[1] != "clk":
            sinks.add(fields[2].rsplit("/", 1)[0])
        if fields[0] == "slack" and len(fields) >= 7 and fields[1] == side:
            try:
                slacks.append((float(fields[4]) * 1000, fields[5], fields[6], fields[2]))
            except ValueError:
                raise ParseError("%s: cannot read the slack line '%s'" % (path, line.strip()))
        elif fields[0] == "worst" and len(fields) >= 3 and fields[1] == side:
            worst = float(fields[2]) * 1000
    if not slacks or worst is None:
        raise ParseError("%s holds no %s slacks" % (path, side))
    return slacks, worst, sinks


def start_pin(path):
    return path["start"] if path["start_port"] else path["stages"][0]["pin"]


def end_pin(path):
    return path["end"] if path["end_port"] else path["stages"][-1]["pin"]


def worst_endpoints(paths):
    """Keep the worst path of each endpoint, and mark those that both modes give alike."""
    best = {}
    for path in paths:
        key = end_pin(path)
        if key in best and abs(path["slack"] - best[key]["slack"]) < 0.05 and path["mode"] != best[key]["mode"]:
            best[key]["mode"] = "both"
        elif key not in best or path["slack"] < best[key]["slack"]:
            best[key] = path
    return sorted(best.values(), key=lambda path: path["slack"])


def unit_of(name):
    parts = name.replace("\\", "").split("/")[0].split(".")
    if len(parts) == 1:
        return "pin registers" if "$" in parts[0] else "port " + re.sub(r"\[\d+\]$", "", parts[0])
    kept = [part for part in parts[:-1] if not part.startswith(("g_", "u_macro"))][:2]
    return ".".join(kept) if kept else parts[0]


def slack_group(start, end):
    """Name the group of an endpoint in the table of near paths."""
    if "/" not in start:
        return "%s to %s" % ("port " + re.sub(r"\[\d+\]$", "", start), unit_of(end))
    if "/" not in end:
        return "%s to %s" % (unit_of(start), "port " + re.sub(r"\[\d+\]$", "", end))
    if "u_macro/" in start:
        return "SRAM in %s to %s" % (unit_of(start), unit_of(end))
    if "u_macro/" in end:
        return "%s to SRAM in %s" % (unit_of(start), unit_of(end))
    source, sink = unit_of(start), unit_of(end)
    return sink if source == sink else "%s to %s" % (source, sink)


def vt_share(netlist):
    counts = {"SLVT": 0, "LVT": 0, "RVT": 0}
    for line in open(netlist):
        match = re.match(r"^\s*(\w+_ASAP7_75t_(?:SL|L|R))\s", line)
        if not match or match.group(1).startswith(PHYSICAL):
            continue
        counts[vt_of(match.group(1))] += 1
    cells = sum(counts.values())
    if not cells:
        raise ParseError("%s names no standard cell" % netlist)
    return counts["SLVT"], cells


def compare_sources(run, commit):
    """Count the run's recorded sources that are files of a commit, and those equal to it."""
    tracked = same = 0
    for name, digest in run.get("inputs", {}).items():
        if name.startswith("build/") or os.path.isabs(name):
            continue
        shown = subprocess.run(["git", "show", "%s:%s" % (commit, name)], capture_output=True)
        if shown.returncode:
            continue
        tracked += 1
        same += hashlib.sha256(shown.stdout).hexdigest() == digest
    return tracked, same


def sources_line(run, commit):
    tracked, same = compare_sources(run, commit)
    if not tracked:
        return "no recorded input is a file of commit %s" % commit
    if same == tracked:
        return "its %d recorded sources equal those of commit %s" % (tracked, commit)
    return "%d of its %d recorded sources differ from commit %s" % (tracked - same, tracked, commit)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", action="append", required=True, help="a sign-off run folder, once a level")
    parser.add_argument("--out", required=True)
    parser.add_argument("--name", default="")
    parser.add_argument("--commit", default="HEAD")
    parser.add_argument("--period", type=float, default=NEW_PERIOD_PS)
    args = parser.parse_args()

    commit = subprocess.run(["git", "rev-parse", "--short", args.commit], capture_output=True, text=True)
    if commit.returncode:
        fail("cannot resolve the commit %s" % args.commit)
    commit = commit.stdout.strip()

    out = []
    near = {}
    for folder in args.run:
        print("worst_paths: reading %s" % folder)
        report_path = os.path.join(folder, "report.json")
        if not os.path.isfile(report_path):
            fail("missing %s" % report_path)
        try:
            run = json.load(open(report_path))
            level = run["name"]
            figures = run["figures"]
            period = figures["period_clk_ns"] * 1000
        except (ValueError, KeyError) as error:
            fail("cannot read %s (%s)" % (report_path, error))
        design = run.get("top", level)
        gds = next((digest for name, digest in run.get("inputs", {}).items()
                    if name.endswith("/%s/6_final.gds" % design)), "")
        out.append("")
        out.append("%s" % level)
        out.append("=" * len(level))
        out.append("")
        out += wrap("Run folder %s, verdict %s, GDS sha256 %s, %s." % (
            folder, run.get("verdict", "none"), gds[:12] or "not recorded", sources_line(run, commit)))

        for side, corner, name, word in (("max", "SS", "setup.rpt", "setup"), ("min", "FF", "hold.rpt", "hold")):
            files = sorted(glob.glob(os.path.join(folder, "timing", "*", corner, name)))
            if not files:
                fail("no %s report at %s under %s/timing" % (word, corner, folder))
            paths = []
            all_slacks = []
            ring_sinks = set()
            for report in files:
                mode = report.split(os.sep)[-3]
                try:
                    found = read_report(report)
                    slacks, worst, sinks = read_slacks(os.path.join(os.path.dirname(report), "sta.tsv"), side)
                except ParseError as error:
                    fail(str(error))
                found = [path for path in found if path["type"] == side]
                if not found:
                    fail("%s holds no %s path" % (report, word))
                for path in found:
                    path["mode"] = mode
                figure = figures.get("%s_slack_%s_%s_ns" % (word, mode, corner))
                if figure is None:
                    fail("%s has no %s figure for %s at %s" % (report_path, word, mode, corner))
                least = min(path["slack"] for path in found)
                if abs(least - figure * 1000) > 0.06 or abs(least - worst) > 0.06:
                    fail("%s: worst %s slack %.2f ps, but sign-off gives %.2f ps and the table %.2f ps"
                         % (report, word, least, figure * 1000, worst))
                print("worst_paths: %s, %d paths, worst %+.1f ps" % (report, len(found), least))
                paths += found
                ring_sinks |= sinks
                all_slacks += [(slack, end, start, role, mode) for slack, end, start, role in slacks]

            chosen = worst_endpoints(paths)[:COUNT]
            if len(chosen) < COUNT:
                fail("%s: only %d %s endpoints in the reports" % (level, len(chosen), word))

            # Hold the chosen endpoints to the timer's full list
            table = {}
            for slack, end, start, role, mode in all_slacks:
                if end not in table or slack < table[end][0]:
                    table[end] = (slack, start)
            listed = sorted(table.items(), key=lambda item: item[1][0])[:COUNT]
            for path, (end, (slack, _)) in zip(chosen, listed):
                if abs(path["slack"] - slack) > 0.06:
                    fail("%s: the %s reports give %s at %+.2f ps, the full list %s at %+.2f ps"
                         % (level, word, end_pin(path), path["slack"], end, slack))

            out.append("")
            heading = "Five worst %s endpoints at %s, in ps" % (word, corner)
            out.append(heading)
            out.append("-" * len(heading))
            out.append("")
            out.append("From %s." % ", ".join(os.path.relpath(report, folder) for report in files))
            out.append("")
            out.append("%8s  %-5s  %-20s  %s" % ("slack", "mode", "group", "startpoint -> endpoint"))
            for path in chosen:
                out += path_lines(path)

            entry = near.setdefault(level, {})
            if side == "max":
                margin = period - args.period
                clk = [(end, value) for end, value in table.items() if end.rsplit("/", 1)[0] not in ring_sinks]
                entry.update({
                    "margin": margin,
                    "entries": [(slack - margin, end, start) for end, (slack, start) in clk if slack < margin],
                    "endpoints": len(clk),
                    "chosen": chosen,
                    "setup": table,
                })
            else:
                entry["hold"] = table
        try:
            near[level]["slvt"] = vt_share(os.path.join(folder, "layout", "final.v"))
        except (ParseError, OSError) as error:
            fail(str(error))

    out += speed_section(near, args.period)
    header = ["Worst paths of the sign-off runs", ""] + wrap(
        "Generated by scripts/worst_paths.py (make worst-paths) from the sign-off run folders %s%s. Slacks are "
        "in ps. Mode 'both' marks an endpoint that the functional and the shift mode give alike. The make "
        "target writes this file again, so it is not edited by hand."
        % (" and ".join(args.run), " of %s" % args.name if args.name else ""))
    with open(args.out, "w") as stream:
        stream.write("\n".join(header + out).rstrip() + "\n")
    print("worst_paths: wrote %s" % args.out)
    print("WORST PATHS DONE")


REMEDIES = [
    (r"^port scan_in to ",
     "time the scan inputs in the shift mode alone, because in the functional mode scan_en is held low and "
     "their paths into the scan flip-flops never carry data"),
    (r"^port (in_\w+|scale_\w+|out_credit|rst_n) to ",
     "move port budget from the top to the partition's input pins{note} and give those pins a minimum input "
     "delay, so that fewer hold buffers sit on them"),
    (r"_fft\.u_twiddle",
     "split the twiddle multiply of the FFTs over one more register, which adds one advance to each FFT's "
     "latency and stays inside the flush's allowance of 17 pipeline registers"),
    (r"^u_gain",
     "add a register inside the gain's power, noise and Newton-step multiplies"),
    (r"^u_(analysis|synthesis)",
     "register the window product halfway through its multiplier"),
    (r"^u_scale",
     "give the top's scale multiplier{note} two cycles a product, which the 256 cycles of a tile easily allow"),
    (r"^port in_data to ",
     "register the input markers before the credit, count and gate logic, which moves the marker check one "
     "cycle later"),
    (r"^port out_ready to ",
     "register out_ready before the reassembly fill counters, with one more entry to cover the cycle"),
]
PLANNED_MISS_PS = -30.0


def remedy(group):
    for pattern, text in REMEDIES:
        if re.search(pattern, group):
            return text
    return "add a register stage to the paths of %s" % group


def pin_context(near, level, groups):
    """Find the slack that another level has where it drives a level's input pins."""
    ports = {match.group(1) for match in (re.match(r"^port (\w+) to ", group) for group in groups) if match}
    if not ports:
        return ""
    pattern = re.compile(r"^[^./]+/(%s)(\[\d+\])?$" % "|".join(sorted(ports)))
    for other, entry in near.items():
        if other == level:
            continue
        setup = [slack for end, (slack, _) in entry["setup"].items() if pattern.match(end)]
        hold = [slack for end, (slack, _) in entry["hold"].items() if pattern.match(end)]
        if setup and hold:
            return (" (the run of %s gives at least %+.0f ps of setup and %+.0f ps of hold slack where it drives "
                    "them)" % (other, min(setup), min(hold)))
    return ""


def speed_section(near, period):
    lines = ["", "What to change first for 10% more speed", "=" * 39, ""]
    margin = min(entry["margin"] for entry in near.values())
    lines += wrap("A period of %.0f ps takes %.0f ps from every path timed against the clk period. The counts "
                  "below take that from the setup slack of every clk endpoint at SS, in both modes (sta.tsv of "
                  "each run), with every port budget kept in ps. Groups are named by unit, worst first."
                  % (period, margin))
    lines.append("")
    remedies = {}
    for level, entry in near.items():
        groups = {}
        for slack, end, start in entry["entries"]:
            key = slack_group(start, end)
            count, worst = groups.get(key, (0, 0.0))
            groups[key] = (count + 1, min(worst, slack))
        ranked = sorted(groups.items(), key=lambda item: (item[1][1], -item[1][0]))
        worst = min((slack for slack, _, _ in entry["entries"]), default=0.0)
        lines.append("%s: %d of %d endpoints would miss, worst %+.1f ps. SLVT share %.1f%% of %d cells." % (
            level, len(entry["entries"]), entry["endpoints"], worst,
            100.0 * entry["slvt"][0] / entry["slvt"][1], entry["slvt"][1]))
        for key, (count, worst) in ranked[:10]:
            lines.append("  %+8.1f  %5d  %s" % (worst, count, key))
        if len(ranked) > 10:
            lines.append("  %8s  %5d  in %d more groups" % ("", sum(item[1][0] for item in ranked[10:]),
                                                             len(ranked) - 10))
        lines.append("")
        for key, (count, worst) in ranked:
            item = remedies.setdefault((level, remedy(key)), {"count": 0, "worst": 0.0, "groups": []})
            item["count"] += count
            item["worst"] = min(item["worst"], worst)
            item["groups"].append(key)

    if not remedies:
        lines += wrap("Every clk endpoint of both levels already has more than %.0f ps of setup slack at SS, so "
                      "the faster grade needs no design change." % margin)
        return lines

    # Write the paragraph, worst need first
    levels = sorted(near, key=lambda level: min((slack for slack, _, _ in near[level]["entries"]), default=0.0))
    first = levels[0]
    sentences = ["%s sets the speed: %d of its endpoints would miss, by up to %.0f ps%s." % (
        first, len(near[first]["entries"]), -min(slack for slack, _, _ in near[first]["entries"]),
        "".join(", against %d endpoints and %.0f ps in %s" % (
            len(near[level]["entries"]), -min((slack for slack, _, _ in near[level]["entries"]), default=0.0),
            level) for level in levels[1:]))]
    ordered = sorted(remedies.items(), key=lambda item: item[1]["worst"])
    planned = [item for item in ordered if item[1]["worst"] < PLANNED_MISS_PS][:7]
    words = ["First", "Second", "Third", "Fourth", "Fifth", "Sixth", "Seventh"]
    for index, ((level, text), item) in enumerate(planned):
        note = pin_context(near, level, item["groups"]) if text.startswith("move port budget") else ""
        for path in near[level]["chosen"]:
            if slack_group(start_pin(path), end_pin(path)) in item["groups"]:
                _, _, vts = contributions(path)
                if vts and set(vts) == {"SLVT"}:
                    note += " (its worst path is already all SLVT)"
                break
        text = text.replace("{note}", note) if "{note}" in text else text + note
        sentences.append("%s, %s (%s: %d endpoints, worst %+.0f ps)." % (
            words[index], text.replace("{note}", ""), level, item["count"], item["worst"]))
    rest = [item for item in ordered if item not in planned]
    if rest:
        count = sum(item[1]["count"] for item in rest)
        worst = min(item[1]["worst"] for item in rest)
        sentences.append("The other %d endpoints miss by %.0f ps at most, which sizing and SLVT swaps can take." % (
            count, -worst))
    share = 100.0 * near[first]["slvt"][0] / near[first]["slvt"][1]
    if share < 28.0:
        sentences.append("%s uses %.1f%% SLVT against the cap of 28%%, so about %d more of its cells can be "
                         "made SLVT." % (first, share, int((0.28 - share / 100.0) * near[first]["slvt"][1])))
    lines += wrap(" ".join(sentences))
    return lines


def wrap(text, width=100):
    lines = []
    line = ""
    for word in text.split():
        if line and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = word
        else:
            line = "%s %s" % (line, word) if line else word
    if line:
        lines.append(line)
    return lines


if __name__ == "__main__":
    main()
