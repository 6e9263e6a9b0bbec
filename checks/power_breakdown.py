#!/usr/bin/env python3
# Power by cell class and by unit

import argparse
import csv
import re
import sys
from collections import defaultdict

CLOCK_NAMES = re.compile(r"^(clkbuf|cfg_clk_balance_)|_(clock|tap)\d*$")
REPAIR_NAMES = re.compile(r"^(rebuffer|hold|input|output|fanout|load_slew|max_cap|split|wire|remap|scan_out_buffer)")
FLOP_CELLS = re.compile(r"^sg13g2_(s?dfrbp|dllrq|dlhq|dfrbpq)")
CLASSES = [
    "SRAM macros",
    "Flip-flops and lockup latches",
    "Clock tree buffers",
    "Clock gates",
    "Logic",
    "Repair, port and hold buffers and inverters",
    "Hold delay cells",
    "Fill, taps, antennas and spares",
]


def fail(message):
    print("power_breakdown: " + message, file=sys.stderr)
    sys.exit(1)


# Sort an instance into its class
def cell_class(name, cell):
    if cell.startswith("RM_IHPSG13"):
        return "SRAM macros"
    if FLOP_CELLS.match(cell):
        return "Flip-flops and lockup latches"
    if "slgcp" in cell or "lgcp" in cell:
        return "Clock gates"
    if cell.startswith("sg13g2_dlygate"):
        return "Hold delay cells"
    if re.match(r"sg13g2_(fill|decap|antenna|tap)", cell) or name.startswith("spare_"):
        return "Fill, taps, antennas and spares"
    if re.match(r"sg13g2_(buf|inv)_", cell):
        if CLOCK_NAMES.search(name):
            return "Clock tree buffers"
        if REPAIR_NAMES.match(name):
            return "Repair, port and hold buffers and inverters"
    return "Logic"


# Name the unit of a named instance
def unit_of(name):
    if "." not in name:
        return "(flat)"
    return name.split(".", 1)[0].split("[", 1)[0]


def main():
    parser = argparse.ArgumentParser(description="Group the sign-off's instance power by class and unit.")
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--title", default="", help="title line of the tables")
    parser.add_argument("--leaves", action="store_true", help="also list clock tree buffers by size and level")
    args = parser.parse_args()

    by_class = defaultdict(lambda: [0, 0.0])
    by_unit = defaultdict(lambda: defaultdict(lambda: [0, 0.0]))
    leaves = defaultdict(lambda: [0, 0.0])
    total = 0.0
    try:
        with open(args.instances) as handle:
            rows = csv.DictReader(handle, delimiter="\t")
            missing = {"instance", "cell", "total_w"} - set(rows.fieldnames or [])
            if missing:
                fail(f"{args.instances} lacks the columns {sorted(missing)}")
            for row in rows:
                name, cell = row["instance"], row["cell"]
                try:
                    watts = float(row["total_w"])
                except ValueError:
                    fail(f"unreadable power '{row['total_w']}' of {name}")
                kind = cell_class(name, cell)
                by_class[kind][0] += 1
                by_class[kind][1] += watts
                if kind in ("Flip-flops and lockup latches", "Clock gates"):
                    entry = by_unit[unit_of(name)][kind]
                    entry[0] += 1
                    entry[1] += watts
                if kind == "Clock tree buffers":
                    level = "leaf" if name.startswith("clkbuf_leaf") else "level"
                    entry = leaves[(level, cell)]
                    entry[0] += 1
                    entry[1] += watts
                total += watts
    except OSError as error:
        fail(str(error))
    if total <= 0.0:
        fail(f"{args.instances} holds no power")

    print(f"Power by class{': ' + args.title if args.title else ''}")
    print(f"{'Class':48} {'mW':>8} {'Cells':>7}")
    for kind in CLASSES:
        count, watts = by_class.get(kind, [0, 0.0])
        print(f"{kind:48} {watts * 1e3:8.2f} {count:7d}")
    print(f"{'Total':48} {total * 1e3:8.2f} {sum(c for c, _ in by_class.values()):7d}")
    print()
    print("Flip-flops and clock gates by unit")
    print(f"{'Unit':24} {'Flop mW':>8} {'Flops':>6} {'Gate mW':>8} {'Gates':>6}")
    for unit in sorted(by_unit, key=lambda u: -sum(w for _, w in by_unit[u].values())):
        flops = by_unit[unit]["Flip-flops and lockup latches"]
        gates = by_unit[unit]["Clock gates"]
        print(f"{unit:24} {flops[1] * 1e3:8.2f} {flops[0]:6d} {gates[1] * 1e3:8.3f} {gates[0]:6d}")
    if args.leaves:
        print()
        print("Clock tree buffers by level and size")
        print(f"{'Level':6} {'Cell':16} {'Count':>6} {'mW':>8}")
        for (level, cell), (count, watts) in sorted(leaves.items()):
            print(f"{level:6} {cell:16} {count:6d} {watts * 1e3:8.3f}")


if __name__ == "__main__":
    main()
