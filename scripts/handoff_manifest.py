#!/usr/bin/env python3
# Hand-off manifest

import argparse
import hashlib
import os
import subprocess
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def source_commit():
    try:
        commit = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], capture_output=True, text=True,
                                check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                                 text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"
    return commit + (" with changes in the work tree" if changed else "")


def write(root, files, out):
    lines = [
        "# Orthosie-SDN hand-off",
        f"# made from the build folder of a checkout at commit {source_commit()}",
        "# file, size in bytes, SHA-256",
    ]
    for name in files:
        path = os.path.join(root, name)
        if not os.path.isfile(path):
            sys.exit(f"manifest: missing {path}")
        size = os.path.getsize(path)
        if size == 0:
            sys.exit(f"manifest: empty {path}")
        lines.append(f"{name} {size} {digest(path)}")
        print(f"manifest: {name} {size}")
    with open(out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"manifest: {len(files)} files in {out}")


def verify(root, manifest, expected):
    if not os.path.isfile(manifest):
        print(f"manifest: missing {manifest}")
        return 1
    listed = {}
    with open(manifest) as file:
        for line in file:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 3:
                print(f"manifest: unparsed line: {line.strip()}")
                return 1
            listed[words[0]] = (int(words[1]), words[2])
    failed = 0
    for name in expected:
        if name not in listed:
            print(f"manifest: {name} is not listed")
            failed += 1
    for name, (size, sha) in sorted(listed.items()):
        path = os.path.join(root, name)
        if not os.path.isfile(path):
            print(f"manifest: missing {path}")
            failed += 1
        elif os.path.getsize(path) != size or digest(path) != sha:
            print(f"manifest: {path} differs from its listed size or SHA-256")
            failed += 1
    print(f"manifest: {len(listed)} files listed, {failed} faults")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["write", "verify"])
    parser.add_argument("--root", required=True)
    parser.add_argument("--manifest", required=True)
    parser.add_argument("files", nargs="+", help="hand-off files, relative to the root")
    arguments = parser.parse_args()
    if arguments.action == "write":
        write(arguments.root, arguments.files, arguments.manifest)
    else:
        sys.exit(verify(arguments.root, arguments.manifest, arguments.files))


if __name__ == "__main__":
    main()
