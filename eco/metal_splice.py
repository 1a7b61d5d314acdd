#!/usr/bin/env python3
"""Join the branches of a metal-only change to release 1.4's routed DEF"""

import argparse
import re
import sys

ITEM_SPLIT = re.compile(r"\s+NEW\s+")
POINT = re.compile(r"^(\w+) \( (-?\d+) (-?\d+) \)")


def read_nets(path):
    """Return the text before NETS, the nets in order and the text after"""
    text = open(path).read()
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.S | re.M)
    if not match:
        sys.exit("metal_splice: no NETS in %s" % path)
    nets = []
    for record in re.split(r";\n(?=\s*-|\s*$)", match.group(2)):
        record = record.strip()
        if not record:
            continue
        if not record.startswith("- "):
            sys.exit("metal_splice: unread line in %s: %s" % (path, record[:60]))
        nets.append([record.split()[1], record.rstrip(" ;")])
    return text[:match.start()], nets, text[match.end():]


def split_record(record):
    """Split a net into its head (name, pins, attributes) and route items"""
    parts = re.split(r"\s*\+ ROUTED\s+", record, maxsplit=1)
    head = parts[0]
    items = ITEM_SPLIT.split(parts[1].strip()) if len(parts) > 1 else []
    return head, [" ".join(item.split()) for item in items]


def join_record(head, items):
    if not items:
        return head
    return head + "\n      + ROUTED " + "\n      NEW ".join(items)


def pin_token(inst, pin):
    return "( %s %s )" % (inst, pin)


def drop_item(items, kind, layer, x, y, net):
    """Remove the route item that a cut took out of the scratch copy"""
    found = []
    for index, item in enumerate(items):
        match = POINT.match(item)
        if not match or match.group(1) != layer:
            continue
        px, py = int(match.group(2)), int(match.group(3))
        rest = item[match.end():].split()
        if kind == "via":
            if len(rest) == 1 and not rest[0].startswith("(") and (px, py) == (x, y):
                found.append(index)
        else:
            rect = re.fullmatch(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", " ".join(rest))
            if rect:
                x1, y1, x2, y2 = (int(value) for value in rect.groups())
                if (px + (x1 + x2) // 2, py + (y1 + y2) // 2) == (x, y):
                    found.append(index)
    if len(found) != 1:
        sys.exit("metal_splice: %s %s at (%d, %d) of %s matches %d route items" % (kind, layer, x, y, net, len(found)))
    del items[found[0]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="release 1.4's routed DEF")
    parser.add_argument("--scratch", required=True, help="DEF of the scratch routes")
    parser.add_argument("--moves", required=True, help="moves, cuts and drops of the edit")
    parser.add_argument("--branches", required=True, help="branch and new nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    before, nets, after = read_nets(args.old)
    _, scratch_nets, _ = read_nets(args.scratch)
    scratch = dict(scratch_nets)
    index = {name: position for position, (name, _) in enumerate(nets)}

    moves, drops, dead = [], [], []
    for line in open(args.moves):
        words = line.split()
        if words[0] == "move":
            moves.append(words[1:5])
        elif words[0] == "drop":
            drops.append((words[1], words[2], words[3], int(words[4]), int(words[5])))
        elif words[0] == "dead":
            dead.append(words[1])
        elif words[0] != "cut":
            sys.exit("metal_splice: unread line in %s: %s" % (args.moves, line.strip()))
    routed = {}
    for line in open(args.branches):
        kind, name = line.split()[:2]
        routed[name] = kind

    # Move the pins
    for inst, pin, old, new in moves:
        token = pin_token(inst, pin)
        if old != "-":
            record = nets[index[old]][1]
            if token not in record:
                sys.exit("metal_splice: %s is not on %s" % (token, old))
            nets[index[old]][1] = record.replace(" " + token, "", 1)
        if new not in index:
            index[new] = len(nets)
            nets.append([new, "- %s + USE SIGNAL" % new])
        head, items = split_record(nets[index[new]][1])
        head = head.replace("- %s " % new, "- %s %s " % (new, token), 1)
        nets[index[new]][1] = join_record(head, items)

    # Cut: the dropped items of each net, and the whole wire of a dead one
    for net, kind, layer, x, y in drops:
        head, items = split_record(nets[index[net]][1])
        drop_item(items, kind, layer, x, y, net)
        nets[index[net]][1] = join_record(head, items)
    for net in dead:
        head, items = split_record(nets[index[net]][1])
        layers = {POINT.match(item).group(1) for item in items}
        nets[index[net]][1] = head
        print("metal_splice: %s loses its wire on %s" % (net, " ".join(sorted(layers))))

    # Add the branches and the new routes
    for name, kind in routed.items():
        if name not in scratch:
            sys.exit("metal_splice: the scratch routes have no %s" % name)
        _, new_items = split_record(scratch[name])
        if not new_items:
            sys.exit("metal_splice: %s was not routed" % name)
        head, items = split_record(nets[index[name]][1])
        new_items = [item for item in new_items if item not in items]
        if kind == "new" and items:
            sys.exit("metal_splice: new net %s already has a wire" % name)
        nets[index[name]][1] = join_record(head, items + new_items)
        print("metal_splice: %s %s, %d route items" % (kind, name, len(new_items)))

    with open(args.out, "w") as out:
        out.write(before)
        out.write("NETS %d ;\n" % len(nets))
        for _, record in nets:
            out.write("    %s ;\n" % record)
        out.write("END NETS\n")
        out.write(after)


if __name__ == "__main__":
    main()
