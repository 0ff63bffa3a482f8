#!/usr/bin/env python3
# ======================================================================
# memory_faults.py  Stuck functional SRAM pins for the program's grading
# ======================================================================

import argparse
import os
import re
import sys

# ----------------------------------------------------------------------
# Graded macros
# ----------------------------------------------------------------------

# One instance of each memory role, under the top's instance dut. The data
# bits are the lowest, middle and highest bit that the function reads,
# which are those of the wrapper's CHECK_MASK.
ROLES = [
    ("replica", "u_engine0.u_replica.u_memory.u_macro", "1P 512x32", 9, 32),
    ("FFT delay", "u_engine0.u_fft.u_stage9.g_memory.u_delay.u_memory.u_macro", "2P 256x32", 8, 24),
    ("product", "u_engine0.u_product.u_memory.u_macro", "1P 512x32", 9, 24),
    ("ring", "u_framer.u_ring0.u_macro", "2P 512x32", 9, 32),
    ("gauge delay", "u_gauge.u_delay.u_macro", "2P 256x32", 8, 32),
    ("unwrap bank", "u_unwrap.g_bank[0].u_bank.u_macro", "1P 512x64", 9, 64),
]

# Pins that the wrappers tie, and the BIST port, which are not graded
CONSTANTS = {
    "1P": [("A_DLY", "tied 1, delay select"), ("A_BM", "tied all ones, bit mask"),
           ("A_BIST_*", "BIST port, tested by the memory test")],
    "2P": [("A_REN", "tied 0, port A only writes"), ("B_WEN", "tied 0, port B only reads"),
           ("B_DIN", "tied 0, port B only reads"), ("A_DLY, B_DLY", "tied 1, delay select"),
           ("A_BM, B_BM", "tied all ones, bit mask"),
           ("A_BIST_*, B_BIST_*", "BIST port, tested by the memory test")],
}

STEPS = ["memory test", "step 1", "step 2", "loading", "record 0", "record 1"]


def pins(kind, address_bits, read_bits):
    data = [0, (read_bits - 1) // 2, read_bits - 1]
    if kind.startswith("1P"):
        listed = [("A_ADDR[%d]" % bit, "address") for bit in range(address_bits)]
        listed += [("A_MEN", "chip enable"), ("A_WEN", "write enable"), ("A_REN", "read enable")]
    else:
        listed = [("A_ADDR[%d]" % bit, "write address") for bit in range(address_bits)]
        listed += [("A_MEN", "write port enable"), ("A_WEN", "write enable")]
        listed += [("B_ADDR[%d]" % bit, "read address") for bit in range(address_bits)]
        listed += [("B_MEN", "read port enable"), ("B_REN", "read enable")]
    listed += [("A_DIN[%d]" % bit, "data in") for bit in data]
    return listed


def faults():
    listed = []
    for role, instance, kind, address_bits, read_bits in ROLES:
        for pin, function in pins(kind, address_bits, read_bits):
            for stuck in (0, 1):
                listed.append((role, instance, pin, function, stuck))
    return listed


# ----------------------------------------------------------------------
# Misses
# ----------------------------------------------------------------------

# Reasons for the faults that the program misses, by role (or macro kind),
# pin and stuck value, from the RTL and the kit's model. A miss with no
# reason here is listed as such.
REASONS = [
    ("2P", r"A_MEN", 1, "redundant in function: A_WEN carries the same write strobe, and the macro writes only with both at 1"),
    ("2P", r"A_WEN", 1, "redundant in function: A_MEN carries the same write strobe, and the macro writes only with both at 1"),
    ("2P", r"B_MEN", 1, "redundant in function: B_REN carries the same read strobe, and the macro reads only with both at 1"),
    ("2P", r"B_REN", 1, "redundant in function: B_MEN carries the same read strobe, and the macro reads only with both at 1"),
    ("replica", r"A_MEN", 1, "adds reads only, since A_WEN still gates writes, and the engine takes replica data only in the cycle after its own read"),
    ("product", r"A_MEN", 1, "adds reads only, since A_WEN still gates writes, and the inverse pass takes data only in the cycle after its own read"),
    ("1P", r"A_REN", 1, "makes a write also drive the written word out (the model's write-through), which is never taken, since each word taken comes from a read of its own"),
    ("ring", r"A_DIN\[0\]", None, "bit 0 of the sample's I part, which the engine's input shift to FFT_WIDTH 12 drops with bits 3:1"),
    ("unwrap bank", r"A_DIN\[(31|63)\]", 0, "bit 3 of a bin's fading count, which two records raise to 2 at most, so every word written holds 0 there"),
]


def reason_of(role, pin, stuck):
    for key, pattern, reason_stuck, reason in REASONS:
        if key in (role, kind_of(role)[:2]) and re.fullmatch(pattern, pin) and reason_stuck in (None, stuck):
            return reason
    return "no reason established"


# ----------------------------------------------------------------------
# Bench include
# ----------------------------------------------------------------------

# The simulator joins a port's net across the hierarchy, so a force on the
# macro's pin would also hold every other load of the driving net. The
# force goes instead on the kit model's multiplexer after the pin, which
# takes the BIST port while BIST_EN is 1, so the fault stays on the one
# functional pin and the memory test sees the macro as the kit built it.
def force_line(role, instance, pin, function, stuck):
    name, _, bit = pin.partition("[")
    port, signal = name.split("_", 1)
    core = "bench.dut.%s.i_SRAM_%s_behavioral_bm_bist" % (instance, "1P" if kind_of(role).startswith("1P") else "2P")
    select = "[" + bit if bit else ""
    prefix = "" if kind_of(role).startswith("1P") else port + "_"
    return "force %s.%s%s_MUX%s = %s.%s_BIST_EN ? %s.%s_BIST_%s%s : 1'b%d;" % (
        core, prefix, signal, select, core, port, core, port, signal, select, stuck)


def kind_of(role):
    return [kind for name, _, kind, _, _ in ROLES if name == role][0]

def write_header(path, ignored):
    listed = faults()
    lines = ["// memory_faults.svh: fault list generated by scripts/memory_faults.py%s"
             % (", with the selection ignored" if ignored else ""),
             "",
             "localparam int FAULT_COUNT = %d;" % len(listed),
             "",
             "function automatic string fault_name(int id);",
             "  case (id)"]
    for number, (role, instance, pin, function, stuck) in enumerate(listed):
        lines.append('    %d: return "%s %s.%s (%s) stuck at %d";' % (number, role, instance, pin, function, stuck))
    lines += ['    default: return "no fault";', "  endcase", "endfunction", "",
              "task automatic apply_fault(int id);"]
    if ignored:
        lines.append("  // The selection is ignored, so that every run must pass")
    else:
        lines.append("  case (id)")
        for number, fault in enumerate(listed):
            lines.append("    %d: %s" % (number, force_line(*fault)))
        lines += ["    default: ;", "  endcase"]
    lines += ["endtask", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    print("memory_faults.py: %d faults in %s%s" % (len(listed), path, ", selection ignored" if ignored else ""))


# ----------------------------------------------------------------------
# Grading
# ----------------------------------------------------------------------

def read_run(path):
    # A run that ended with the bench's verdict gives detected or missed,
    # and one without it cannot be graded.
    if not os.path.exists(path):
        return None, "no log"
    text = open(path, errors="replace").read()
    if not re.search(r"^BENCH (PASS|FAIL)", text, re.M) or not re.search(r"^MEMORY_PROGRAM (PASS|FAIL)", text, re.M):
        return None, "no verdict"
    failed = re.search(r"^PROGRAM FAIL ([a-z0-9 ]+?), \d+ errors", text, re.M)
    if failed:
        return failed.group(1), None
    if re.search(r"^MEMORY_PROGRAM PASS", text, re.M) and re.search(r"^BENCH PASS", text, re.M):
        return "missed", None
    started = re.findall(r"^PROGRAM step (.+)$", text, re.M)
    return (started[-1] + " (run ended early)") if started else "before the program", None


def grade(folder, table, ignored):
    listed = faults()
    rows = []
    broken = []
    detected = 0
    by_step = {}
    for number, (role, instance, pin, function, stuck) in enumerate(listed):
        result, problem = read_run(os.path.join(folder, "fault_%d.log" % number))
        if problem:
            broken.append("fault %d (%s %s stuck at %d): %s" % (number, role, pin, stuck, problem))
            continue
        if result != "missed":
            detected += 1
            by_step[result] = by_step.get(result, 0) + 1
        rows.append((role, pin, function, str(stuck), result,
                     reason_of(role, pin, stuck) if result == "missed" else ""))

    for line in broken:
        print("GRADE ERROR %s" % line)
    if broken:
        print("GRADE FAIL %d of %d runs did not complete" % (len(broken), len(listed)))
        return 1

    if ignored:
        if detected:
            print("GRADE FAIL %d of %d runs with the selection ignored detected something" % (detected, len(listed)))
            return 1
        print("GRADE PASS %d runs with the selection ignored, 0 detections" % len(listed))
        return 0

    write_table(table, rows)
    print("GRADE PASS %d faults graded, %d detected, %d missed; %s; table in %s"
          % (len(listed), detected, len(listed) - detected,
             ", ".join("%s %d" % (step, by_step[step]) for step in sorted(by_step, key=step_order)), table))
    for row in rows:
        if row[4] == "missed":
            print("GRADE missed %s %s stuck at %s: %s" % (row[0], row[1], row[3], row[5]))
    return 0


def step_order(step):
    for number, name in enumerate(STEPS):
        if step.startswith(name):
            return number
    return len(STEPS)


def write_table(path, rows):
    header = ("Role", "Pin", "Function", "Stuck at", "Detected by", "Reason of a miss")
    widths = [max(len(row[i]) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()

    text = [rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]
    instances = ["%s: %s (%s)" % (role, instance, kind) for role, instance, kind, _, _ in ROLES]
    constants = ["%s macros: %s" % (kind, ", ".join("%s (%s)" % pair for pair in CONSTANTS[kind])) for kind in ("1P", "2P")]
    constants.append("FFT delay and product: A_DIN[31:24] (written as 0 at FFT_WIDTH 12 and never read)")
    with open(path, "w") as handle:
        handle.write(".. Generated by scripts/memory_faults.py from the runs of make grade-memory-program\n\n")
        handle.write("\n".join(["Instances:"] + instances + ["", "Not graded:"] + constants + ["", ""]))
        handle.write("\n".join(text))


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main(arguments):
    parser = argparse.ArgumentParser(description="Fault list and grading of the memory test program.")
    commands = parser.add_subparsers(dest="command", required=True)
    header = commands.add_parser("header", help="write the bench's fault list")
    header.add_argument("-o", "--output", required=True)
    header.add_argument("--ignored", action="store_true", help="a list whose selection forces nothing")
    commands.add_parser("count", help="print the number of faults")
    graded = commands.add_parser("grade", help="grade the runs' logs")
    graded.add_argument("folder")
    graded.add_argument("-o", "--output", required=True)
    graded.add_argument("--ignored", action="store_true", help="the runs had the selection ignored")
    options = parser.parse_args(arguments)

    if options.command == "header":
        write_header(options.output, options.ignored)
        return 0
    if options.command == "count":
        print(len(faults()))
        return 0
    return grade(options.folder, options.output, options.ignored)


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
