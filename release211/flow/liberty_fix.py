#!/usr/bin/env python3
# Derates and bounded checks of a timing view

import argparse
import re
import sys
from pathlib import Path

DELAY_TABLES = ("cell_rise", "cell_fall")
CONSTRAINT_TABLES = {"rise_constraint": "rise", "fall_constraint": "fall"}
CHECK_KINDS = {"setup_rising": "setup", "hold_rising": "hold"}
ARC_KINDS = ("rising_edge", "falling_edge", "combinational")


# Read the derates of the view's constraints
# The model leaves them out of its clock-to-output arcs, which are scaled by
# them here, so cell and wire derates must be equal.
def read_derates(sdc):
    derates = {}
    for line in Path(sdc).read_text().splitlines():
        fields = line.split()
        if not fields or fields[0] != "set_timing_derate":
            continue
        side = "early" if "-early" in fields else "late" if "-late" in fields else None
        kind = "cell" if "-cell_delay" in fields else "net" if "-net_delay" in fields else None
        values = [field for field in fields[1:] if re.fullmatch(r"[0-9.]+", field)]
        if side is None or kind is None or len(values) != 1 or len(fields) != 4:
            raise SystemExit(f"liberty fix: cannot read '{line}' in {sdc}")
        derates[(side, kind)] = float(values[0])
    for side in ("early", "late"):
        if derates.get((side, "cell"), 1.0) != derates.get((side, "net"), 1.0):
            raise SystemExit(f"liberty fix: {side} cell and wire derates differ in {sdc}")
    return {side: derates.get((side, "cell"), 1.0) for side in ("early", "late")}


# Read each check's value at zero slews, as the view's session timed it
def read_points(path):
    points = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        pin, related, kind, edge, bound, value = line.split()
        if value == "none":
            raise SystemExit(f"liberty fix: no timed value for {pin} {kind} {edge}")
        points[(pin, related, kind, edge)] = (float(value), bound == "1")
    return points


def rewrite_values(lines, change):
    text = "".join(lines)
    numbers = [float(value) for value in re.findall(r"-?[0-9.]+(?:[eE][-+]?[0-9]+)?", text[text.index("("):])]
    first = numbers[0]
    replaced = re.sub(r"-?[0-9.]+(?:[eE][-+]?[0-9]+)?",
                      lambda match: f"{change(float(match.group(0))):.5f}",
                      text[text.index("("):])
    return text[:text.index("(")] + replaced, first


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model")
    parser.add_argument("--points", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    derates = read_derates(arguments.sdc)
    points = read_points(arguments.points)
    used = set()
    scaled = 0
    shifts = []
    out = []
    pin = related = timing_type = table = None
    early = False
    lines = Path(arguments.model).read_text().splitlines(keepends=True)
    index = 0
    while index < len(lines):
        line = lines[index]
        if match := re.match(r'\s+pin\("([^"]+)"\)', line):
            pin = match.group(1)
        elif re.match(r"\s+timing\(\)", line):
            related = timing_type = None
            early = False
        elif match := re.match(r'\s+related_pin : "([^"]+)"', line):
            related = match.group(1)
        elif match := re.match(r"\s+timing_type : (\w+)", line):
            timing_type = match.group(1)
        elif re.match(r"\s+sdf_cond :", line):
            early = True
        elif match := re.match(r"\s+(\w+)\((\w+)\)\s*\{", line):
            table = match.group(1)
        if line.lstrip().startswith("values(") and table is not None:
            block = [line]
            while not block[-1].rstrip().endswith(");"):
                index += 1
                block.append(lines[index])
            if table in DELAY_TABLES and timing_type in ARC_KINDS:
                factor = derates["early" if early else "late"]
                text, first = rewrite_values(block, lambda value: value * factor)
                out.append(text)
                scaled += 1
            elif table in CONSTRAINT_TABLES and timing_type in CHECK_KINDS:
                key = (pin, related, CHECK_KINDS[timing_type], CONSTRAINT_TABLES[table])
                if key not in points:
                    raise SystemExit(f"liberty fix: no timed value for {' '.join(key)}")
                used.add(key)
                value, bound = points[key]
                rows = [[float(number) for number in row.split(",")] for row in re.findall(r'"([^"]*)"', "".join(block))]
                shift = value - rows[0][0]
                # A check under a maximum delay ignores clock latency, so
                # every row takes the first, at zero clock transition
                if bound:
                    rows = [rows[0] for row in rows]
                indent = block[0][:len(block[0]) - len(block[0].lstrip())]
                body = ",\\\n ".join('"' + ",".join(f"{number + shift:.5f}" for number in row) + '"' for row in rows)
                out.append(f"{indent}values({body});\n")
                shifts.append((abs(shift), shift, key))
            else:
                out.extend(block)
            index += 1
            continue
        out.append(line)
        index += 1
    unused = set(points) - used
    if unused:
        raise SystemExit(f"liberty fix: {len(unused)} timed checks not in the model, first {' '.join(sorted(unused)[0])}")
    Path(arguments.out).write_text("".join(out))
    shifts.sort(reverse=True)
    print(f"liberty fix: scaled {scaled} delay tables by {derates['late']} (late) and {derates['early']} (early)")
    print(f"liberty fix: shifted {len(shifts)} check tables to their timed values at zero slews")
    for size, shift, key in shifts[:5]:
        print(f"liberty fix:   {' '.join(key)} by {shift:+.4f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
