#!/usr/bin/env python3
"""SRAM clock arrival of release 1.2 against release 1.1"""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("arrivals", help="lines 'arrival RELEASE CORNER PIN LATE EARLY'")
    parser.add_argument("--limit", type=float, default=5.0, help="largest change allowed, in ps")
    args = parser.parse_args()

    # Read the arrivals
    table = {}
    registers = {}
    for number, line in enumerate(open(args.arrivals), 1):
        fields = line.split()
        if len(fields) != 6 or fields[0] not in ("arrival", "register"):
            sys.exit(f"ARRIVALS FAIL: line {number} unread: {line.strip()}")
        kind, release, corner, pin, late, early = fields
        target = table if kind == "arrival" else registers
        target[(release, corner, pin)] = (float(late), float(early))

    pins = sorted({pin for _, _, pin in table})
    corners = ["slow", "fast"]
    if len(pins) != 7:
        sys.exit(f"ARRIVALS FAIL: {len(pins)} SRAM clock pins, expected 7")

    # Compare each pin's late and early arrival at each corner
    worst = 0.0
    print(f"{'SRAM':48s} {'corner':6s} {'1.1 late':>9s} {'1.2 late':>9s} {'change':>7s} "
          f"{'1.1 early':>9s} {'1.2 early':>9s} {'change':>7s}")
    for pin in pins:
        for corner in corners:
            try:
                before = table[("1.1", corner, pin)]
                after = table[("1.2", corner, pin)]
            except KeyError:
                sys.exit(f"ARRIVALS FAIL: no arrival for {pin} at {corner} in both releases")
            changes = [after[0] - before[0], after[1] - before[1]]
            largest = max(abs(change) for change in changes)
            worst = max(worst, largest)
            mark = " over" if largest > args.limit else ""
            print(f"{pin:48s} {corner:6s} {before[0]:9.1f} {after[0]:9.1f} {changes[0]:+7.1f} "
                  f"{before[1]:9.1f} {after[1]:9.1f} {changes[1]:+7.1f}{mark}")

    # Show how far the registers' clocks moved, which the tree's new loads cause
    srams = {pin.split("/")[0] for pin in pins}
    for corner in corners:
        register_pins = sorted({pin for release, at, pin in registers if at == corner and release == "1.2"
                       and pin.split("/")[0] not in srams})
        changes = []
        for pin in register_pins:
            before = registers.get(("1.1", corner, pin))
            if before is None:
                continue
            after = registers[("1.2", corner, pin)]
            changes.append((after[0] - before[0], after[1] - before[1], pin))
        if not changes:
            sys.exit(f"ARRIVALS FAIL: no register arrivals at {corner}")
        late = sorted(change[0] for change in changes)
        early = sorted(change[1] for change in changes)
        moved = sum(1 for change in changes if max(abs(change[0]), abs(change[1])) > 2.0)
        print(f"registers {corner}: {len(changes)} clock pins, late {late[0]:+.1f} to {late[-1]:+.1f} ps, "
              f"early {early[0]:+.1f} to {early[-1]:+.1f} ps, {moved} moved by more than 2 ps")

    verdict = "PASS" if worst <= args.limit else "FAIL"
    print(f"ARRIVALS {verdict}: largest change {worst:.1f} ps, limit {args.limit:.1f} ps")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
