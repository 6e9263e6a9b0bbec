#!/usr/bin/env python3
# Routed standard-cell area against the scan netlist's fall
#
# A saving of area counts only where the layout keeps it: cells that
# synthesis drops and the layout's repair puts back save nothing. Against the
# reference release (a figure file with the scan netlist's and each
# revision's routed standard-cell area), the routed area of a revision must
# fall by at least the given share (90%) of the scan netlist's fall.
#
# The scan netlist's area is the sum of its standard cells; the routed area
# is the sum of the routed DEF's standard cells without fill and decap cells,
# as the utilization check counts them (tree, repair, taps, antennas and
# spares included). Macros are left out of both.

import argparse
import re
import sys

FILL = re.compile(r"^sg13g2_(fill|decap)_")


def fail(message):
    print("routed_area: FAIL, " + message)
    sys.exit(1)


def read_sizes(paths):
    sizes, blocks = {}, set()
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for block in re.split(r"\nMACRO\s+", text)[1:]:
            name = block.split()[0]
            size = re.search(r"\n\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block)
            if size:
                sizes[name] = float(size.group(1)) * float(size.group(2))
            if re.search(r"\n\s*CLASS\s+BLOCK", block):
                blocks.add(name)
    if not sizes:
        fail("no cell sizes in the LEF files")
    return sizes, blocks


# Reference figures: "key value" lines, # comments
def read_reference(path, revision):
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    values = {}
    for number, line in enumerate(lines, 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        parts = line.split()
        if len(parts) != 2:
            fail(f"{path} line {number} unparsed: '{line}'")
        try:
            values[parts[0]] = float(parts[1])
        except ValueError:
            fail(f"{path} line {number}: '{parts[1]}' is no number")
    for key in ("scan_um2", f"routed_{revision}_um2", "share"):
        if key not in values:
            fail(f"{path} gives no {key}")
    return values


def scan_area(path, sizes, blocks):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    area, cells = 0.0, 0
    for master in re.findall(r"^\s*([A-Za-z_]\w*)\s+\\?\S+\s*\(", text, re.M):
        if master == "module" or master in blocks:
            continue
        if master not in sizes:
            fail(f"scan netlist cell master {master} is not in the LEF")
        area += sizes[master]
        cells += 1
    if cells == 0:
        fail(f"no standard cell in {path}")
    return area, cells


def routed_area(path, sizes, blocks):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no COMPONENTS section")
    area, cells, seen = 0.0, 0, 0
    for master in re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M):
        seen += 1
        if master in blocks or FILL.match(master):
            continue
        if master not in sizes:
            fail(f"routed cell master {master} is not in the LEF")
        area += sizes[master]
        cells += 1
    if seen != int(section.group(1)):
        fail(f"{path} declares {section.group(1)} components and lists {seen}")
    return area, cells


def main():
    parser = argparse.ArgumentParser(description="Routed standard-cell area against the scan netlist's fall.")
    parser.add_argument("--revision", required=True, choices=["base", "shrink"])
    parser.add_argument("--reference", required=True, help="figures of the reference release")
    parser.add_argument("--scan", required=True, help="scan netlist")
    parser.add_argument("--routed", required=True, help="routed DEF of the revision")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the cells' sizes")
    args = parser.parse_args()

    sizes, blocks = read_sizes(args.lef)
    reference = read_reference(args.reference, args.revision)
    scan, scan_cells = scan_area(args.scan, sizes, blocks)
    routed, routed_cells = routed_area(args.routed, sizes, blocks)
    scan_fall = reference["scan_um2"] - scan
    routed_fall = reference[f"routed_{args.revision}_um2"] - routed
    share = reference["share"]
    print(f"routed_area: {args.revision} revision, reference {args.reference}")
    print(f"routed_area: scan netlist {scan:.0f} um2 ({scan_cells} cells) against {reference['scan_um2']:.0f}: "
          f"fall {scan_fall:.0f} um2 ({100 * scan_fall / reference['scan_um2']:.2f}%)")
    print(f"routed_area: routed cells {routed:.0f} um2 ({routed_cells} cells, fill and decap left out) against "
          f"{reference[f'routed_{args.revision}_um2']:.0f}: fall {routed_fall:.0f} um2")
    if scan_fall <= 0:
        fail(f"the scan netlist did not fall ({scan_fall:.0f} um2)")
    ratio = routed_fall / scan_fall
    print(f"routed_area: routed fall is {100 * ratio:.1f}% of the scan netlist's fall, at least {100 * share:.0f}% asked")
    if ratio < share:
        fail(f"the routed area fell by {routed_fall:.0f} um2, less than {100 * share:.0f}% of the scan netlist's "
             f"{scan_fall:.0f} um2")
    print("routed_area: PASS")


if __name__ == "__main__":
    main()
