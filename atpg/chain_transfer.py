#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# chain_transfer.py
# Engine chain-test detections carried into the flat top
# ---------------------------------------------------------------------------
"""The chain test of the flat top drives each engine's chains with the same
scan-in streams, compares the same expected scan-out values and holds the
engine's scan_en, scan_mode, clk_core and rst_core_n as the engine's own
chain test does, cycle for cycle. The engine's functional inputs, which the
engine's run holds unknown, carry values from the top's logic, and three-
valued simulation is monotone, so a detection of the engine's run holds in
the flat run. split checks the streams, leaves out of the flat candidates
every engine fault that the engine's run detected, and writes those
detections in the flat level's names; merge joins them to the flat run's own
list."""

import argparse
import re
import sys
from pathlib import Path

ENGINES = 4
CHAINS = 6
ENGINE_PINS = ("scan_en", "scan_mode", "clk_core", "rst_core_n")


def fail(message):
    sys.exit(f"chain_transfer.py: {message}")


def read_vectors(path):
    inputs, outputs, vectors = [], [], []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "input":
            inputs.append(words[1])
        elif words[0] == "output":
            outputs.append(words[1])
        elif words[0] == "vector":
            if len(words) != 5:
                fail(f"{path}: unparsed vector line '{line}'")
            vectors.append((words[3], words[4]))
    if not vectors:
        fail(f"{path}: no vectors")
    return inputs, outputs, vectors


def check_streams(engine_path, top_path):
    engine_in, engine_out, engine_vectors = read_vectors(engine_path)
    top_in, top_out, top_vectors = read_vectors(top_path)
    if len(engine_vectors) != len(top_vectors):
        fail(f"{len(engine_vectors)} engine vectors against {len(top_vectors)} at the top")
    compared = 0
    for engine in range(ENGINES):
        pairs_in = [(engine_in.index(f"scan_in[{k}]"), top_in.index(f"scan_in[{CHAINS * engine + k}]"))
                    for k in range(CHAINS)]
        pairs_in += [(engine_in.index(name), top_in.index(name)) for name in ENGINE_PINS]
        pairs_out = [(engine_out.index(f"scan_out[{k}]"), top_out.index(f"scan_out[{CHAINS * engine + k}]"))
                     for k in range(CHAINS)]
        for index, ((engine_drive, engine_expect), (top_drive, top_expect)) in \
                enumerate(zip(engine_vectors, top_vectors)):
            for a, b in pairs_in:
                if engine_drive[a] != top_drive[b]:
                    fail(f"vector {index}: engine input {engine_in[a]} differs from the top's {top_in[b]}")
            for a, b in pairs_out:
                if engine_expect[a] != top_expect[b]:
                    fail(f"vector {index}: engine output {engine_out[a]} differs from the top's {top_out[b]}")
            compared += len(pairs_in) + len(pairs_out)
    return len(engine_vectors), compared


def read_chain(path, level):
    lines = Path(path).read_text().splitlines()
    content = [line for line in lines if line.strip() and not line.startswith("#")]
    if not content or content[0].split() != ["chain", "1", level]:
        fail(f"{path}: no header 'chain 1 {level}'")
    if not content[-1].startswith("end "):
        fail(f"{path}: no end line, the list is cut short")
    found = {}
    for line in content[1:-1]:
        words = line.split()
        if len(words) != 3 or not words[0].isdigit():
            fail(f"{path}: unparsed line '{line}'")
        found[int(words[0])] = (words[1], words[2])
    return found, content[-1].split()[1:]


def port_in_top(port, engine):
    bit = re.fullmatch(r"scan_out\[(\d+)\]", port)
    if not bit:
        fail(f"detection at port {port}, not a scan output")
    return f"scan_out[{CHAINS * engine + int(bit.group(1))}]"


def detail_in_top(reason, detail, engine):
    def strobe(text):
        vector, port = text.split("/", 1)
        return f"{vector}/{port_in_top(port, engine)}"
    if reason == "chain":
        return strobe(detail)
    flop, zero, one = detail.split(",")
    return f"u_engine{engine}/{flop},{strobe(zero)},{strobe(one)}"


def split(args):
    vectors, compared = check_streams(args.engine_vectors, args.top_vectors)
    engine_chain, _ = read_chain(args.engine_chain, "pc_engine")

    representative = {}
    for line in Path(args.engine_faults).read_text().splitlines():
        words = line.split()
        if len(words) >= 10 and words[0].isdigit():
            representative[(words[5], words[6])] = int(words[1])

    kept = moved = 0
    lines, transferred = [], []
    for line in Path(args.top_faults).read_text().splitlines():
        words = line.split()
        candidate = (len(words) >= 10 and words[0].isdigit() and words[0] == words[1]
                     and words[2] != "UD" and words[9] != "capture")
        match = re.match(r"u_engine(\d)/(.*)", words[5]) if candidate else None
        if match:
            engine, pin = int(match.group(1)), match.group(2)
            root = representative.get((pin, words[6]))
            if root is None:
                fail(f"no engine fault {pin} {words[6]} for {words[5]}")
            if root in engine_chain:
                reason, detail = engine_chain[root]
                transferred.append(f"{words[0]} {reason} {detail_in_top(reason, detail, engine)}")
                words[9] = "capture"
                lines.append(" ".join(words))
                moved += 1
                continue
            kept += 1
        lines.append(line)

    Path(args.candidates).write_text("\n".join(lines) + "\n")
    Path(args.transferred).write_text(
        "# Generated by atpg/chain_transfer.py from the engine's chain test run, do not edit\n"
        + "\n".join(transferred) + "\n")
    print(f"chain_transfer.py: streams equal in {vectors} vectors ({compared} values), "
          f"{moved} engine faults carried over, {kept} engine candidates left to the flat run")


def merge(args):
    own, end = read_chain(args.top_chain, "rosebud_das")
    carried = {}
    for line in Path(args.transferred).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        carried[int(words[0])] = (words[1], words[2])
    both = set(own) & set(carried)
    if both:
        fail(f"{len(both)} faults both carried over and simulated, e.g. {min(both)}")
    joined = {**own, **carried}
    simulated = int(end[0]) + len(carried)
    text = ["chain 1 rosebud_das",
            "# Generated by atpg/chain_transfer.py: the flat run's detections and the engine run's carried over"]
    text += [f"{fault} {reason} {detail}" for fault, (reason, detail) in sorted(joined.items())]
    text.append(f"end {simulated} {len(joined)}")
    Path(args.output).write_text("\n".join(text) + "\n")
    print(f"chain_transfer.py: {len(own)} flat and {len(carried)} carried detections, {len(joined)} in all")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("split")
    first.add_argument("--engine-vectors", required=True)
    first.add_argument("--top-vectors", required=True)
    first.add_argument("--engine-faults", required=True)
    first.add_argument("--engine-chain", required=True)
    first.add_argument("--top-faults", required=True)
    first.add_argument("--candidates", required=True)
    first.add_argument("--transferred", required=True)
    second = commands.add_parser("merge")
    second.add_argument("--top-chain", required=True)
    second.add_argument("--transferred", required=True)
    second.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    split(args) if args.command == "split" else merge(args)


if __name__ == "__main__":
    main()
