#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_exit.py
# Scan entry and exit testbench of one routed level
# ---------------------------------------------------------------------------
"""Scan entry and exit testbench of one routed level, with the BIST enable
rule and every macro enable watched at every SRAM's pins."""

import argparse
import hashlib
import random
import re
import sys
from pathlib import Path

from scan_patterns import CLOCK_RISE, STROBE, Level, check_lengths, display, read_library, read_netlist, shift_mode

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "atpg"))
import liberty                                      # noqa: E402

# Entry and exit order, both clocks running throughout:
#
#   entry  both reset pins asserted for their minimum lengths, scan_mode
#          rises, the reset pins are released, scan_en rises
#   exit   all-zero load (every chain shifted with 0 for the longest
#          chain's length), scan_en falls, scan_mode falls, both reset pins
#          asserted for their minimum lengths, then the replica and settings
#          loaded again
#
# BIST_EN is en_reg & ~scan_mode. en_reg is unknown at power-up and 1 in a
# running test, so the reset clears it before scan_mode rises. In scan mode
# the reset pins reach no flop, and scan_mode falling raises BIST_EN at once
# wherever the last load or capture left en_reg at 1, beside functional
# enables that were free up to that edge. Only a load of 0 prevents that. A
# reset in its place clears en_reg one edge too late. scan_en falls first
# because a shift in mode func moves chain data into en_reg.
#
# The zero load also resets both domains through their synchronizers as
# scan_mode falls, but only if at most one edge with scan_en low comes
# first, so the pin reset is kept. Shift and capture write the SRAMs.

BIST_FLOPS = ("testing", "en_reg", "en_d1", "en_d2")
FLOP = re.compile(r"(?:^|/)u_mbist\.(" + "|".join(BIST_FLOPS) + r")\$")

# The value each flop of the enable chain holds after the capture edge that
# follows the load: en_reg takes testing, en_d1 takes en_reg, en_d2 takes
# en_d1. testing may fall at capture when the loaded index ends the test.
CAPTURED = {"en_reg": 1, "en_d1": 1, "en_d2": 1}

# Macro enables watched at each port. One that its combinational fan-in
# holds at 0 with scan_mode at 1 and every flop, partition output and other
# input unknown must be 0 throughout scan mode, and none may be unknown once
# the level is back in function.
ENABLE_PINS = ("MEN", "BIST_MEN", "BIST_WEN", "BIST_REN")

RESET_CYCLES      = 20
FUNCTIONAL_CYCLES = 64
LOAD_SEED         = 20261


def fail(message):
    sys.exit(f"scan_exit.py: {message}")


def escaped(name):
    """A netlist name as a hierarchical path element."""
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def path(instance):
    return "dut." + ".".join(escaped(part) for part in instance.split("/"))


# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------

def check_of_record(patterns, netlists):
    """The netlists must be those that the committed tester patterns name."""
    if not patterns.is_file():
        fail(f"no pattern file {patterns}")
    named = dict(re.findall(r"Ann \{\* netlist (\S+) sha256 ([0-9a-f]+) \*\}", patterns.read_text()))
    if not named:
        fail(f"{patterns} names no netlist")
    for netlist in netlists:
        digest = hashlib.sha256(Path(netlist).read_bytes()).hexdigest()
        found = [value for name, value in named.items() if Path(name).name == Path(netlist).name
                 and Path(name).parent.name == Path(netlist).parent.name]
        if not found:
            fail(f"{patterns} does not name {netlist}")
        if not digest.startswith(found[0]):
            fail(f"{netlist} (sha256 {digest[:16]}) is not the netlist of {patterns} ({found[0]})")


def macros(module, partitions):
    """SRAM macro instances, with the partitions' macros under their instance."""
    found = []
    for name, (cell, _) in module.instances.items():
        if cell.startswith("RM_IHPSG13_"):
            found.append((display(name), cell))
        elif cell in partitions:
            found += [(f"{display(name)}/{inner}", kind) for inner, kind in macros(partitions[cell].module, {})]
    return found


def cell_functions(path):
    """Each combinational output pin's function, as (tree, inputs)."""
    try:
        library = liberty.parse(path)
    except liberty.LibertyError as error:
        fail(str(error))
    functions = {}
    for cell in library.children("cell"):
        if cell.children("ff") or cell.children("latch") or cell.children("statetable"):
            continue
        inputs = sorted(pin.args[0] for pin in cell.children("pin") if pin.get("direction") == "input")
        for pin in cell.children("pin"):
            if pin.get("direction") == "output" and pin.get("function"):
                functions[(cell.args[0], pin.args[0])] = (liberty.expression(pin.get("function")), inputs)
    return functions


def scan_value(level, functions, net, port="scan_mode", values=None, port_value=1):
    """The three-valued value of a net with PORT at PORT_VALUE and every
    flop, partition output and other input unknown ("x")."""
    values = {} if values is None else values
    stack = [net]
    while stack:
        net = stack[-1]
        if net in values:
            stack.pop()
            continue
        driver = level.drivers.get(net)
        if driver is None:
            fail(f"net {display(net)} has no driver")
        instance, pin = driver
        if instance == "port":
            values[net] = port_value if pin == port else "x"
            stack.pop()
            continue
        cell = level.cell(instance)
        function = functions.get((cell, pin))
        if function is None:
            values[net] = "x"
            stack.pop()
            continue
        tree, inputs = function
        sources = [level.pins[instance].get(name) for name in inputs]
        if None in sources:
            fail(f"{display(instance)} has an open input")
        waiting = [source for source in sources if source not in values]
        if waiting:
            if len(stack) > 100000:
                fail(f"fan-in of {display(net)} too deep")
            stack += waiting
            continue
        known = {name: values[source] for name, source in zip(inputs, sources)}
        free = [name for name in inputs if known[name] == "x"]
        results = set()
        for assignment in range(1 << len(free)):
            trial = dict(known)
            for bit, name in enumerate(free):
                trial[name] = (assignment >> bit) & 1
            results.add(liberty.evaluate(tree, trial))
            if len(results) > 1:
                break
        values[net] = results.pop() if len(results) == 1 else "x"
        stack.pop()
    return values[net]


def enables(level, memories, functions):
    """Every enable pin of every macro, as held at 0 by scan_mode, tied or
    free."""
    found = []
    known, unheld = {}, {}
    raw = {id(owner): {display(instance): instance for instance in owner.pins}
           for owner in [level] + list(level.partitions.values())}
    for name, cell in memories:
        owner, instance = level, name
        if "/" in name:
            outer, instance = name.split("/", 1)
            owner = level.partitions[level.cell(raw[id(level)][outer])]
        instance = raw[id(owner)][instance]
        ports = ["A", "B"] if "_2P_" in cell else ["A"]
        for port in ports:
            for pin in ENABLE_PINS:
                net = owner.pins[instance].get(f"{port}_{pin}")
                if net is None:
                    fail(f"{name}.{port}_{pin} is open")
                value = scan_value(owner, functions, net, values=known.setdefault(id(owner), {}))
                alone = scan_value(owner, functions, net, values=unheld.setdefault(id(owner), {}), port_value="x")
                kind = "free" if value != 0 else "tied" if alone == 0 else "held"
                found.append((name, f"{port}_{pin}", kind))
    return found


# ---------------------------------------------------------------------------
# Load
# ---------------------------------------------------------------------------

def plan(chains, controllers):
    """Flop states of the load, the BIST flops at 1 and the others random,
    as the words to shift in and the flops to watch."""
    generator = random.Random(LOAD_SEED)
    longest = max(len(chain.cells) for chain in chains)
    words = [0] * longest
    targets = []
    for chain in chains:
        length = len(chain.cells)
        parity = False
        for position, (name, flip) in enumerate(chain.cells):
            parity ^= flip
            match = FLOP.search(name)
            state = 1 if match else generator.getrandbits(1)

            # Bit applied at shift cycle t reaches position longest - 1 - t
            cycle = longest - 1 - position
            words[cycle] |= (state ^ parity) << chain.index
            if match:
                # Unload shows position p at cycle length - 1 - p, with the
                # inversion from the flop to scan_out
                to_out = chain.inverted ^ parity
                captured = CAPTURED.get(match.group(1))
                targets.append({
                    "name": name, "kind": match.group(1), "chain": chain.index,
                    "unload": length - 1 - position,
                    "expect": "x" if captured is None else str(captured ^ to_out),
                })
    for kind in BIST_FLOPS:
        count = sum(target["kind"] == kind for target in targets)
        if count != controllers:
            fail(f"{count} scan flops u_mbist.{kind} found on the chains, {controllers} controllers expected")
    return longest, words, targets


# ---------------------------------------------------------------------------
# Bench
# ---------------------------------------------------------------------------

def bench(top, module, chains, longest, words, targets, memories, watched_enables, clocks, resets, period):
    width = {name: size for _, name, size in module.ports}
    for name in clocks + resets + ["scan_en", "scan_mode", "scan_in", "scan_out"]:
        if name not in width:
            fail(f"{top} has no port {name}")
    if width["scan_in"] != len(chains):
        fail(f"{top} has {width['scan_in']} scan inputs and {len(chains)} chains")

    digits = (len(chains) + 3) // 4
    strobe, rise = period * STROBE, period * CLOCK_RISE
    lines = [
        "// " + "=" * 77,
        f"// scan_exit_tb.sv            Scan entry and exit of {top}",
        "// " + "=" * 77,
        "// Generated by scripts/scan_exit.py, do not edit",
        "",
        "`timescale 1ns/1ps",
        "",
        "module scan_exit_tb;",
        "",
        f"  localparam int CHAINS      = {len(chains)};",
        f"  localparam int LONGEST     = {longest};",
        f"  localparam int TARGETS     = {len(targets)};",
        f"  localparam int MACROS      = {len(memories)};",
        f"  localparam int ENABLES     = {len(watched_enables)};",
        f"  localparam int RESET       = {RESET_CYCLES};",
        f"  localparam int FUNCTIONAL  = {FUNCTIONAL_CYCLES};",
        f"  localparam real PERIOD     = {period:g};",
        f"  localparam real STROBE     = {strobe:g};",
        f"  localparam real RISE       = {rise:g};",
        "",
    ]

    # Ports
    for direction, name, size in module.ports:
        vector = f"[{size - 1}:0] " if size else ""
        if direction == "output":
            lines.append(f"  wire  {vector}{name};")
        else:
            lines.append(f"  logic {vector}{name} = '0;")
    lines += ["", f"  {top} dut ("]
    lines.append(",\n".join(f"    .{name:<16}({name})" for _, name, _ in module.ports))
    lines += ["  );", ""]

    # Load words, chain k in bit k
    lines.append("  logic [CHAINS-1:0] load [LONGEST] = '{")
    for start in range(0, longest, 8):
        chunk = ", ".join(f"{len(chains)}'h{word:0{digits}x}" for word in words[start:start + 8])
        lines.append(f"    {chunk}{',' if start + 8 < longest else ''}")
    lines += ["  };", ""]

    # BIST controller flops
    lines.append("  string target_name [TARGETS] = '{")
    lines.append(",\n".join(f'    "{target["name"]}"' for target in targets))
    lines += ["  };"]
    lines.append("  int target_chain [TARGETS] = '{" + ", ".join(str(t["chain"]) for t in targets) + "};")
    lines.append("  int target_unload [TARGETS] = '{" + ", ".join(str(t["unload"]) for t in targets) + "};")
    lines.append("  logic target_expect [TARGETS] = '{" + ", ".join(f"1'b{t['expect']}" for t in targets) + "};")
    lines.append("  bit target_known [TARGETS] = '{"
                 + ", ".join("1" if t["kind"] in CAPTURED else "0" for t in targets) + "};")
    lines.append("  wire [TARGETS-1:0] target_q;")
    for index, target in enumerate(targets):
        lines.append(f"  assign target_q[{index}] = {path(target['name'])}.Q;")
    lines.append("")

    # SRAM pins
    lines.append("  string macro_name [MACROS] = '{")
    lines.append(",\n".join(f'    "{name}"' for name, _ in memories))
    lines += ["  };", "  wire [1:0] bist_en [MACROS];", "  wire access [MACROS];"]
    for index, (name, cell) in enumerate(memories):
        pins = path(name)
        ports = ["A", "B"] if "_2P_" in cell else ["A"]
        enables = [f"{pins}.{port}_BIST_EN" for port in ports]
        lines.append(f"  assign bist_en[{index}] = {{{enables[-1]}, {enables[0]}}};")
        lines.append(f"  assign access[{index}] = " + " | ".join(
            f"{pins}.{port}_{pin}" for port in ports for pin in ("MEN", "BIST_MEN")) + ";")
    lines.append("")

    # Macro enables
    index_of = {name: index for index, (name, _) in enumerate(memories)}
    lines.append("  string enable_name [ENABLES] = '{")
    lines.append(",\n".join(f'    "{name}.{pin}"' for name, pin, _ in watched_enables))
    lines += ["  };"]
    lines.append("  int enable_macro [ENABLES] = '{" + ", ".join(str(index_of[name]) for name, _, _ in watched_enables) + "};")
    lines.append("  bit enable_held [ENABLES] = '{"
                 + ", ".join("0" if kind == "free" else "1" for _, _, kind in watched_enables) + "};")
    lines.append("  wire enable_pin [ENABLES];")
    for index, (name, pin, _) in enumerate(watched_enables):
        lines.append(f"  assign enable_pin[{index}] = {path(name)}.{pin};")
    name, pin, _ = next((enable for enable in watched_enables if enable[2] != "free"), watched_enables[0])
    lines += ["", "  task automatic force_enable();", f"    force {path(name)}.{pin} = 1'bx;", "  endtask", ""]

    set_clocks = " ".join(f"{clock} = level;" for clock in clocks)
    set_resets = " ".join(f"{reset} = level;" for reset in resets)
    lines += STATIC.format(top=top, set_clocks=set_clocks, set_resets=set_resets).splitlines()
    return "\n".join(lines) + "\n"


STATIC = """\
  // ===========================================================================
  // Cycle
  // ===========================================================================

  // Inputs change at 0 ns, the pins are sampled at the strobe and both
  // clocks rise at RISE, as in the tester's waveform table.
  int    clock_edge = 0;
  string phase = "power-up";
  bit    armed = 1'b0;
  bit    unloading = 1'b0;
  int    unload_cycle = 0;

  task automatic clocks(input logic level);
    {set_clocks}
  endtask

  task automatic resets(input logic level);
    {set_resets}
  endtask

  task automatic step(input int count);
    repeat (count) begin
      #(STROBE);
      sample();
      #(RISE - STROBE);
      clocks(1'b1);
      #(PERIOD - RISE);
      clocks(1'b0);
      clock_edge++;
    end
  endtask

  // ===========================================================================
  // SRAM monitor
  // ===========================================================================

  // The kit's models don't check the BIST_EN rule, so it is checked here at
  // each macro's pins, as the wrappers' assertion words it: where BIST_EN
  // sampled at edge n differs from edge n-1, no access at n-1, n or n+1. The
  // pins are sampled just before every edge of the clock ports, which is
  // stricter than the macro's own clock where a gate stops it.
  logic [1:0] enable_before [MACROS];
  logic [1:0] enable_twice  [MACROS];
  logic       access_before [MACROS];
  logic       access_twice  [MACROS];
  int         watched = 0;
  int         rises     [MACROS];
  int         breaches  [MACROS];
  int         rose_at = 0;
  int         broken_at = 0;

  function automatic void sample();
    for (int m = 0; m < MACROS; m++) begin
      if (armed) begin
        if (bist_en[m] !== 2'b00) begin
          if (rises[m]++ == 0) begin
            rose_at++;
            $display("SCAN EXIT edge %0d (%s): BIST_EN of %s is %b", clock_edge, phase, macro_name[m], bist_en[m]);
          end
        end
        if (watched >= 2 && enable_before[m] !== enable_twice[m]
            && {{access_twice[m], access_before[m], access[m]}} !== 3'b000) begin
          if (breaches[m]++ == 0) begin
            broken_at++;
            $display("SCAN EXIT edge %0d (%s): %s: BIST_EN %b -> %b at edge %0d with accesses %b at edges %0d to %0d",
                     clock_edge, phase, macro_name[m], enable_twice[m], enable_before[m], clock_edge - 1,
                     {{access_twice[m], access_before[m], access[m]}}, clock_edge - 2, clock_edge);
          end
        end
      end
      enable_twice[m]  = enable_before[m];
      enable_before[m] = bist_en[m];
      access_twice[m]  = access_before[m];
      access_before[m] = access[m];
    end
    if (armed) watched++;
    if (armed) sample_enables();
    if (unloading) compare_unload();
  endfunction

  // ===========================================================================
  // Macro enables
  // ===========================================================================

  // An enable that scan_mode holds at 0, or a tie, must be 0 at every edge
  // in scan mode. The others are counted there, and none may be unknown in
  // function after the exit.
  int active   [ENABLES];
  int unknown  [ENABLES];
  bit exited = 1'b0;
  int held_broken = 0;
  int unknown_after = 0;

  function automatic void sample_enables();
    for (int e = 0; e < ENABLES; e++) begin
      if (scan_mode === 1'b1 && enable_pin[e] !== 1'b0) begin
        if (active[e]++ == 0 && enable_held[e]) begin
          held_broken++;
          $display("SCAN EXIT edge %0d (%s): %s, held at 0 in scan mode, is %b", clock_edge, phase, enable_name[e],
                   enable_pin[e]);
        end
      end
      if (exited && enable_pin[e] === 1'bx) begin
        if (unknown[e]++ == 0) begin
          unknown_after++;
          $display("SCAN EXIT edge %0d (%s): %s is unknown in function", clock_edge, phase, enable_name[e]);
        end
      end
    end
  endfunction

  function automatic void report_enables();
    int held, free, free_active;
    bit macro_active [MACROS];
    int macros_active;
    held = 0; free = 0; free_active = 0; macros_active = 0;
    for (int m = 0; m < MACROS; m++) macro_active[m] = 1'b0;
    for (int e = 0; e < ENABLES; e++) begin
      if (enable_held[e]) held++;
      else begin
        free++;
        if (active[e] > 0) begin
          free_active++;
          macro_active[enable_macro[e]] = 1'b1;
        end
      end
    end
    for (int m = 0; m < MACROS; m++) if (macro_active[m]) macros_active++;
    $display("SCAN EXIT enables: %0d of %0d held at 0 by scan_mode or a tie, %0d of them off 0 in scan mode; %0d of the other %0d at 1 or X in scan mode at %0d SRAMs; %0d unknown in function after the exit",
             held, ENABLES, held_broken, free_active, free, macros_active, unknown_after);
  endfunction

  // ===========================================================================
  // Controller flops
  // ===========================================================================

  int wrong = 0;
  int compared = 0;

  // Every enable chain flop at VALUE, or only those whose capture is known
  function automatic void expect_flops(input logic value, input bit known, input string what);
    for (int t = 0; t < TARGETS; t++) begin
      if (known && !target_known[t]) continue;
      if (target_q[t] !== value) begin
        wrong++;
        $display("SCAN EXIT %s: %s is %b, %b expected", what, target_name[t], target_q[t], value);
      end
    end
  endfunction

  // The unload before each edge shows the captured enable chain at scan_out
  function automatic void compare_unload();
    for (int t = 0; t < TARGETS; t++) begin
      if (target_unload[t] != unload_cycle || target_expect[t] === 1'bx) continue;
      compared++;
      if (scan_out[target_chain[t]] !== target_expect[t]) begin
        wrong++;
        $display("SCAN EXIT unload cycle %0d: scan_out[%0d] is %b, %s captured %b", unload_cycle,
                 target_chain[t], scan_out[target_chain[t]], target_name[t], target_expect[t]);
      end
    end
    unload_cycle++;
  endfunction

  // ===========================================================================
  // Sequence
  // ===========================================================================

  // +exit=zero_load follows the order of scripts/scan_exit.py, no_zero_load
  // leaves the load out, and reset asserts the reset pins in its place.
  bit zero_load = 1'b1;
  bit reset_exit = 1'b0;
  bit finished  = 1'b0;
  bit spoil_enable = 1'b0;

  initial begin
    string exit_kind;
    if (!$value$plusargs("exit=%s", exit_kind)) exit_kind = "zero_load";
    if (exit_kind == "no_zero_load") begin
      zero_load = 1'b0;
    end else if (exit_kind == "reset") begin
      zero_load = 1'b0;
      reset_exit = 1'b1;
    end else if (exit_kind == "enable_unknown") begin
      spoil_enable = 1'b1;
    end else if (exit_kind != "zero_load")
      $fatal(1, "+exit=%s is not zero_load, no_zero_load, reset or enable_unknown", exit_kind);
    $display("SCAN EXIT {top}: %0d chains, %0d SRAMs watched, %0d enable chain flops, exit %s",
             CHAINS, MACROS, TARGETS, exit_kind);

    // Entry
    phase = "entry reset";
    resets(1'b0);
    step(RESET - 4);
    armed = 1'b1;
    step(4);
    expect_flops(1'b0, 1'b0, "after the entry reset");
    phase = "entry";
    scan_mode = 1'b1;
    step(2);
    resets(1'b1);
    step(2);
    scan_en = 1'b1;
    step(1);

    // Load with every enable chain flop at 1. +exit=enable_unknown drives
    // the first held or tied enable unknown from here on, which must fail.
    if (spoil_enable) force_enable();
    phase = "load";
    for (int t = 0; t < LONGEST; t++) begin
      scan_in = load[t];
      step(1);
    end
    expect_flops(1'b1, 1'b0, "after the load");

    // Capture
    phase = "capture";
    scan_in = '0;
    scan_en = 1'b0;
    step(1);
    expect_flops(1'b1, 1'b1, "after the capture");

    // Exit
    if (zero_load) begin
      phase = "zero load";
      scan_en = 1'b1;
      unloading = 1'b1;
      step(LONGEST);
      unloading = 1'b0;
      expect_flops(1'b0, 1'b0, "after the all-zero load");
    end
    phase = "exit";
    scan_en = 1'b0;
    if (reset_exit) resets(1'b0);
    step(1);
    scan_mode = 1'b0;
    if (reset_exit) begin
      phase = "exit reset";
      step(RESET);
      resets(1'b1);
    end

    // Functional cycles, a reset, functional cycles
    phase = "functional";
    exited = 1'b1;
    step(FUNCTIONAL);
    phase = "reset";
    resets(1'b0);
    step(RESET);
    resets(1'b1);
    phase = "after reset";
    step(FUNCTIONAL);
    finished = 1'b1;
    $finish;
  end

  // ===========================================================================
  // Verdict
  // ===========================================================================

  final begin
    int unload_expected;
    report_enables();
    unload_expected = 0;
    for (int t = 0; t < TARGETS; t++) if (target_expect[t] !== 1'bx) unload_expected++;
    if (!zero_load) unload_expected = 0;
    if (finished && rose_at == 0 && broken_at == 0 && wrong == 0 && compared == unload_expected
        && held_broken == 0 && unknown_after == 0)
      $display("SCAN EXIT PASS {top}: BIST_EN 0 at %0d SRAMs over %0d edges, %0d captured enable flops unloaded",
               MACROS, watched, compared);
    else begin
      $display("SCAN EXIT FAIL {top}: BIST_EN rose at %0d of %0d SRAMs, rule broken at %0d, %0d flop or unload errors, %0d of %0d unload values compared, %0d held enables off 0 in scan mode, %0d enables unknown in function%s",
               rose_at, MACROS, broken_at, wrong, compared, unload_expected, held_broken, unknown_after,
               finished ? "" : ", sequence not finished");
      $error("scan exit check failed");
    end
  end

endmodule
"""


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top")
    parser.add_argument("--netlist", required=True, help="the level's routed netlist")
    parser.add_argument("--log", required=True, help="the level's placement log")
    parser.add_argument("--sdc", required=True, help="the level's constraints")
    parser.add_argument("--liberty", required=True, help="the standard cells' Liberty")
    parser.add_argument("--partition", nargs=2, action="append", metavar=("NETLIST", "LOG"),
                        help="a hardened partition's routed netlist and placement log")
    parser.add_argument("--patterns", type=Path, required=True, help="the level's committed tester patterns")
    parser.add_argument("--controllers", type=int, required=True, help="memory BIST controllers in the level")
    parser.add_argument("--clocks", nargs="+", default=["clk_core"])
    parser.add_argument("--resets", nargs="+", default=["rst_core_n"], help="active-low resets")
    parser.add_argument("-o", "--output", type=Path, required=True)
    args = parser.parse_args()

    netlists = [args.netlist] + [netlist for netlist, _ in args.partition or []]
    for netlist in netlists:
        if not Path(netlist).is_file():
            fail(f"no netlist {netlist}")
    check_of_record(args.patterns, netlists)

    library = read_library(args.liberty)
    period, _ = shift_mode(args.sdc, "scan_exit.py")
    partitions = {}
    for netlist, log in args.partition or []:
        name = re.search(r"^\s*module\s+(\w+)", Path(netlist).read_text(), re.M).group(1)
        inner = Level(*read_netlist(netlist, name), library, {})
        inner.trace()
        check_lengths(inner, log)
        partitions[name] = inner
    level = Level(*read_netlist(args.netlist, args.top), library, partitions)
    chains = level.trace()
    check_lengths(level, args.log)

    memories = macros(level.module, partitions)
    if not memories:
        fail(f"{args.top} holds no SRAM macro")
    watched_enables = enables(level, memories, cell_functions(args.liberty))
    longest, words, targets = plan(chains, args.controllers)

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(bench(args.top, level.module, chains, longest, words, targets, memories, watched_enables,
                                 args.clocks, args.resets, period))
    kinds = [kind for _, _, kind in watched_enables]
    print(f"scan_exit.py: {args.top}: {len(chains)} chains of up to {longest} flops, {len(memories)} SRAMs, "
          f"{len(watched_enables)} macro enables ({kinds.count('held')} held at 0 by scan_mode, "
          f"{kinds.count('tied')} tied to 0, {kinds.count('free')} free in scan mode), "
          f"{len(targets)} enable chain flops of {args.controllers} controllers, shift at {period:g} ns")


if __name__ == "__main__":
    main()
