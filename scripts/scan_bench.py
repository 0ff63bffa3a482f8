#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_bench.py
# Scan shift testbench of one routed level
# ---------------------------------------------------------------------------
"""Write a testbench that shifts a random pattern through every scan chain of
a routed netlist and checks that each chain delivers it after exactly its
length. The lengths come from the layout log of the level, where the scan
stitch prints them, and from the logs of the partitions whose chains pass
through it."""

import argparse
import re
import sys
from pathlib import Path

LENGTHS = re.compile(r"^scan chains:((?:\s+\d+)+)\s*$", re.M)
DECLARATION = re.compile(r"^\s*(input|output)\s+(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([A-Za-z_][A-Za-z0-9_]*)\s*;", re.M)
MARGIN = 64


def chain_lengths(log):
    if not Path(log).is_file():
        sys.exit(f"scan_bench.py: no placement log {log}")
    found = LENGTHS.findall(Path(log).read_text())
    if not found:
        sys.exit(f"scan_bench.py: no line 'scan chains:' in {log}")
    return [int(word) for word in found[-1].split()]


def ports(netlist, top):
    if not Path(netlist).is_file():
        sys.exit(f"scan_bench.py: no netlist {netlist}")
    text = Path(netlist).read_text()
    start = re.search(r"^\s*module\s+" + re.escape(top) + r"\b", text, re.M)
    if not start:
        sys.exit(f"scan_bench.py: no module {top} in {netlist}")
    end = text.index("endmodule", start.end())
    found = []
    for direction, _, high, low, name in DECLARATION.findall(text[start.end():end]):
        width = int(high) - int(low) + 1 if high else 1
        found.append((direction, name, width))
    return found


def bench(top, ports, lengths, clocks, resets):
    chains = len(lengths)
    cycles = max(lengths) + MARGIN
    lines = [
        "// " + "=" * 77,
        f"// scan_tb.sv                 Scan shift through the chains of {top}",
        "// " + "=" * 77,
        "",
        "`timescale 1ns/1ps",
        "",
        "module scan_tb;",
        "",
        f"  localparam int CHAINS = {chains};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int MARGIN = {MARGIN};",
        "  localparam real HALF  = 20.0;",
        "",
        "  int length [CHAINS] = '{" + ", ".join(str(value) for value in lengths) + "};",
        "",
    ]

    # Ports
    names = {name for _, name, _ in ports}
    for required in ["scan_en", "scan_mode", "scan_in", "scan_out"] + clocks:
        if required not in names:
            sys.exit(f"scan_bench.py: {top} has no port {required}")
    for direction, name, width in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "output":
            lines.append(f"  wire  {vector}{name};")
        elif name in clocks:
            lines.append(f"  logic {vector}{name} = 1'b0;")
        elif name in resets or name in ("scan_en", "scan_mode"):
            lines.append(f"  logic {vector}{name} = 1'b1;")
        else:
            lines.append(f"  logic {vector}{name} = '0;")
    width = dict((name, width) for _, name, width in ports)
    if width["scan_in"] != chains or width["scan_out"] != chains:
        sys.exit(f"scan_bench.py: {top} has {width['scan_in']} scan inputs, the logs give {chains} chains")

    lines += ["", f"  {top} dut ("]
    lines.append(",\n".join(f"    .{name:<16}({name})" for _, name, _ in ports))
    lines += ["  );", ""]

    # Clocks, patterns and checks
    lines += [
        "  // Shift clocks at 40 ns, in phase",
        "  initial forever begin",
        "    #(HALF);",
        "    " + " ".join(f"{clock} = ~{clock};" for clock in clocks),
        "  end",
        "",
        "  bit   sent     [CHAINS][CYCLES];",
        "  logic received [CHAINS][CYCLES];",
        "  logic [31:0] state = 32'h1357_9BDF;",
        "",
        "  function automatic bit next_bit();",
        "    state ^= state << 13;",
        "    state ^= state >> 17;",
        "    state ^= state << 5;",
        "    return state[0];",
        "  endfunction",
        "",
        "  // Bit t is applied before rising edge t and read after that edge, so",
        "  // a chain of L flops shows bit t after edge t + L - 1.",
        "  initial begin",
        "    int failures;",
        "    int found;",
        "    bit intact;",
        "",
        "    for (int chain = 0; chain < CHAINS; chain++) sent[chain][0] = next_bit();",
        "    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = sent[chain][0];",
        "    for (int t = 0; t < CYCLES; t++) begin",
        f"      @(negedge {clocks[0]});",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        received[chain][t] = scan_out[chain];",
        "        if (t + 1 < CYCLES) sent[chain][t + 1] = next_bit();",
        "        if (t + 1 < CYCLES) scan_in[chain] = sent[chain][t + 1];",
        "      end",
        "    end",
        "",
        "    failures = 0;",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      found = -1;",
        "      for (int delay = 0; delay + MARGIN / 2 < CYCLES && found < 0; delay++) begin",
        "        intact = 1'b1;",
        "        for (int t = delay; t < CYCLES && intact; t++)",
        "          if (received[chain][t] !== logic'(sent[chain][t - delay])) intact = 1'b0;",
        "        if (intact) found = delay + 1;",
        "      end",
        "      if (found == length[chain]) begin",
        "        $display(\"chain %0d: %0d flops, pattern intact\", chain, length[chain]);",
        "      end else begin",
        "        failures++;",
        "        if (found < 0) $display(\"chain %0d: %0d flops expected, the pattern never arrives intact\", chain, length[chain]);",
        "        else $display(\"chain %0d: %0d flops expected, the pattern arrives after %0d\", chain, length[chain], found);",
        "      end",
        "    end",
        "    if (failures == 0) $display(\"SCAN PASS %0d chains of %s\", CHAINS, \"" + top + "\");",
        "    else $error(\"SCAN FAIL %0d of %0d chains of %s\", failures, CHAINS, \"" + top + "\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top")
    parser.add_argument("--netlist", required=True, help="the level's routed netlist")
    parser.add_argument("--log", required=True, help="the level's placement log")
    parser.add_argument("--partition", nargs=2, metavar=("LOG", "COUNT"),
                        help="placement log of a partition and its instance count, whose chains come first")
    parser.add_argument("--clocks", nargs="+", default=["clk_core"])
    parser.add_argument("--resets", nargs="+", default=["rst_core_n"])
    parser.add_argument("-o", "--output", type=Path, required=True)
    args = parser.parse_args()

    lengths = []
    if args.partition:
        lengths = chain_lengths(args.partition[0]) * int(args.partition[1])
    lengths += chain_lengths(args.log)

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(bench(args.top, ports(args.netlist, args.top), lengths, args.clocks, args.resets))
    print(f"scan_bench.py: {len(lengths)} chains of {args.top}, {min(lengths)} to {max(lengths)} flops")


if __name__ == "__main__":
    main()
