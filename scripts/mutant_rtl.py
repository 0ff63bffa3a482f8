#!/usr/bin/env python3
# =============================================================================
# mutant_rtl.py              Copy of rtl/ with one survivor mutant
# =============================================================================

import argparse
import re
import shutil
import sys
from pathlib import Path

# A named concurrent assertion with the comment lines above it. The proofs'
# reader does not take $past, and the proofs drop the design's own checks.
PROPERTY = re.compile(r"\n(?:[ \t]*//[^\n]*\n)*[ \t]*\w+[ \t]*:[ \t]*assert[ \t]+property[ \t]*\(.*?\n[ \t]*\);\n", re.S)

# =============================================================================
# Mutants
# =============================================================================

# Each mutant is a list of edits (file, text, replacement), and each text
# must stand exactly once in its file. A lost reset moves the register into
# an always block of its own without one, so that it goes on clocking in
# reset, as the sign-off's mutant does. The top's mutant changes every
# engine, where the sign-off's changes u_engine1 alone, which a proof on one
# engine does not tell apart. engine-99-bad resets enable_reg to 1, which
# loses a replica write taken at the edge before a reset.
#
# engine-90 reads the replica RAM in every enabled cycle of a forward pass,
# engine-100 reads the product RAM from block cycle 1, and engine-100-bad
# leaves out the read of block cycle 1,022, whose word the inverse pass
# takes first.

MUTANTS = {
    "engine-99": [
        ("rtl/pc_engine.v",
         "            enable_reg   <= 1'b0;\n",
         ""),
        ("rtl/pc_engine.v",
         "            enable_reg   <= enable;\n",
         ""),
        ("rtl/pc_engine.v",
         "    // The write flag takes",
         "    always @(posedge clk_core) enable_reg <= enable;\n\n    // The write flag takes"),
    ],
    "engine-99-bad": [
        ("rtl/pc_engine.v",
         "            enable_reg   <= 1'b0;\n",
         "            enable_reg   <= 1'b1;\n"),
    ],
    "top-92": [
        ("rtl/fft_pipeline.v",
         "in_first ? in_live & enable\n",
         "in_first ? 1'b1\n"),
    ],
    "engine-90": [
        ("rtl/pc_engine.v",
         ".read           (ahead_live & ~ahead_inverse),",
         ".read           (1'b1 & ~ahead_inverse),"),
    ],
    "engine-100": [
        ("rtl/engine_control.v",
         "running & (block_cycle >= READ_FIRST) &",
         "running & 1'b1 &"),
    ],
    "engine-100-bad": [
        ("rtl/engine_control.v",
         "running & (block_cycle >= READ_FIRST) &",
         "running & (block_cycle > READ_FIRST) &"),
    ],
}

# =============================================================================
# Copy and edit
# =============================================================================


def main():
    parser = argparse.ArgumentParser(description="Copy of rtl/ with one mutant, or none, without concurrent assertions")
    parser.add_argument("mutant", choices=sorted(MUTANTS) + ["none"])
    parser.add_argument("-o", "--output", required=True, help="folder that receives the copy of rtl/")
    arguments = parser.parse_args()

    output = Path(arguments.output)
    if output.exists():
        shutil.rmtree(output)
    shutil.copytree("rtl", output)

    dropped = 0
    for path in sorted(output.rglob("*.v")):
        source, count = PROPERTY.subn("\n", path.read_text())
        if count:
            path.write_text(source)
            dropped += count

    for name, text, replacement in MUTANTS.get(arguments.mutant, []):
        path = output / Path(name).relative_to("rtl")
        source = path.read_text()
        count = source.count(text)
        if count != 1:
            sys.exit(f"mutant_rtl.py: {arguments.mutant}: '{text.strip()}' stands {count} times in {name}, expected once")
        path.write_text(source.replace(text, replacement))

    print(f"mutant_rtl.py: {arguments.mutant} written to {output}, {dropped} concurrent assertions dropped")


if __name__ == "__main__":
    main()
