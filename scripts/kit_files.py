#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# kit_files.py
# RTL files that differ between the kits
# ---------------------------------------------------------------------------
"""List the modules whose source file differs between the kits' syntheses,
and fail unless every one of them is a named wrapper. Each --kit gives a
kit's name, its folder of wrappers and the files that its syntheses read,
as one string. A wrapper must have a file in every kit folder, with the same
ports, and a kit folder may hold nothing else."""

import argparse
import re
import sys
from pathlib import Path

COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
MODULE = re.compile(r"\bmodule\s+(\w+)\s*(#\s*\(.*?\)\s*)?\((.*?)\)\s*;", re.S)


def header(path):
    """The module's name and its port list, comments and spacing taken out"""
    match = MODULE.search(COMMENT.sub(" ", path.read_text()))
    if not match:
        return None, None
    ports = " ".join(match.group(3).split())
    return match.group(1), ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", nargs=3, action="append", required=True, metavar=("NAME", "FOLDER", "FILES"))
    parser.add_argument("--wrappers", nargs="+", required=True)
    args = parser.parse_args()

    if len(args.kit) < 2:
        sys.exit("kit_files.py: two kits or more are needed")
    errors = []
    kits = [name for name, _, _ in args.kit]

    # Each kit's modules, one a file and the file named after its module
    sources = {}
    for name, folder, files in args.kit:
        paths = [Path(text) for text in files.split()]
        if not paths:
            errors.append(f"{name}: no files given")
        modules = {}
        for path in paths:
            if not path.is_file():
                errors.append(f"{name}: {path} does not exist")
                continue
            module, _ = header(path)
            if module != path.stem:
                errors.append(f"{name}: {path} holds module {module}, not {path.stem}")
            if path.stem in modules and modules[path.stem] != path:
                errors.append(f"{name}: {path.stem} is read from both {modules[path.stem]} and {path}")
            modules.setdefault(path.stem, path)
        sources[name] = modules

    # Modules whose file is not one and the same for every kit
    every = sorted(set().union(*(modules.keys() for modules in sources.values())))
    differing = [module for module in every
                 if len({sources[kit].get(module) for kit in kits}) > 1]
    common = len(every) - len(differing)

    for module in differing:
        missing = [kit for kit in kits if module not in sources[kit]]
        if missing:
            errors.append(f"{module} is read by {' and '.join(k for k in kits if k not in missing)} "
                          f"but not by {' and '.join(missing)}")
        elif module not in args.wrappers:
            errors.append(f"{module} differs by kit and is not a memory or clock-gate wrapper")

    # Kit folders: wrappers alone, each kit with all of them
    for name, folder, _ in args.kit:
        folder = Path(folder)
        if not folder.is_dir():
            errors.append(f"{name}: no folder {folder}")
            continue
        held = {path.stem: path for path in folder.glob("*.v")}
        for module in sorted(set(held) - set(args.wrappers)):
            errors.append(f"{name}: {held[module]} is not a memory or clock-gate wrapper")
        for module in args.wrappers:
            if module not in held:
                errors.append(f"{name}: no wrapper {module} in {folder}")
            elif module in sources[name] and sources[name][module] != held[module]:
                errors.append(f"{name}: synthesis reads {sources[name][module]}, not the kit's {held[module]}")

    for module in args.wrappers:
        if all(module not in sources[kit] for kit in kits):
            errors.append(f"wrapper {module} is read by no synthesis")

    # Same ports in every kit
    for module in args.wrappers:
        headers = {kit: header(sources[kit][module])[1] for kit in kits if module in sources[kit]}
        if None in headers.values():
            errors.append(f"{module}: no module header found in "
                          + " ".join(str(sources[kit][module]) for kit, ports in headers.items() if ports is None))
        elif len(set(headers.values())) > 1:
            errors.append(f"{module}: ports differ between {' and '.join(headers)}")

    # List and verdict
    width = max([len(module) for module in differing] + [6])
    columns = [max([len(str(sources[kit].get(module, "-"))) for module in differing] + [len(kit)]) for kit in kits]
    rows = [["Module"] + kits] + [[module] + [str(sources[kit].get(module, "-")) for kit in kits] for module in differing]
    for row in rows:
        print("  ".join(f"{cell:<{column}}" for cell, column in zip(row, [width] + columns)).rstrip())
    for error in errors:
        print(f"ERROR {error}")
    if errors:
        print(f"KIT_FILES FAIL {len(errors)} problems, {len(differing)} of {len(every)} modules differ by kit")
        sys.exit(1)
    print(f"KIT_FILES PASS {len(differing)} of {len(every)} modules differ by kit, all of them wrappers, "
          f"and {common} are common")


if __name__ == "__main__":
    main()
