#!/usr/bin/env python3
"""Write the 133 MHz grade's design files and sign-off configurations.

The 133 MHz grade runs the same logic on the same layout as the 125 MHz
grade (specification, speed grades). Its files are the 125 MHz grade's with
these changes alone:

- design files: clk_core at 7.5 ns and clk_cfg at 15.0 ns, period and target;
- configurations: the grade's locked limits and design file, GRADE_PERIOD
  set to 7.5 in every mode, which the constraints read, the power goals at
  release 1.3's energy per cycle, and the top's engine entry pointing at the
  engine's run of the same grade and workload.

Every other line is copied. make grades writes the files and make
check-grades fails where a committed one differs from what this script
writes.

    grade_configs.py SOURCE OUTPUT
"""

import json
import re
import sys

GRADE = "133"
CORE_PERIOD = 7.5
CFG_PERIOD = 15.0

# Release 1.3's goals at 125 MHz, scaled by 133.33 / 125 (specification,
# speed grades): the same energy per cycle
POWER_GOALS = {"35.4": "37.7", "173.6": "185.1"}

# The top's engine entries: each 125 MHz run's report and its 133 MHz twin
ENGINE_REPORTS = {
    "build/signoff/pc_engine/report.json": "build/signoff/pc_engine_133/report.json",
    "build/signoff/pc_engine_mbist/report.json": "build/signoff/pc_engine_133_mbist/report.json",
}

DESIGNS = {
    "designs/pc_engine.json": "designs/pc_engine_133.json",
    "design.json": "designs/rosebud_das_133.json",
}


def design(source, output):
    with open(source) as handle:
        data = json.load(handle)
    periods = {"clk_core": CORE_PERIOD, "clk_cfg": CFG_PERIOD}
    for clock in data["clocks"]:
        if clock["port"] not in periods:
            sys.exit(f"grade_configs: {source} has clock {clock['port']} of no known grade period")
        clock["period_ns"] = periods[clock["port"]]
        clock["target_ns"] = periods[clock["port"]]
    # The file is JSON, which holds no comment: the make rule and this
    # script name it as generated.
    with open(output, "w") as handle:
        json.dump(data, handle, indent=2)
        handle.write("\n")


def config(source, output):
    with open(source) as handle:
        lines = handle.read().split("\n")
    out = []
    count = {"include": 0, "design": 0, "mode": 0, "power": 0}
    index = 0
    in_power_goal = False
    while index < len(lines):
        line = lines[index]
        index += 1
        if line.startswith("include"):
            new = re.sub(r'"signoff/(\w+)\.limits\.toml"', r'"signoff/\1_%s.limits.toml"' % GRADE, line)
            if new == line:
                sys.exit(f"grade_configs: {source}: the include names no limits file")
            count["include"] += 1
            out.append(new)
            continue
        if line.startswith("design"):
            match = re.match(r'design\s*=\s*"([^"]+)"', line)
            if not match:
                sys.exit(f"grade_configs: {source}: unparsed design line: {line}")
            name = match.group(1)
            if name in DESIGNS:
                new = line.replace(f'"{name}"', f'"{DESIGNS[name]}"')
            elif name.startswith("build/eco/") and name.endswith(".json"):
                new = line.replace(f'"{name}"', f'"{name[:-5]}_{GRADE}.json"')
            else:
                sys.exit(f"grade_configs: {source}: design file {name} has no 133 MHz twin")
            count["design"] += 1
            out.append(new)
            continue
        if line.strip() == "[[mode]]":
            # The block runs to the next table: its sdc line gains the
            # grade's variable after it.
            out.append(line)
            block = []
            while index < len(lines) and not lines[index].startswith("["):
                block.append(lines[index])
                index += 1
            if any(entry.startswith("vars") for entry in block):
                sys.exit(f"grade_configs: {source}: a mode already sets vars")
            sdc = [n for n, entry in enumerate(block) if entry.startswith("sdc")]
            if len(sdc) != 1:
                sys.exit(f"grade_configs: {source}: a mode without one sdc line")
            block.insert(sdc[0] + 1, 'vars = { GRADE_PERIOD = "7.5" }')
            out.extend(block)
            count["mode"] += 1
            continue
        if line.strip() == "[[goal]]":
            in_power_goal = False
        if line.strip() == 'figure = "power_mw"':
            in_power_goal = True
        if in_power_goal and line.startswith("max"):
            value = line.split("=")[1].strip()
            if value not in POWER_GOALS:
                sys.exit(f"grade_configs: {source}: power goal {value} has no 133 MHz value")
            out.append(f"max = {POWER_GOALS[value]}")
            count["power"] += 1
            in_power_goal = False
            continue
        if line.startswith("report"):
            match = re.match(r'report\s*=\s*"([^"]+)"', line)
            if not match or match.group(1) not in ENGINE_REPORTS:
                sys.exit(f"grade_configs: {source}: unparsed engine report line: {line}")
            out.append(line.replace(match.group(1), ENGINE_REPORTS[match.group(1)]))
            continue
        out.append(line)
    if count["include"] != 1 or count["design"] != 1 or count["mode"] == 0:
        sys.exit(f"grade_configs: {source}: include, design or modes not found ({count})")
    # The header names the committed file, wherever this copy is written
    name = output[output.rindex("signoff/"):] if "signoff/" in output else output
    header = [
        f"# {name}: generated by scripts/grade_configs.py (make grades) from",
        f"# {source}, the 133 MHz grade's twin of that configuration: clk_core",
        "# at 7.5 ns and clk_cfg at 15.0 ns (GRADE_PERIOD in every mode), the",
        "# grade's locked limits and design file, the power goal at release 1.3's",
        "# energy per cycle and the engine entry at the engine's 133 MHz run.",
        "# Do not edit: change the source and run make grades.",
        "",
    ]
    with open(output, "w") as handle:
        handle.write("\n".join(header + out))


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, output = sys.argv[1:]
    if source.endswith(".json"):
        design(source, output)
    elif source.endswith(".toml"):
        config(source, output)
    else:
        sys.exit(f"grade_configs: {source} is neither a design file nor a configuration")


if __name__ == "__main__":
    main()
