#!/usr/bin/env python3
"""Hold a source tree to a release's: a list of SHA-256 sums, and a check against it.

    rtl_freeze.py write REVISION PATH -o LIST
        Lists every file under PATH at git REVISION with its SHA-256, from
        the repository's objects (not the working tree).

    rtl_freeze.py check LIST [--root DIR]
        Compares every file under DIR (default: the current folder) at the
        list's PATH with the list: a changed, missing or added file fails.
        Prints one verdict line, PASS or FAIL, and a line for each
        difference.
"""

import argparse
import hashlib
import os
import subprocess
import sys

HEADER = "# "


def write(revision, path, output):
    commit = subprocess.run(["git", "rev-parse", "--verify", f"{revision}^{{commit}}"],
                            check=True, capture_output=True, text=True).stdout.strip()
    listing = subprocess.run(["git", "ls-tree", "-r", "-z", commit, "--", path],
                             check=True, capture_output=True).stdout.decode()
    entries = []
    for record in listing.split("\0"):
        if not record:
            continue
        meta, name = record.split("\t", 1)
        mode, kind, blob = meta.split()
        if kind != "blob":
            sys.exit(f"rtl_freeze: {name} at {revision} is a {kind}, not a file")
        data = subprocess.run(["git", "cat-file", "blob", blob], check=True, capture_output=True).stdout
        entries.append((name, hashlib.sha256(data).hexdigest()))
    if not entries:
        sys.exit(f"rtl_freeze: no file under {path} at {revision}")
    with open(output, "w") as handle:
        handle.write(f"{HEADER}SHA-256 of every file under {path}/ at commit {commit[:7]}, written by\n")
        handle.write(f"{HEADER}scripts/rtl_freeze.py write {revision} {path} (make rtl-freeze-list); make check-rtl-1.5\n")
        handle.write(f"{HEADER}holds the working tree to it.\n")
        handle.write(f"path {path}\n")
        for name, digest in sorted(entries):
            handle.write(f"{digest}  {name}\n")
    print(f"rtl_freeze: {len(entries)} files under {path} at {commit[:7]} written to {output}")


def check(listing, root):
    expected = {}
    path = None
    with open(listing) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith(HEADER) or not line:
                continue
            if line.startswith("path "):
                path = line[5:]
                continue
            parts = line.split("  ", 1)
            if len(parts) != 2 or len(parts[0]) != 64:
                print(f"FAIL {listing}:{number}: unparsed line")
                return 1
            expected[parts[1]] = parts[0]
    if path is None or not expected:
        print(f"FAIL {listing} names no path or no file")
        return 1
    top = os.path.join(root, path)
    if not os.path.isdir(top):
        print(f"FAIL {top} is missing")
        return 1
    found = {}
    for folder, _, files in os.walk(top):
        for name in files:
            full = os.path.join(folder, name)
            relative = os.path.relpath(full, root).replace(os.sep, "/")
            with open(full, "rb") as handle:
                found[relative] = hashlib.sha256(handle.read()).hexdigest()
    differences = []
    for name in sorted(set(expected) | set(found)):
        if name not in found:
            differences.append(f"missing  {name}")
        elif name not in expected:
            differences.append(f"added    {name}")
        elif found[name] != expected[name]:
            differences.append(f"changed  {name}")
    if differences:
        print(f"FAIL {top}: {len(differences)} of {len(expected)} files differ from {listing}")
        for line in differences:
            print(f"    {line}")
        return 1
    print(f"PASS {top}: all {len(expected)} files equal {listing}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write")
    writer.add_argument("revision")
    writer.add_argument("path")
    writer.add_argument("-o", "--output", required=True)
    checker = commands.add_parser("check")
    checker.add_argument("listing")
    checker.add_argument("--root", default=".")
    args = parser.parse_args()
    if args.command == "write":
        write(args.revision, args.path, args.output)
        return 0
    return check(args.listing, args.root)


if __name__ == "__main__":
    sys.exit(main())
