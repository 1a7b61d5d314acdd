#!/usr/bin/env python3
"""Keep the file lists of designs/*.json true of rtl/"""

import argparse
import glob
import json
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
PACKAGE = re.compile(r"^\s*package\s+(\w+)\s*;", re.M)
IMPORT = re.compile(r"\b(\w+)::")
INSTANCE = re.compile(r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*(?:\[[^\]]*\]\s*)?\(", re.M)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
KEYWORDS = {"module", "if", "for", "case", "function", "task", "assign", "always", "always_ff",
            "always_comb", "begin", "end", "else", "return", "assert", "property", "while", "foreach"}


def scan(folder):
    defines, uses = {}, {}
    for path in sorted(glob.glob(folder + "/*.sv")):
        text = COMMENT.sub("", open(path).read())
        names = MODULE.findall(text) + PACKAGE.findall(text)
        for name in names:
            defines[name] = path
        used = {kind for kind, _ in INSTANCE.findall(text) if kind not in KEYWORDS}
        used |= set(IMPORT.findall(text))
        uses[path] = used - set(names)
    return defines, uses


def closure(top, defines, uses):
    order, seen = [], set()

    def visit(path):
        if path in seen:
            return
        seen.add(path)
        for name in sorted(uses[path]):
            if name in defines:
                visit(defines[name])
        order.append(path)

    if top not in defines:
        sys.exit("update_designs: no module %s in rtl/" % top)
    visit(defines[top])
    # Packages go first, since the other files import them.
    packages = [path for path in order if PACKAGE.search(COMMENT.sub("", open(path).read()))]
    return packages + [path for path in order if path not in packages]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="fail if a file list is out of date")
    args = parser.parse_args()
    defines, uses = scan("rtl")
    stale = 0
    for design in ("sdn_plane", "sdn_top"):
        path = "designs/%s.json" % design
        config = json.load(open(path))
        files = closure(config["top"], defines, uses)
        bench = [name for name in config["bench"]["files"] if not name.startswith("rtl/")]
        if design == "sdn_plane":
            # The partition is tested where it stands, so its bench needs the rest of the RTL.
            top_files = closure("sdn_top", defines, uses) if "sdn_top" in defines else []
            bench = [name for name in top_files if name not in files] + bench
        if config["files"] != files or config["bench"]["files"] != bench:
            stale += 1
            print("update_designs: %s lists %d files, rtl/ gives %d" % (path, len(config["files"]), len(files)))
            if not args.check:
                config["files"] = files
                config["bench"]["files"] = bench
                with open(path, "w") as target:
                    json.dump(config, target, indent=2)
                    target.write("\n")
        else:
            print("update_designs: %s is up to date (%d files)" % (path, len(files)))
    if args.check and stale:
        sys.exit(1)


if __name__ == "__main__":
    main()
