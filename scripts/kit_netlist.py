#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# kit_netlist.py
# Renamed copy of a netlist for a side-by-side simulation
# ---------------------------------------------------------------------------
"""Write a copy of a netlist whose top module has a new name, so that it can
run beside another netlist of the same design, and a module of defparams that
sets VERBOSE to 0 on each memory macro of that copy. The sky130 memory models
print every read and write otherwise. With --bench, every port of the top must
be connected on the bench's instance of the copy, and every output compared
there at its width or named in --untested."""

import argparse
import re
import sys
from pathlib import Path


def check_bench(text, args):
    """Ports of the renamed top against the bench's instance and comparisons"""
    module = re.search(r"^\s*module\s+" + re.escape(args.name) + r"\b(.*?)^\s*endmodule", text, re.M | re.S)
    ports = re.findall(r"^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", module.group(1), re.M)
    if not ports:
        sys.exit(f"kit_netlist.py: no port declarations found in {args.name}")

    bench = re.sub(r"//[^\n]*", "", args.bench.read_text())
    instance = re.search(r"\b" + re.escape(args.name) + r"\s+\w+\s*\((.*?)\);", bench, re.S)
    if not instance:
        sys.exit(f"kit_netlist.py: {args.bench} has no instance of {args.name}")
    connected = set(re.findall(r"\.(\w+)\s*\(", instance.group(1)))
    compared = {name: int(width) for name, width in re.findall(r"\bcompare\(\"(\w+)\",\s*(\d+)\s*,", bench)}
    if not compared:
        sys.exit(f"kit_netlist.py: {args.bench} compares no port")

    problems = []
    for direction, msb, lsb, name in ports:
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        if name not in connected:
            problems.append(f"{direction} {name} is not connected on the bench's instance")
        if direction == "output" and name not in args.untested and compared.get(name) != width:
            problems.append(f"output {name} of {width} bits is compared at "
                            + (f"{compared[name]} bits" if name in compared else "no width"))
    for name in sorted(set(compared) - {name for direction, _, _, name in ports if direction == "output"}):
        problems.append(f"{name} is compared but is no output of {args.name}")
    for problem in problems:
        print(f"kit_netlist.py: {problem}")
    if problems:
        sys.exit(f"kit_netlist.py: the bench does not compare every output of {args.name}")
    outputs = sum(1 for direction, _, _, _ in ports if direction == "output")
    print(f"kit_netlist.py: {len(compared)} of {outputs} outputs compared, {' '.join(args.untested) or 'none'} left out")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--name", required=True, help="new name of the top module")
    parser.add_argument("--scope", required=True, help="instance path of the copy in the testbench")
    parser.add_argument("--macros", default=r"sky130_sram_\w+")
    parser.add_argument("-o", "--output", type=Path, required=True)
    parser.add_argument("--defparams", type=Path, required=True)
    parser.add_argument("--bench", type=Path, help="bench that compares the copy's outputs")
    parser.add_argument("--untested", nargs="*", default=[], help="outputs that the bench leaves out")
    args = parser.parse_args()

    text = args.netlist.read_text()
    text, count = re.subn(r"^(\s*module\s+)" + re.escape(args.top) + r"\b", r"\g<1>" + args.name, text, flags=re.M)
    if count != 1:
        sys.exit(f"kit_netlist.py: {count} modules named {args.top} in {args.netlist}")

    instances = re.findall(r"^\s*(" + args.macros + r")\s+(\\\S+\s|\w+)\s*\(", text, re.M)
    lines = ["module " + args.name + "_quiet;"]
    for _, instance in instances:
        lines.append(f"  defparam {args.scope}.{instance.rstrip()} .VERBOSE = 0;")
    lines.append("endmodule")

    if args.bench:
        check_bench(text, args)

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    args.defparams.write_text("\n".join(lines) + "\n")
    print(f"kit_netlist.py: {args.name} with {len(instances)} macros quietened")


if __name__ == "__main__":
    main()
