#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# chain_cases.py
# Known-answer and bad cases of the chain fault simulator
# ---------------------------------------------------------------------------
"""Run the chain fault simulator on a hand-made five-flop model and on
spoiled copies of its chain patterns, and fail unless every case gives its
known answer. With --level, --model and --stil it also flips one expected
bit of a level's committed chain patterns and requires the good-machine
check to reject them."""

import argparse
import re
import subprocess
import sys
from pathlib import Path
from types import SimpleNamespace

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent / "scripts"))

import scan_patterns                                   # noqa: E402

# ---------------------------------------------------------------------------
# Hand-made model
# ---------------------------------------------------------------------------

TYPES = """\
type buf comb 1 A 1 X 2
type inv comb 1 A 1 Y 1
type and2 comb 2 A B 1 X 8
type or2 comb 2 A B 1 X e
type xor2 comb 2 A B 1 X 6
type tielo comb 0 1 L_LO 0
type sdff flop 5 CLK D RESET_B SCD SCE 1 Q clock CLK clear RESET_B 0 preset - 0 next ca outputs IQ
type cgate gate 3 GATE SCE CLK 1 GCLK clock CLK enable e
"""

NETS = ["clk_core", "rst_core_n", "scan_en", "scan_mode", "scan_in[0]", "scan_in[1]", "in_a",
        "scan_out[0]", "scan_out[1]", "out_y", "clk_buf", "clk_f1", "gclk", "rstb", "se", "q0", "q0b",
        "q1", "q2", "q3", "q3n", "q4", "en_func", "d0", "lo", "d2"]

PORTS = [("in", "clk_core", "clock"), ("in", "rst_core_n", "reset"), ("in", "scan_en", "scan_en"),
         ("in", "scan_mode", "scan_mode"), ("in", "scan_in[0]", "scan_in"), ("in", "scan_in[1]", "scan_in"),
         ("in", "in_a", "func"), ("out", "scan_out[0]", "scan_out"), ("out", "scan_out[1]", "scan_out"),
         ("out", "out_y", "func")]

# name, type, kind, nets of the inputs then the outputs
CELLS = [
    ("cb0", "buf", "clock", ["clk_core", "clk_buf"]),
    ("cb1", "buf", "clock", ["clk_buf", "clk_f1"]),
    ("g0", "cgate", "clock", ["en_func", "scan_mode", "clk_buf", "gclk"]),
    ("r0", "or2", "test", ["rst_core_n", "scan_mode", "rstb"]),
    ("sb", "buf", "test", ["scan_en", "se"]),
    ("f0", "sdff", "logic", ["clk_buf", "d0", "rstb", "scan_in[0]", "se", "q0"]),
    ("b0", "buf", "logic", ["q0", "q0b"]),
    ("f1", "sdff", "logic", ["clk_f1", "q0b", "rstb", "q0b", "se", "q1"]),
    ("f2", "sdff", "logic", ["clk_buf", "d2", "rstb", "q1", "se", "q2"]),
    ("ob0", "buf", "logic", ["q2", "scan_out[0]"]),
    ("f3", "sdff", "logic", ["gclk", "lo", "rstb", "scan_in[1]", "se", "q3"]),
    ("i3", "inv", "logic", ["q3", "q3n"]),
    ("f4", "sdff", "logic", ["gclk", "q3n", "rstb", "q3n", "se", "q4"]),
    ("ob1", "buf", "logic", ["q4", "scan_out[1]"]),
    ("a0", "and2", "logic", ["in_a", "q1", "en_func"]),
    ("x0", "xor2", "logic", ["q2", "in_a", "d0"]),
    ("t0", "tielo", "tie", ["lo"]),
    ("a1", "and2", "logic", ["q1", "q4", "d2"]),
    ("oy", "buf", "logic", ["q3", "out_y"]),
]

CHAINS = [("scan_in[0]", "scan_out[0]", [("f0", False), ("f1", False), ("f2", False)], False),
          ("scan_in[1]", "scan_out[1]", [("f3", False), ("f4", True)], False)]


def model_text():
    net = {name: index for index, name in enumerate(NETS)}
    lines = ["model 1 tiny"] + TYPES.splitlines()
    lines += [f"net {index} {name}" for index, name in enumerate(NETS)]
    lines += [f"port {direction} {name} {net[name]} {role}" for direction, name, role in PORTS]
    for index, (name, cell, kind, pins) in enumerate(CELLS):
        lines.append(f"inst {index} {cell} {kind} tiny/{name} {name} " + " ".join(str(net[pin]) for pin in pins))
    instance = {name: index for index, (name, _, _, _) in enumerate(CELLS)}
    for index, (scan_in, scan_out, links, inverted) in enumerate(CHAINS):
        lines.append(f"chain {index} {scan_in} {scan_out} clk_core {len(links)} {int(inverted)}")
        parity = False
        for name, link_inverted in links:
            parity ^= link_inverted
            lines.append(f"link {instance[name]} {int(parity)}")
    lines.append("end")
    return "\n".join(lines) + "\n"


def fault_id(cell, pin, value):
    """Fault id of a pin of the hand-made model: 2 * global pin + value."""
    first = 0
    for name, kind, _, pins in CELLS:
        header = next(line for line in TYPES.splitlines() if line.split()[1] == kind)
        words = header.split()
        inputs = words[4:4 + int(words[3])]
        outputs = words[5 + len(inputs):5 + len(inputs) + int(words[4 + len(inputs)])]
        if name == cell:
            return 2 * (first + (inputs + outputs).index(pin)) + value
        first += len(pins)
    raise KeyError(cell)


def stil_text(folder):
    inputs = [name for direction, name, _ in PORTS if direction == "in"]
    outputs = [name for direction, name, _ in PORTS if direction == "out"]
    module = SimpleNamespace(name="tiny", bits=lambda direction: inputs if direction == "input" else outputs)
    chains = []
    for index, (_, _, links, inverted) in enumerate(CHAINS):
        parity = inverted
        for _, link_inverted in links:
            parity ^= link_inverted
        chains.append(SimpleNamespace(index=index, cells=links, inverted=parity, clock="clk_core"))
    model = folder / "tiny_model.txt"
    args = SimpleNamespace(clocks=["clk_core"], resets=["rst_core_n"], output=folder / "tiny.stil",
                           netlist=str(model), partition=None, log="hand-made chain lengths",
                           sdc="hand-made shift mode")
    level = SimpleNamespace(module=module, chains=chains)
    return scan_patterns.stil(args, level, 40.0, {"scan_en": 1, "scan_mode": 1}) + "\n"


# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

def run(command, log):
    with open(log, "w") as stream:
        result = subprocess.run([str(word) for word in command], stdout=stream, stderr=subprocess.STDOUT)
    return result.returncode, Path(log).read_text()


def detected(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split()[:2] != ["chain", "1"] or not lines[-1].startswith("end "):
        raise ValueError(f"{path} is not a complete chain result")
    return {int(line.split()[0]): line.split()[1:] for line in lines[1:-1]}, lines[-1]


def flip_one(text):
    """The first compared scan-out bit, turned over."""
    match = re.search(r"so = [LHX]*[LH]", text)
    if not match:
        raise ValueError("no compared scan-out bit to flip")
    end = match.end() - 1
    return text[:end] + ("H" if text[end] == "L" else "L") + text[end + 1:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bin", required=True, type=Path, help="the chainsim binary")
    parser.add_argument("--work", required=True, type=Path, help="folder for the cases")
    parser.add_argument("--level", help="a level whose committed patterns are spoiled as well")
    parser.add_argument("--model", type=Path)
    parser.add_argument("--stil", type=Path)
    args = parser.parse_args()
    if not args.bin.is_file():
        sys.exit(f"chain_cases.py: no simulator {args.bin}")
    work = args.work
    work.mkdir(parents=True, exist_ok=True)
    vectors_tool = HERE / "chain_vectors.py"
    failures = []

    def expect(condition, name, log):
        print(f"{'pass' if condition else 'FAIL'} {name}")
        if not condition:
            failures.append(name)
            print("    " + "\n    ".join(Path(log).read_text().splitlines()[-5:]))

    model = work / "tiny_model.txt"
    model.write_text(model_text())
    (work / "tiny.stil").write_text(stil_text(work))
    (work / "tiny_flipped.stil").write_text(flip_one((work / "tiny.stil").read_text()))

    # Good patterns: every fault of the model on 1 and 3 threads
    code, _ = run([sys.executable, vectors_tool, "tiny", "--stil", work / "tiny.stil", "--model", model,
                   "-o", work / "tiny_vectors.txt"], work / "tiny_vectors.log")
    expect(code == 0, "tiny: cycle list written", work / "tiny_vectors.log")
    results = []
    for threads in (1, 3):
        output = work / f"tiny_detected_{threads}.txt"
        code, _ = run([args.bin, model, work / "tiny_vectors.txt", "--threads", threads, "-o", output],
                      work / f"tiny_chainsim_{threads}.log")
        expect(code == 0, f"tiny: fault simulation on {threads} threads", work / f"tiny_chainsim_{threads}.log")
        results.append(output.read_text() if code == 0 else None)
    expect(results[0] is not None and results[0] == results[1], "tiny: same result on 1 and 3 threads",
           work / "tiny_chainsim_3.log")

    if results[0] is not None:
        found, _ = detected(work / "tiny_detected_1.txt")
        log = work / "tiny_chainsim_1.log"
        for cell, pin in (("cb1", "X"), ("cb1", "A"), ("f1", "CLK")):
            answer = found.get(fault_id(cell, pin, 0), [])
            expect(answer[:1] == ["power-up"] and answer[1].startswith("f1,"),
                   f"tiny: dead clock {cell}/{pin} SA0 detected by power-up of f1 ({' '.join(answer) or 'not detected'})",
                   log)
        for cell, pin, value in (("b0", "X", 0), ("b0", "X", 1), ("f1", "SCD", 1), ("i3", "Y", 0), ("sb", "X", 0),
                                 ("ob1", "A", 1), ("r0", "X", 0)):
            answer = found.get(fault_id(cell, pin, value), [])
            expect(answer[:1] == ["chain"], f"tiny: {cell}/{pin} SA{value} detected by the chain test "
                   f"({' '.join(answer) or 'not detected'})", log)
        for cell, pin, value in (("g0", "GATE", 0), ("g0", "GATE", 1), ("sb", "X", 1), ("r0", "X", 1),
                                 ("x0", "X", 0), ("a1", "B", 1), ("oy", "X", 0), ("t0", "L_LO", 1)):
            answer = found.get(fault_id(cell, pin, value))
            expect(answer is None, f"tiny: {cell}/{pin} SA{value} not detected ({' '.join(answer or [])})", log)

    # One expected bit turned over
    code, _ = run([sys.executable, vectors_tool, "tiny", "--stil", work / "tiny_flipped.stil", "--model", model,
                   "-o", work / "tiny_flipped_vectors.txt"], work / "tiny_flipped_vectors.log")
    code, text = run([args.bin, model, work / "tiny_flipped_vectors.txt", "--good", "-o", work / "tiny_flipped.txt"],
                     work / "tiny_flipped.log")
    expect(code != 0 and "good machine disagrees" in text, "tiny: flipped expected bit rejected",
           work / "tiny_flipped.log")

    if args.level:
        if not args.model or not args.stil:
            sys.exit("chain_cases.py: --level needs --model and --stil")
        flipped = work / f"{args.level}_flipped.stil"
        flipped.write_text(flip_one(args.stil.read_text()))
        vectors = work / f"{args.level}_flipped_vectors.txt"
        code, _ = run([sys.executable, vectors_tool, args.level, "--stil", flipped, "--model", args.model,
                       "-o", vectors], work / f"{args.level}_flipped_vectors.log")
        expect(code == 0, f"{args.level}: cycle list of the flipped patterns written",
               work / f"{args.level}_flipped_vectors.log")
        code, text = run([args.bin, args.model, vectors, "--good", "-o", work / f"{args.level}_flipped.txt"],
                         work / f"{args.level}_flipped.log")
        expect(code != 0 and "good machine disagrees" in text, f"{args.level}: flipped expected bit rejected",
               work / f"{args.level}_flipped.log")

    if failures:
        sys.exit(f"chain_cases.py: {len(failures)} cases failed")
    print("chain_cases.py: every case gave its known answer")


if __name__ == "__main__":
    main()
