#!/usr/bin/env python3
"""Write the cells that an ECO removed or moved into its sign-off [frozen] table."""

import re
import sys

PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
BEGIN = "# cells removed or moved by the ECO, written by eco/frozen_except.py from the layouts\n"
END = "# end of the cells written by eco/frozen_except.py\n"


def components(path):
    text = open(path).read()
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", section, re.S):
        place = re.search(r"(PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", match.group(3))
        cells[match.group(1).replace("\\", "")] = (match.group(2), place.groups()[1:] if place else None)
    return cells


def main():
    start_def, final_def, config = sys.argv[1:4]
    start = components(start_def)
    final = components(final_def)
    changed = []
    for name, (master, place) in start.items():
        if master.startswith(PHYSICAL):
            continue
        if name not in final or final[name][1] != place:
            changed.append(name)
    print(f"frozen: {len(changed)} cells removed or moved")
    lines = [BEGIN, "except = [\n"]
    lines += [f'  "{name}",\n' for name in sorted(changed)]
    lines += ["]\n", END]
    text = open(config).read()
    if BEGIN in text:
        head, rest = text.split(BEGIN, 1)
        text = head + "".join(lines) + rest.split(END, 1)[1]
    else:
        marker = "[frozen]\n"
        at = text.index(marker)
        end = text.index("\n\n", at)
        text = text[:end + 1] + "".join(lines) + text[end + 1:]
    open(config, "w").write(text)


if __name__ == "__main__":
    main()
