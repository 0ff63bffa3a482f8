#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# stil.py
# Stuck-at capture patterns of one level as STIL
# ---------------------------------------------------------------------------
"""Write the pattern generator's capture patterns of one level as STIL 1.0.
Signals, groups and the waveform table come from the level's chain integrity
file, the chains and their cells from the gate model, which must agree with
that file cell for cell."""

import argparse
import hashlib
import re
import subprocess
import sys
from pathlib import Path

# Bytes of a load_unload call beyond its data: the name and punctuation of
# one scan-in and one scan-out assignment of each chain
CHAIN_OVERHEAD = 24
PATTERN_OVERHEAD = 256


def fail(message):
    sys.exit(f"stil.py: {message}")


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()[:16]


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short=7", "HEAD"], capture_output=True, text=True,
                              check=True).stdout.strip()
        changes = subprocess.run(["git", "status", "--porcelain", "--", "atpg", "scripts"],
                                 capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        fail("git can't name the commit of this tree")
    return head + (" with uncommitted changes" if changes else "")


def quoted(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f'"{name}"'


def repeat(values):
    if len(values) > 8 and len(set(values)) == 1:
        return f"\\r{len(values)} {values[0]}"
    return values


# ---------------------------------------------------------------------------
# Gate model
# ---------------------------------------------------------------------------

class Chain:
    def __init__(self, index, scan_in, scan_out, clock, count, inverted):
        self.index = index
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.clock = clock
        self.count = count
        self.out_inverted = inverted
        self.cells = []                             # (instance name, inverted from scan-in)


def read_model(path, level):
    if not Path(path).is_file():
        fail(f"no model {path}")
    names = {}
    chains = []
    netlists = []
    inputs, outputs = [], []
    header = None
    ended = False
    with open(path) as model:
        for number, line in enumerate(model, 1):
            if line.startswith("# netlist "):
                netlists.append(line[len("# netlist "):].split(",")[0].strip())
                continue
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split()
            key = words[0]
            if key == "model":
                header = words
            elif key == "inst":
                names[int(words[1])] = words[5]
            elif key == "port":
                (inputs if words[1] == "in" else outputs).append((words[2], words[4]))
            elif key == "chain":
                chains.append(Chain(int(words[1]), words[2], words[3], words[4], int(words[5]), words[6] == "1"))
            elif key == "link":
                if not chains:
                    fail(f"{path}:{number}: link before any chain")
                chains[-1].cells.append((int(words[1]), words[2] == "1"))
            elif key == "end":
                ended = True
                break
            elif key not in ("type", "net", "const"):
                fail(f"{path}:{number}: unknown line {key}")
    if not header or header[1] != "1" or header[2] != level:
        fail(f"{path} is no version 1 model of {level}")
    if not ended:
        fail(f"{path} has no end line")
    if not chains:
        fail(f"{path} holds no chain")
    for chain in chains:
        if len(chain.cells) != chain.count:
            fail(f"{path}: chain {chain.index} lists {len(chain.cells)} links of {chain.count}")
        chain.cells = [(names[instance], inverted) for instance, inverted in chain.cells]
    return chains, netlists, inputs, outputs


# ---------------------------------------------------------------------------
# Chain integrity file
# ---------------------------------------------------------------------------

def block(text, keyword, path):
    start = re.search(r"^" + keyword + r"\b[^{]*\{", text, re.M)
    if not start:
        fail(f"{path} has no {keyword} block")
    depth, end = 1, start.end()
    while depth and end < len(text):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        end += 1
    return text[start.start():end]


def read_chain_file(path):
    if not Path(path).is_file():
        fail(f"no chain integrity file {path}")
    text = Path(path).read_text()
    parts = {keyword: block(text, keyword, path)
             for keyword in ("Signals", "SignalGroups", "Timing", "MacroDefs", "ScanStructures")}

    signals = re.findall(r'^\s*"?([^"\s]+)"?\s+(In|Out);', parts["Signals"], re.M)
    groups = {}
    for name, members in re.findall(r"^\s*(\w+)\s*=\s*'([^']*)';", parts["SignalGroups"], re.M):
        groups[name] = [member.strip().strip('"') for member in members.split("+")]
    for needed in ("clocks", "test", "si", "so", "inputs", "outputs"):
        if needed not in groups:
            fail(f"{path} has no signal group {needed}")

    cells = {}
    for name, body in re.findall(r"ScanChain\s+(\w+)\s*\{(.*?)\n\s*\}", parts["ScanStructures"], re.S):
        listed = body.split("ScanCells", 1)[1]
        cells[name] = [(cell, bool(bang)) for bang, cell in re.findall(r'(!\s*)?"([^"]+)"', listed)]

    netlists = re.findall(r"Ann \{\* netlist (\S+ sha256 \w+) \*\}", text)
    table = re.search(r"WaveformTable\s+(\w+)", parts["Timing"])
    if not table:
        fail(f"{path} has no waveform table")
    return parts, signals, groups, cells, netlists, table.group(1)


def timing(text, path):
    """The chain file's table with a third input waveform, N, for inputs that
    the patterns leave free."""
    free, count = re.subn(r"inputs\s*\{\s*01\s*\{\s*'0ns'\s*D/U;\s*\}\s*\}",
                          "inputs  { 01N { '0ns' D/U/N; } }", text)
    if count != 1:
        fail(f"{path}: the inputs' waveform is not the one of the chain files")
    return free


# ---------------------------------------------------------------------------
# Patterns of the generator
# ---------------------------------------------------------------------------

def read_patterns(path, level):
    """One dictionary a pattern: pi, po, load and unload."""
    if not Path(path).is_file():
        fail(f"no pattern file {path}")
    current = None
    with open(path) as patterns:
        first = patterns.readline().split()
        if first[:3] != ["patterns", "1", level] or len(first) < 4:
            fail(f"{path} is no version 1 pattern file of {level}")
        run = first[3]
        for number, line in enumerate(patterns, 2):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key == "pattern":
                if current is not None:
                    fail(f"{path}:{number}: pattern {words[1]} starts before the last one ends")
                current = {"number": int(words[1]), "pi": {}, "po": {}, "load": {}, "unload": {}}
            elif current is None:
                fail(f"{path}:{number}: {key} outside a pattern")
            elif key in ("pi", "po"):
                for word in words[1:]:
                    name, _, value = word.partition("=")
                    current[key][name] = value
            elif key in ("load", "unload"):
                current[key][int(words[1])] = words[2]
            elif key == "end":
                yield run, current
                current = None
            else:
                fail(f"{path}:{number}: unknown line {key}")
    if current is not None:
        fail(f"{path} ends inside pattern {current['number']}")


# ---------------------------------------------------------------------------
# STIL
# ---------------------------------------------------------------------------

def shift_data(chain, longest, load, unload):
    """The scan-in string of one load and the scan-out string of one unload of
    a chain, in shift order, padded to the longest chain. The first bit in
    reaches the flop next to scan-out, and the cell next to scan-out is the
    first to come out."""
    pad = longest - len(chain.cells)
    scan_in = "0" * pad
    if load is None:
        scan_in = "0" * longest
    else:
        scan_in += "".join(str(int(load[link]) ^ inverted)
                           for link, (_, inverted) in reversed(list(enumerate(chain.cells))))
    if unload is None:
        scan_out = "X" * longest
    else:
        flip = {"L": "H", "H": "L", "X": "X"}
        last = chain.cells[-1][1] ^ chain.out_inverted
        scan_out = ""
        for link in reversed(range(len(chain.cells))):
            value = unload[link]
            scan_out += flip[value] if chain.cells[link][1] ^ last else value
        scan_out += "X" * pad
    return scan_in, scan_out


def load_unload(chains, longest, load, unload):
    lines = ["    Call load_unload {"]
    for chain in chains:
        scan_in, scan_out = shift_data(chain, longest, load.get(chain.index) if load else None,
                                       unload.get(chain.index) if unload else None)
        lines.append(f"        {quoted(chain.scan_in)} = {repeat(scan_in)};")
        lines.append(f"        {quoted(chain.scan_out)} = {repeat(scan_out)};")
    lines.append("    }")
    return "\n".join(lines) + "\n"


def capture(pattern, inputs, outputs, clocks, path):
    values = []
    for name in inputs:
        value = pattern["pi"].get(name)
        if value not in ("0", "1", "X"):
            fail(f"{path}: pattern {pattern['number']} gives input {name} no value")
        values.append("N" if value == "X" else value)
    extra = set(pattern["pi"]) - set(inputs)
    if extra:
        fail(f"{path}: pattern {pattern['number']} sets {sorted(extra)[0]}, which is no input of the chain file")
    expected = []
    for name in outputs:
        value = pattern["po"].get(name, "X")
        if value not in ("L", "H", "X"):
            fail(f"{path}: pattern {pattern['number']} expects {value} at {name}")
        expected.append(value)
    return (f"    // pattern {pattern['number']}\n"
            f"    Call capture {{ inputs = {''.join(values)}; outputs = {''.join(expected)}; }}\n")


def check_pattern(pattern, chains, path):
    for chain in chains:
        load, unload = pattern["load"].get(chain.index), pattern["unload"].get(chain.index)
        if load is None or unload is None:
            fail(f"{path}: pattern {pattern['number']} has no load or unload of chain {chain.index}")
        if len(load) != len(chain.cells) or len(unload) != len(chain.cells):
            fail(f"{path}: pattern {pattern['number']}, chain {chain.index}: "
                 f"{len(load)} and {len(unload)} values for {len(chain.cells)} flops")
        if set(load) - set("01") or set(unload) - set("LHX"):
            fail(f"{path}: pattern {pattern['number']}, chain {chain.index}: a value other than 0, 1, L, H, X")


def write(args):
    chains, model_netlists, model_inputs, model_outputs = read_model(args.model, args.level)
    parts, signals, groups, cells, chain_netlists, table = read_chain_file(args.chain_stil)

    # The model against the chain file
    if sorted(model_netlists) != sorted(chain_netlists):
        fail(f"the model was made from {', '.join(model_netlists)} and {args.chain_stil} "
             f"from {', '.join(chain_netlists)}")
    for netlist in args.netlist or []:
        line = f"{netlist} sha256 {digest(netlist)}"
        if line not in model_netlists:
            fail(f"{netlist} is not the netlist that the model was made from")
    if len(cells) != len(chains):
        fail(f"{args.chain_stil} has {len(cells)} chains and the model {len(chains)}")
    for chain in chains:
        listed = cells.get(f"chain{chain.index}")
        if listed is None:
            fail(f"{args.chain_stil} has no chain{chain.index}")
        parity = [inverted for _, inverted in chain.cells]
        steps = [inverted ^ (parity[position - 1] if position else False)
                 for position, inverted in enumerate(parity)]
        if [name for name, _ in listed] != [name for name, _ in chain.cells] or \
                [inverted for _, inverted in listed] != steps:
            fail(f"chain {chain.index} of the model differs from {args.chain_stil}")
        if groups["si"][chain.index] != chain.scan_in or groups["so"][chain.index] != chain.scan_out:
            fail(f"chain {chain.index} runs from other ports in {args.chain_stil}")
    names = {name for name, _ in signals}
    for name, _ in model_inputs + model_outputs:
        if name not in names:
            fail(f"port {name} of the model is no signal of {args.chain_stil}")

    longest = max(len(chain.cells) for chain in chains)
    inputs, outputs, clocks = groups["inputs"], groups["outputs"], groups["clocks"]
    budget = 2 * len(chains) * (longest + CHAIN_OVERHEAD) + 2 * len(signals) + PATTERN_OVERHEAD
    scratch = args.output.with_name(args.output.name + ".tmp")

    with open(scratch, "w") as stil:
        stil.write("\n".join([
            "STIL 1.0;",
            "",
            "// " + "-" * 75,
            f"// {args.output.name}",
            f"// Stuck-at scan patterns of {args.level}",
            "// " + "-" * 75,
            "",
            "Header {",
            f'    Title "{args.level} stuck-at scan patterns";',
            '    Source "atpg/stil.py";',
            "    History {",
            "        Ann {* Generated by atpg/stil.py from the pattern generator's patterns, do not edit *}",
        ] + [f"        Ann {{* netlist {line} *}}" for line in model_netlists] + [
            f"        Ann {{* model {args.model} sha256 {digest(args.model)} *}}",
            f"        Ann {{* patterns {args.patterns} sha256 {digest(args.patterns)} *}}",
            f"        Ann {{* chains and waveforms from {args.chain_stil} sha256 {digest(args.chain_stil)} *}}",
            f"        Ann {{* commit {commit()} *}}",
            "    }",
            "}",
            "",
            f"// {len(chains)} chains of up to {longest} flops. A load_unload call gives each chain its",
            "// scan-in and scan-out data in shift order, padded to the longest chain: the",
            "// first bit shifted in ends next to scan-out, and the first bit strobed is",
            "// the cell next to scan-out. The capture procedure applies every input but",
            "// the clocks, strobes every output and pulses the clocks once. An input at N",
            "// is free; the expected values hold whatever it is driven to.",
            "",
            parts["Signals"],
            "",
            parts["SignalGroups"],
            "",
            "ScanStructures {",
        ]) + "\n")
        for chain in chains:
            inverted = chain.cells[-1][1] ^ chain.out_inverted
            stil.write("\n".join([
                f"    ScanChain chain{chain.index} {{",
                f"        ScanLength {len(chain.cells)};",
                f"        ScanIn {quoted(chain.scan_in)};",
                f"        ScanOut {quoted(chain.scan_out)};",
                f"        ScanInversion {int(inverted)};",
                f"        ScanMasterClock {chain.clock};",
                "        ScanCells",
            ]) + "\n")
            previous = False
            for position, (name, parity) in enumerate(chain.cells):
                end = ";" if position + 1 == len(chain.cells) else ""
                stil.write(f"            {'! ' if parity != previous else ''}\"{name}\"{end}\n")
                previous = parity
            stil.write("    }\n")
        setup = re.search(r"V\s*\{(.*?)\}", parts["MacroDefs"], re.S)
        if not setup:
            fail(f"{args.chain_stil} has no test_setup vector")
        static = [line.strip() for line in setup.group(1).strip().splitlines()]
        stil.write("\n".join([
            "}",
            "",
            timing(parts["Timing"], args.chain_stil),
            "",
            "PatternBurst stuck_at {",
            "    PatList { stuck_at; }",
            "}",
            "",
            "PatternExec {",
            "    PatternBurst stuck_at;",
            "}",
            "",
            "Procedures {",
            "    load_unload {",
            f"        W {table};",
            "        V {",
        ] + [f"            {line}" for line in static] + [
            "        }",
            "        Shift {",
            f"            V {{ clocks = {'P' * len(clocks)}; si = {'#' * len(chains)}; so = {'#' * len(chains)}; }}",
            "        }",
            "    }",
            "    capture {",
            f"        W {table};",
            f"        V {{ clocks = {'P' * len(clocks)}; inputs = {'#' * len(inputs)}; outputs = {'#' * len(outputs)}; }}",
            "    }",
            "}",
            "",
            parts["MacroDefs"],
            "",
            "Pattern stuck_at {",
            f"    W {table};",
            "    Macro test_setup;",
            "",
        ]) + "\n")

        # Each unload overlaps the next load
        head = stil.tell()
        count = 0
        previous = None
        for run, pattern in read_patterns(args.patterns, args.level):
            if pattern["number"] != count:
                fail(f"{args.patterns}: pattern {pattern['number']} where {count} is due")
            check_pattern(pattern, chains, args.patterns)
            stil.write(load_unload(chains, longest, pattern["load"], previous and previous["unload"]))
            stil.write(capture(pattern, inputs, outputs, clocks, args.patterns))
            previous = pattern
            count += 1
        if not count:
            fail(f"{args.patterns} holds no pattern")
        stil.write(load_unload(chains, longest, None, previous["unload"]))
        size = stil.tell() - head
        stil.write("}\n")

    per_pattern = size / count
    if per_pattern > budget:
        scratch.unlink()
        fail(f"{per_pattern:.0f} bytes a pattern, over the budget of {budget}")
    total = scratch.stat().st_size
    if args.max_bytes is not None and total > args.max_bytes:
        scratch.unlink()
        fail(f"{total} bytes in {count} patterns, over the file budget of {args.max_bytes}")
    scratch.replace(args.output)
    print(f"stil.py: {args.output}: {count} {run} patterns, {len(chains)} chains of up to {longest} flops, "
          f"{per_pattern:.0f} bytes a pattern (budget {budget}), {total} bytes"
          + (f" (file budget {args.max_bytes})" if args.max_bytes is not None else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("--patterns", required=True, help="the pattern generator's patterns")
    parser.add_argument("--model", required=True, help="the gate model the patterns were made on")
    parser.add_argument("--chain-stil", required=True, help="the level's chain integrity file")
    parser.add_argument("--netlist", nargs="+", help="routed netlists that must be those of the model")
    parser.add_argument("--max-bytes", type=int, help="largest file allowed")
    parser.add_argument("-o", "--output", type=Path, required=True)
    args = parser.parse_args()
    args.output.parent.mkdir(parents=True, exist_ok=True)
    write(args)


if __name__ == "__main__":
    main()
