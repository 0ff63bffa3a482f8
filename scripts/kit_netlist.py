#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# kit_netlist.py
# Renamed copy of a netlist for a side-by-side simulation
# ---------------------------------------------------------------------------
"""Write a copy of a netlist whose top module has a new name, so that it can
run beside another netlist of the same design, and a module of defparams that
sets VERBOSE to 0 on each memory macro of that copy. The sky130 memory models
print every read and write otherwise."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--name", required=True, help="new name of the top module")
    parser.add_argument("--scope", required=True, help="instance path of the copy in the testbench")
    parser.add_argument("--macros", default=r"sky130_sram_\w+")
    parser.add_argument("-o", "--output", type=Path, required=True)
    parser.add_argument("--defparams", type=Path, required=True)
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

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    args.defparams.write_text("\n".join(lines) + "\n")
    print(f"kit_netlist.py: {args.name} with {len(instances)} macros quietened")


if __name__ == "__main__":
    main()
