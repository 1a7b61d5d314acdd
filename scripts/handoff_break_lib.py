#!/usr/bin/env python3
# Broken copy of a timing view: one arc changed

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--pin", required=True, help="output pin whose clock-to-output arc is changed")
    parser.add_argument("--add-ps", type=float, required=True, help="delay added to every entry, negative to speed up")
    arguments = parser.parse_args()

    with open(arguments.source) as file:
        text = file.read()

    # Find the pin's group, which ends where the next pin or bus begins
    start = text.find(f'pin("{arguments.pin}")')
    if start < 0:
        sys.exit(f"break: no pin {arguments.pin} in {arguments.source}")
    ends = [index for index in (text.find("pin(", start + 1), text.find("bus(", start + 1)) if index >= 0]
    end = min(ends) if ends else len(text)
    body = text[start:end]

    # Shift the delay tables of every clock-to-output group of the arc: the
    # view keeps early and late times in groups of their own
    def shifted(match):
        return f"{float(match.group(0)) + arguments.add_ps:g}"

    def shift_table(match):
        return match.group(1) + re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", shifted, match.group(2)) + match.group(3)

    tables = 0
    groups = body.split("timing()")
    for index, group in enumerate(groups):
        if "timing_type : rising_edge" not in group:
            continue
        group, count = re.subn(r"((?:cell_rise|cell_fall)\(\w+\)\s*\{\s*values\()(.*?)(\);)", shift_table, group,
                               flags=re.S)
        groups[index] = group
        tables += count
    if tables == 0:
        sys.exit(f"break: no clock-to-output table on {arguments.pin}")
    text = text[:start] + "timing()".join(groups) + text[end:]
    with open(arguments.target, "w") as file:
        file.write(text)
    print(f"break: {arguments.pin} clock-to-output {arguments.add_ps:+g} ps in {tables} tables of {arguments.target}")


if __name__ == "__main__":
    main()
