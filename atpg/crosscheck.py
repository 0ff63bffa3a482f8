#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# crosscheck.py
# Planted stuck-at faults against the gate-level simulator
# ---------------------------------------------------------------------------
"""Run every fault of a planted netlist (atpg/plant.py) in the simulator with
the patterns that give it its class, and compare detected or not with the
pattern generator's verdict. DT-chain faults run the chain integrity STIL
serially with the functional inputs unknown; a fault flagged power-up runs
it twice, with its labelled cell powered up at 0 and at 1 and every other
flop unknown. DT faults run the capture patterns with parallel load and
unload. UD, AU and ND faults run both and must stay undetected. The
simulator commands come from the caller, one for each bench; this script
adds only the benches' own plusargs."""

import argparse
import concurrent.futures
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent / "scripts"))
sys.path.insert(0, str(HERE))

from scan_bench import EVENTS, Patterns, StilError, ports, statements, tokens, unquote  # noqa: E402

VERDICT = re.compile(r"^PLANT (DETECTED|UNDETECTED) (.*)$", re.M)
NO_FAULT = -1


class CheckError(Exception):
    pass


# ---------------------------------------------------------------------------
# Ports and flops
# ---------------------------------------------------------------------------

def port_bits(port_list):
    """Input and output bit names in declaration order, and the DUT's
    connections to the bench's stimulus and response vectors."""
    inputs, outputs, connections = [], [], []
    for direction, name, width in port_list:
        names = [f"{name}[{bit}]" for bit in range(width)] if width > 1 else [name]
        order = inputs if direction == "input" else outputs
        vector = "stimulus" if direction == "input" else "response"
        first = len(order)
        order += names
        selected = [f"{vector}[{first + bit}]" for bit in reversed(range(width))]
        connections.append(f"    .{name:<16}({selected[0] if width == 1 else '{' + ', '.join(selected) + '}'})")
    return inputs, outputs, connections


def scan_cells(stil):
    """Cells of each chain from the STIL's ScanStructures, scan-in side first."""
    top = statements(tokens(Path(stil).read_text()))
    chains = []
    for words, block in top:
        if words and words[0] == "ScanStructures":
            for chain, fields in block:
                values = {field[0]: field[1:] for field, _ in fields}
                cells = [unquote(word) for word in values.get("ScanCells", []) if word != "!"]
                if len(cells) != int(values["ScanLength"][0]):
                    raise CheckError(f"{stil}: {chain[1]} lists {len(cells)} cells")
                chains.append((int(re.search(r"\d+$", chain[1]).group()), cells))
    if not chains:
        raise CheckError(f"{stil} has no ScanStructures")
    chains.sort()
    if [index for index, _ in chains] != list(range(len(chains))):
        raise CheckError(f"{stil}: the chains are not numbered 0 to {len(chains) - 1}")
    return [cells for _, cells in chains]


def flop_path(cell):
    """Hierarchical name of a flop below the DUT. The engines' cells carry
    their instance name (u_engine2/...); the top's own names can hold a
    slash of their own."""
    found = re.match(r"(u_engine\d+)/(.*)$", cell)
    scope, name = found.groups() if found else ("", cell)
    return "dut." + (scope + "." if scope else "") + "\\" + name + " "


LOAD_TASK = [
    "  // Parallel load through the flops' own load multiplexers (atpg/plant.py);",
    "  // the clock tree and the scan path play no part.",
    "  task load_flops(input logic [FLOPS-1:0] state);",
    "    plant::load_state = state;",
    "    plant::load_clock = 1'b0;",
    "    plant::loading    = 1'b1;",
    "    #1 plant::load_clock = 1'b1;",
    "    #1 plant::loading    = 1'b0;",
    "    plant::load_clock = 1'b0;",
    "  endtask",
    "",
]


def power_up_task(labels, flops):
    """Power-up state of one labelled cell, by its place in labels, the others
    left unknown: a flop's mux output, or a clock gate's latch input, is
    forced while its own clock pin pulses or its latch opens. A forced net
    slows the simulator on every step, so only the labelled cells are."""
    forces, releases = [], []
    for number, cell in enumerate(labels):
        path = flop_path(cell)
        if cell in flops:
            path += ".flop"
            data, clock = "int_fwire_d", "delayed_CLK"
        else:
            data, clock = "int_fwire_test", "int_fwire_clk"
        forces.append(f"      {number}: begin force {path}.{data} = power_value; force {path}.{clock} = load_clock; end")
        releases.append(f"      {number}: begin release {path}.{clock}; release {path}.{data}; end")
    return (["  logic load_clock;", "", "  task power_up();", "    load_clock = 1'b0;", "    case (power_flop)"] + forces
            + ["      default: $fatal(1, \"no cell %0d to power up\", power_flop);", "    endcase",
               "    #1 load_clock = 1'b1;", "    #1;", "    case (power_flop)", "      default: ;"]
            + releases + ["    endcase", "  endtask", ""])


def read_flops(path, level):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split() != ["flops", "1", level]:
        raise CheckError(f"{path} does not begin with 'flops 1 {level}'")
    index = {}
    for text in lines[1:]:
        number, name = text.split(" ", 1)
        if int(number) != len(index):
            raise CheckError(f"{path}: flop {number} out of order")
        index[name] = int(number)
    return index


def header(title):
    return ["// " + "=" * 77, f"// plant_tb.sv               {title}", "// " + "=" * 77,
            "// Generated by atpg/crosscheck.py", "", "`timescale 1ns/1ps", "", "module plant_tb;", ""]


def dut(top, port_list):
    _, _, connections = port_bits(port_list)
    return [f"  {top} dut ("] + [",\n".join(connections)] + ["  );", ""]


def words(bits, width):
    digits = (width + 3) // 4
    return f"{bits:0{digits}x}\n"


# ---------------------------------------------------------------------------
# Chain bench: the chain integrity STIL, serially
# ---------------------------------------------------------------------------

def chain_bench(top, port_list, stil, labels, flop_index, folder):
    patterns = Patterns(stil)
    inputs, outputs, _ = port_bits(port_list)
    if set(inputs) | set(outputs) != set(patterns.signals):
        raise CheckError(f"the ports of {top} and the signals of {stil} differ")
    if "held" not in patterns.groups:
        raise CheckError(f"{stil} has no group held")
    held = set(patterns.groups["held"])

    times = sorted({time for waveform in patterns.waveforms.values() for events in waveform.values()
                    for time, _ in events})
    drive = {time: [] for time in times}
    check = {time: [] for time in times}
    compares = 0
    for _, _, state in patterns.vectors:
        for time in times:
            drive[time].append([0, 0])
            check[time].append([0, 0])
        for index, name in enumerate(inputs):
            if name in held:
                continue
            for time, event in patterns.waveforms[name][state[name]]:
                drive[time][-1][0] |= 1 << index
                drive[time][-1][1] |= int(EVENTS[event]) << index
        for index, name in enumerate(outputs):
            for time, event in patterns.waveforms[name].get(state[name], []):
                if EVENTS[event] is not None:
                    check[time][-1][0] |= 1 << index
                    check[time][-1][1] |= int(EVENTS[event]) << index
                    compares += 1
    for slot, time in enumerate(times):
        (folder / f"chain_drive_{slot}.mem").write_text(
            "".join(words(mask << len(inputs) | value, 2 * len(inputs)) for mask, value in drive[time]))
        (folder / f"chain_check_{slot}.mem").write_text(
            "".join(words(mask << len(outputs) | value, 2 * len(outputs)) for mask, value in check[time]))

    pattern_of = [patterns.burst.index(pattern) for pattern, _, _ in patterns.vectors]
    cycle_of = [cycle for _, cycle, _ in patterns.vectors]
    lines = header(f"Chain test of {top}, functional inputs unknown") + [
        f"  localparam int INPUTS   = {len(inputs)};",
        f"  localparam int OUTPUTS  = {len(outputs)};",
        f"  localparam int VECTORS  = {len(patterns.vectors)};",
        f"  localparam int FLOPS    = {len(flop_index)};",
        f"  localparam real PERIOD  = {patterns.period:g};",
        "",
        "  logic [INPUTS-1:0]  stimulus = 'x;",
        "  wire  [OUTPUTS-1:0] response;",
        "  int                 power_flop;",
        "  logic               power_value;",
        "",
        "  string pattern_name [" + str(len(patterns.burst)) + "] = '{"
        + ", ".join(f'"{name}"' for name in patterns.burst) + "};",
        "  string output_name [OUTPUTS] = '{" + ", ".join(f'"{name}"' for name in outputs) + "};",
        "  int pattern_of [VECTORS] = '{" + ", ".join(map(str, pattern_of)) + "};",
        "  int cycle_of [VECTORS] = '{" + ", ".join(map(str, cycle_of)) + "};",
        "",
    ]
    for slot in range(len(times)):
        lines += [f"  logic [2*INPUTS-1:0]  drive_{slot} [VECTORS];", f"  logic [2*OUTPUTS-1:0] check_{slot} [VECTORS];"]
    lines += [""] + dut(top, port_list) + power_up_task(labels, set(flop_index)) + [
        "  int compared = 0;",
        "  int unknown  = 0;",
        "",
        "  task automatic apply(input logic [2*INPUTS-1:0] word);",
        "    for (int i = 0; i < INPUTS; i++)",
        "      if (word[INPUTS + i]) stimulus[i] = word[i];",
        "  endtask",
        "",
        "  // A strobe detects where the output is known and differs; an unknown",
        "  // output where a value is expected is counted apart.",
        "  task automatic strobe(input logic [2*OUTPUTS-1:0] word, input int vector);",
        "    for (int i = 0; i < OUTPUTS; i++) begin",
        "      if (!word[OUTPUTS + i]) continue;",
        "      compared++;",
        "      if (response[i] !== 1'b0 && response[i] !== 1'b1) unknown++;",
        "      else if (response[i] !== word[i]) begin",
        '        $display("PLANT DETECTED vector %0d (%s cycle %0d) %s: expected %b, got %b", vector,',
        "                 pattern_name[pattern_of[vector]], cycle_of[vector], output_name[i], word[i], response[i]);",
        "        $finish;",
        "      end",
        "    end",
        "  endtask",
        "",
        "  initial begin",
    ]
    for slot in range(len(times)):
        lines += [f'    $readmemh("{(folder / f"chain_drive_{slot}.mem").resolve()}", drive_{slot});',
                  f'    $readmemh("{(folder / f"chain_check_{slot}.mem").resolve()}", check_{slot});']
    lines += [
        "",
        "    // Power-up state of one flop, the others unknown. The first vector's",
        "    // inputs go first, so that the flop's clear is released.",
        '    if ($value$plusargs("plant_flop=%d", power_flop)) begin',
        '      if (!$value$plusargs("plant_powerup=%b", power_value)) $fatal(1, "plant_flop without plant_powerup");',
        "      apply(drive_0[0]);",
        "      #1 power_up();",
        "    end",
        "",
        "    for (int vector = 0; vector < VECTORS; vector++) begin",
    ]
    previous = 0.0
    for slot, time in enumerate(times):
        if time > previous:
            lines.append(f"      #({time - previous:g});")
        lines += [f"      strobe(check_{slot}[vector], vector);", f"      apply(drive_{slot}[vector]);"]
        previous = time
    lines += [
        f"      #(PERIOD - {previous:g});",
        "    end",
        '    $display("PLANT UNDETECTED %0d values compared, %0d unknown", compared, unknown);',
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    (folder / "chain_tb.sv").write_text("\n".join(lines) + "\n")
    return len(patterns.vectors), compares


# ---------------------------------------------------------------------------
# Capture bench: the capture patterns, loaded and unloaded in parallel
# ---------------------------------------------------------------------------

def read_patterns(path, level):
    """Patterns in file order, each closed by its own end line."""
    lines = Path(path).read_text().splitlines()
    first = lines[0].split() if lines else []
    if first[:3] != ["patterns", "1", level] or len(first) != 4:
        raise CheckError(f"{path} does not begin with 'patterns 1 {level} RUN'")
    patterns, current = [], None
    for number, text in enumerate(lines[1:], 2):
        text = text.split("#", 1)[0].strip()
        if not text:
            continue
        fields = text.split()
        if fields[0] == "pattern" and len(fields) == 2 and current is None:
            current = {"number": int(fields[1]), "pi": {}, "po": {}, "load": {}, "unload": {}}
        elif fields[0] in ("pi", "po") and current is not None:
            for item in fields[1:]:
                name, _, value = item.partition("=")
                if value not in ("0", "1", "X", "L", "H"):
                    raise CheckError(f"{path} line {number}: value {item}")
                current[fields[0]][name] = value
        elif fields[0] in ("load", "unload") and len(fields) == 3 and current is not None:
            current[fields[0]][int(fields[1])] = fields[2]
        elif fields[0] == "end" and len(fields) == 1 and current is not None:
            patterns.append(current)
            current = None
        else:
            raise CheckError(f"{path} line {number}: unreadable: {text[:60]}")
    if current is not None:
        raise CheckError(f"{path}: pattern {current['number']} has no end line")
    if not patterns:
        raise CheckError(f"{path} holds no pattern")
    return first[3], patterns


def capture_bench(top, port_list, patterns_path, level, cells, flop_index, clocks, folder):
    run, patterns = read_patterns(patterns_path, level)
    inputs, outputs, _ = port_bits(port_list)
    for clock in clocks:
        if clock not in inputs:
            raise CheckError(f"{top} has no clock input {clock}")
    lengths = [len(chain) for chain in cells]
    flops = len(flop_index)
    position_of = [flop_index[cell] for chain in cells for cell in chain]
    if sorted(position_of) != list(range(flops)):
        raise CheckError(f"the chains hold {len(position_of)} of the {flops} flops of the planted netlist")
    pi_words, po_words, load_words, unload_words = [], [], [], []
    for pattern in patterns:
        pins = {name for name in inputs if name not in clocks}
        if set(pattern["pi"]) != pins:
            missing = sorted(pins ^ set(pattern["pi"]))
            raise CheckError(f"pattern {pattern['number']}: pi differs from the inputs at {missing[0]}")
        mask = value = 0
        for index, name in enumerate(inputs):
            if pattern["pi"].get(name, "X") != "X":
                mask |= 1 << index
                value |= int(pattern["pi"][name]) << index
        pi_words.append(words(mask << len(inputs) | value, 2 * len(inputs)))
        mask = value = 0
        for name, expected in pattern["po"].items():
            if name not in outputs:
                raise CheckError(f"pattern {pattern['number']}: po names no output {name}")
            if expected != "X":
                mask |= 1 << outputs.index(name)
                value |= (expected == "H") << outputs.index(name)
        po_words.append(words(mask << len(outputs) | value, 2 * len(outputs)))
        load = unload_mask = unload_value = 0
        position = 0
        for chain, length in enumerate(lengths):
            state = pattern["load"].get(chain, "")
            expected = pattern["unload"].get(chain, "")
            if len(state) != length or len(expected) != length:
                raise CheckError(f"pattern {pattern['number']}: chain {chain} load or unload is not {length} long")
            for link in range(length):
                load |= int(state[link]) << position_of[position]
                if expected[link] in "LH":
                    unload_mask |= 1 << position
                    unload_value |= (expected[link] == "H") << position
                elif expected[link] != "X":
                    raise CheckError(f"pattern {pattern['number']}: unload value {expected[link]}")
                position += 1
        load_words.append(words(load, flops))
        unload_words.append(words(unload_mask << flops | unload_value, 2 * flops))
    for name, data in (("pi", pi_words), ("po", po_words), ("load", load_words), ("unload", unload_words)):
        (folder / f"capture_{name}.mem").write_text("".join(data))

    paths = [flop_path(cell) for chain in cells for cell in chain]
    lines = header(f"Capture patterns of {top}, parallel load") + [
        f"  localparam int INPUTS   = {len(inputs)};",
        f"  localparam int OUTPUTS  = {len(outputs)};",
        f"  localparam int PATTERNS = {len(patterns)};",
        f"  localparam int FLOPS    = {flops};",
        "",
        "  logic [INPUTS-1:0]  stimulus = 'x;",
        "  wire  [OUTPUTS-1:0] response;",
        "  logic [FLOPS-1:0]   captured;",
        "",
        "  logic [2*INPUTS-1:0]  pi_word     [PATTERNS];",
        "  logic [2*OUTPUTS-1:0] po_word     [PATTERNS];",
        "  logic [FLOPS-1:0]     load_word   [PATTERNS];",
        "  logic [2*FLOPS-1:0]   unload_word [PATTERNS];",
        "  int                   number      [PATTERNS] = '{" + ", ".join(str(p["number"]) for p in patterns) + "};",
        "  string output_name [OUTPUTS] = '{" + ", ".join(f'"{name}"' for name in outputs) + "};",
        "",
    ] + dut(top, port_list) + LOAD_TASK + ["  task observe_flops();"]
    lines += [f"    captured[{index}] = {path}.Q;" for index, path in enumerate(paths)]
    lines += [
        "  endtask",
        "",
        "  int compared = 0;",
        "  int unknown  = 0;",
        "",
        "  function automatic void compare(input logic actual, input logic expected, input int pattern, input string where);",
        "    compared++;",
        "    if (actual !== 1'b0 && actual !== 1'b1) unknown++;",
        "    else if (actual !== expected) begin",
        '      $display("PLANT DETECTED pattern %0d %s: expected %b, got %b", number[pattern], where, expected, actual);',
        "      $finish;",
        "    end",
        "  endfunction",
        "",
        "  initial begin",
        "    logic [2*FLOPS-1:0] expected;",
        "    logic [FLOPS-1:0]   difference;",
        "",
        f'    $readmemh("{(folder / "capture_pi.mem").resolve()}", pi_word);',
        f'    $readmemh("{(folder / "capture_po.mem").resolve()}", po_word);',
        f'    $readmemh("{(folder / "capture_load.mem").resolve()}", load_word);',
        f'    $readmemh("{(folder / "capture_unload.mem").resolve()}", unload_word);',
        "",
        "    for (int pattern = 0; pattern < PATTERNS; pattern++) begin",
        "      // Load, inputs of the capture cycle",
        "      for (int i = 0; i < INPUTS; i++)",
        "        stimulus[i] = pi_word[pattern][INPUTS + i] ? pi_word[pattern][i] : 1'bx;",
    ]
    lines += [f"      stimulus[{inputs.index(clock)}] = 1'b0;" for clock in clocks]
    lines += [
        "      load_flops(load_word[pattern]);",
        "",
        "      // Strobe at 28 ns, clocks at 30 ns",
        "      #26;",
        "      for (int i = 0; i < OUTPUTS; i++)",
        "        if (po_word[pattern][OUTPUTS + i]) compare(response[i], po_word[pattern][i], pattern, output_name[i]);",
        "      #2;",
    ]
    lines += [f"      stimulus[{inputs.index(clock)}] = 1'b1;" for clock in clocks]
    lines += ["      #10;"]
    lines += [f"      stimulus[{inputs.index(clock)}] = 1'b0;" for clock in clocks]
    lines += [
        "      #1;",
        "",
        "      // Unload: a bit of difference is 1 where a compared flop differs",
        "      // and unknown where it is unknown",
        "      observe_flops();",
        "      expected   = unload_word[pattern];",
        "      difference = (captured ^ expected[FLOPS-1:0]) & expected[2*FLOPS-1:FLOPS];",
        "      compared  += $countones(expected[2*FLOPS-1:FLOPS]);",
        "      unknown   += $countbits(difference, 1'bx, 1'bz);",
        "      if ($countbits(difference, 1'b1) != 0)",
        "        for (int k = 0; k < FLOPS; k++)",
        '          if (difference[k] === 1\'b1) compare(captured[k], expected[k], pattern, $sformatf("flop %0d", k));',
        "    end",
        '    $display("PLANT UNDETECTED %0d values compared, %0d unknown", compared, unknown);',
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    (folder / "capture_tb.sv").write_text("\n".join(lines) + "\n")
    return run, len(patterns)


# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

class Plant:
    def __init__(self, fields):
        self.select = int(fields[0])
        self.id = int(fields[1])
        self.fault_class, self.reason, self.detail = fields[3], fields[4], fields[5]
        self.site, self.value, self.kind, self.unit, self.pin = fields[6], fields[7], fields[8], fields[9], fields[10]


def read_table(path, level):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split() != ["plants", "1", level]:
        raise CheckError(f"{path} does not begin with 'plants 1 {level}'")
    plants = []
    for text in lines[1:]:
        text = text.split("#", 1)[0].strip()
        if text:
            fields = text.split()
            if len(fields) != 11:
                raise CheckError(f"{path}: unreadable line {text[:60]}")
            plants.append(Plant(fields))
    return plants


def simulate(command, plusargs, log, limit):
    """(DETECTED or UNDETECTED, text, seconds); anything else raises."""
    start = time.monotonic()
    with open(log, "w") as stream:
        try:
            status = subprocess.run(shlex.split(command) + plusargs, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=limit).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"{log}: no end after {limit} s")
    seconds = time.monotonic() - start
    found = VERDICT.findall(Path(log).read_text())
    if status != 0 or len(found) != 1:
        raise CheckError(f"{log}: exit {status}, {len(found)} verdict lines")
    return found[0][0], found[0][1], seconds


STUCK = re.compile(r"STUCK (PASS|FAIL) (.*)$", re.M)
MISMATCH = re.compile(r"^STUCK MISMATCH (pattern \d+ .*)$", re.M)


def simulate_stil(command, plusargs, log, limit):
    """A run of the stuck-at STIL bench (atpg/stil_bench.py): its FAIL on a
    mismatch is a detection, its PASS none; anything else raises."""
    start = time.monotonic()
    with open(log, "w") as stream:
        try:
            status = subprocess.run(shlex.split(command) + plusargs, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=limit).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"{log}: no end after {limit} s")
    seconds = time.monotonic() - start
    text = Path(log).read_text()
    found = STUCK.findall(text)
    mismatch = MISMATCH.search(text)
    if len(found) == 1 and found[0][0] == "PASS" and status == 0:
        return "UNDETECTED", found[0][1], seconds
    if len(found) == 1 and found[0][0] == "FAIL" and status != 0 and mismatch:
        return "DETECTED", mismatch.group(1), seconds
    raise CheckError(f"{log}: exit {status}, {len(found)} verdict lines")


def runs_of(plant, capture, labels, stil):
    """The runs that judge a fault: (bench, plusargs, must detect)."""
    select = [f"+plant_fault={plant.select}"]
    if plant.fault_class == "DT-chain":
        if plant.reason == "power-up":
            flop = f"+plant_flop={labels.index(plant.detail.split(',')[0])}"
            return [("chain", select + [flop, f"+plant_powerup={value}"], True) for value in (0, 1)]
        return [("chain", select, True)]
    if plant.fault_class == "DT":
        found = [("capture", select, True)]
        if stil and plant.detail.isdigit():
            found.append(("stil", select + [f"+first={plant.detail}", "+count=1"], True))
        return found
    found = [("chain", select, False)]
    if capture:
        found.append(("capture", select, False))
    return found


def claimed(plant):
    """The vector or pattern of each run at which the generator claims the
    detection: a DT fault names its pattern, a DT-chain fault its strobe
    (VECTOR/PORT), a power-up fault its label and the strobes for 0 and 1."""
    fields = plant.detail.split(",")
    if plant.fault_class == "DT" and plant.detail.isdigit():
        return [int(plant.detail)]
    if plant.fault_class == "DT-chain" and plant.reason == "power-up" and len(fields) == 3:
        return [int(field.split("/")[0]) for field in fields[1:]]
    if plant.fault_class == "DT-chain" and re.fullmatch(r"\d+/\S+", plant.detail):
        return [int(plant.detail.split("/")[0])]
    return []


def judge(plant, results):
    """Agreement of one fault: detected or not as its class says, and where
    the generator names the vector or pattern, no later than that."""
    detected = [verdict == "DETECTED" for _, verdict, _ in results]
    if plant.fault_class in ("DT-chain", "DT"):
        if not detected or not all(detected):
            return False
        for (_, _, text), limit in zip(results, claimed(plant) * (1 + (plant.fault_class == "DT"))):
            found = re.match(r"(?:vector|pattern) (\d+)", text)
            if not found or int(found.group(1)) > limit:
                return False
        return True

    # A parallel load leaves the shift path out, so a capture detection of
    # a fault that the generator refuses for its shift path is no
    # disagreement. The serial chain run still judges it.
    if plant.reason == "shift-path":
        return not detected[0]
    return not any(detected)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("--netlist", required=True, help="the level's routed netlist, for its ports")
    parser.add_argument("--table", type=Path, help="the planted faults (atpg/plant.py --table)")
    parser.add_argument("--flops", type=Path, required=True, help="the planted netlist's flops (atpg/plant.py --flops)")
    parser.add_argument("--stil", required=True, help="the level's chain integrity STIL")
    parser.add_argument("--patterns", help="the level's capture patterns")
    parser.add_argument("--clocks", nargs="+", default=["clk_core"])
    parser.add_argument("--chain-command", help="simulator command of the chain bench, without plusargs")
    parser.add_argument("--capture-command", help="simulator command of the capture bench, without plusargs")
    parser.add_argument("--stil-command", help="simulator command of the stuck-at STIL bench (atpg/stil_bench.py, "
                        "parallel mode), without plusargs; DT faults then also run the pattern that names them")
    parser.add_argument("--folder", type=Path, required=True, help="benches and logs")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--limit", type=int, default=900, help="seconds a run may take")
    parser.add_argument("--benches-only", action="store_true", help="write the benches and stop")
    parser.add_argument("--patterns-only", action="store_true",
                        help="run the fault-free capture patterns alone, as the pattern check does")
    args = parser.parse_args()
    args.folder.mkdir(parents=True, exist_ok=True)
    logs = args.folder / "logs"
    logs.mkdir(exist_ok=True)

    try:
        port_list = ports(args.netlist, args.level)
        cells = scan_cells(args.stil)
        plants = read_table(args.table, args.level) if args.table else []
        index = read_flops(args.flops, args.level)
        order = [cell for chain in cells for cell in chain]
        labels = sorted({plant.detail.split(",")[0] for plant in plants if plant.reason == "power-up"})
        capture = bool(args.patterns)
        for plant in plants:
            if plant.fault_class == "DT" and not capture:
                raise CheckError(f"fault {plant.id} is DT and no capture patterns are given")

        # Benches
        if not args.patterns_only:
            vectors, compares = chain_bench(args.level, port_list, args.stil, labels, index, args.folder)
            print(f"crosscheck.py: chain bench, {vectors} vectors, {compares} scan-out values, "
                  f"{len(labels)} labelled cells to power up")
        if capture:
            if not Path(args.patterns).is_file():
                raise CheckError(f"no capture patterns {args.patterns}")
            run, count = capture_bench(args.level, port_list, args.patterns, args.level, cells, index, args.clocks, args.folder)
            print(f"crosscheck.py: capture bench, {count} patterns of run {run}")
        if args.benches_only:
            return
        commands = {"chain": args.chain_command, "capture": args.capture_command, "stil": args.stil_command}

        # Fault-free runs, which also build each image
        benches = ["capture"] if args.patterns_only else ["chain"] + (["capture"] if capture else [])
        for bench in benches:
            if not commands[bench]:
                raise CheckError(f"no simulator command for the {bench} bench")
            verdict, text, seconds = simulate(commands[bench], [f"+plant_fault={NO_FAULT}"],
                                              logs / f"{bench}_good.log", args.limit)
            text = re.sub(r"flop (\d+)", lambda found: order[int(found.group(1))], text)
            print(f"no fault {bench:<8} {verdict} {text} ({seconds:.0f} s)")
            unknown = re.search(r"(\d+) unknown", text)
            if verdict != "UNDETECTED" or not unknown or int(unknown.group(1)) != 0:
                print(f"ATPG {'PATTERNS' if args.patterns_only else 'FAULTS'} FAIL the {bench} run with no fault selected "
                      f"does not match its patterns")
                sys.exit(1)
        if args.patterns_only:
            print(f"ATPG PATTERNS PASS {args.patterns} on {args.netlist}")
            return

        # The stuck-at STIL up to the last pattern that a drawn DT fault names
        named = [int(plant.detail) for plant in plants if plant.fault_class == "DT" and plant.detail.isdigit()]
        if args.stil_command and named:
            verdict, text, seconds = simulate_stil(args.stil_command, [f"+plant_fault={NO_FAULT}",
                                                   f"+count={max(named) + 1}"], logs / "stil_good.log", args.limit)
            print(f"no fault stil     {verdict} {text} ({seconds:.0f} s)")
            if verdict != "UNDETECTED":
                print("ATPG FAULTS FAIL the stuck-at STIL run with no fault selected does not match its patterns")
                sys.exit(1)
        if not plants:
            raise CheckError("no planted fault")
    except (CheckError, StilError, OSError, ValueError, KeyError) as error:
        sys.exit(f"crosscheck.py: {error}")

    # One run at a time per fault, several faults side by side; a fault
    # stops at its first detecting run where it must be detected
    def check(plant):
        results = []
        for bench, plusargs, must in runs_of(plant, capture, labels, bool(args.stil_command)):
            suffix = "_".join(argument.split("=")[1] for argument in plusargs[1:])
            log = logs / f"{bench}_{plant.select}{('_' + suffix) if suffix else ''}.log"
            run = simulate_stil if bench == "stil" else simulate
            verdict, text, seconds = run(commands[bench], plusargs, log, args.limit)
            results.append((bench, verdict, text, seconds))
        return results

    start = time.monotonic()
    failures, broken = 0, 0
    rows = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(check, plant): plant for plant in plants}
        outcome = {}
        for future in concurrent.futures.as_completed(futures):
            plant = futures[future]
            try:
                outcome[plant.select] = future.result()
            except CheckError as error:
                outcome[plant.select] = error
    print(f"{'#':>4} {'fault':>8} {'class':<8} {'reason':<13} {'value':<5} {'result':<8} {'seconds':>7}  "
          f"{'runs':<28} site, claimed detection")
    for plant in plants:
        results = outcome[plant.select]
        head = f"{plant.select:>4} {plant.id:>8} {plant.fault_class:<8} {plant.reason:<13} {plant.value:<5}"
        if isinstance(results, CheckError):
            broken += 1
            rows.append(f"{head} {'ERROR':<8} {'':>7}  {plant.site}: {results}")
            continue
        agree = judge(plant, [(bench, verdict, text) for bench, verdict, text, _ in results])
        failures += not agree
        summary = " ".join(f"{bench}:{'det' if verdict == 'DETECTED' else 'undet'}"
                           for bench, verdict, _, _ in results)
        seconds = sum(item[3] for item in results)
        rows.append(f"{head} {'agrees' if agree else 'DIFFERS':<8} {seconds:>7.1f}  {summary:<28} "
                    f"{plant.site} {plant.detail}")
        for bench, verdict, text, _ in results:
            if verdict == "DETECTED":
                text = re.sub(r"flop (\d+)", lambda found: order[int(found.group(1))], text)
                rows.append(f"{'':>14}{bench}: {text}")
    print("\n".join(rows))
    elapsed = time.monotonic() - start
    counts = {}
    for plant in plants:
        counts[plant.fault_class] = counts.get(plant.fault_class, 0) + 1
    tally = ", ".join(f"{name} {count}" for name, count in counts.items())
    if failures or broken:
        print(f"ATPG FAULTS FAIL {args.level}: {failures} of {len(plants)} faults disagree, {broken} runs "
              f"failed ({tally}; {elapsed:.0f} s)")
        sys.exit(1)
    print(f"ATPG FAULTS PASS {args.level}: {len(plants)} faults agree ({tally}; {elapsed:.0f} s with "
          f"{args.jobs} runs side by side)")


if __name__ == "__main__":
    main()
