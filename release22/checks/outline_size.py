#!/usr/bin/env python3
# Scan netlist area for the outline, from the synthesized netlist
#
# The outline is sized from the scan netlist's standard-cell area, but the
# scan netlist is written after the floorplan. This script gives that area
# from the synthesized netlist and the scan rules of the layout's settings:
#   + the synthesized netlist's standard cells (macros left out),
#   + for every flip-flop, its scan twin's area less its own (kit LEF),
#   + one AND gate at each chain's tail (scan_and_master),
#   - the drivers that hold scan_out low in the synthesized netlist and drive
#     nothing else, which the stitch step removes,
#   + one lockup latch and its tie cell for each chain that may pass from
#     cfg_clk to clk_core. Which chains do depends on the first placement,
#     so every chain is counted: the figure is an upper bound by at most
#     that many latches and tie cells less the ones that the stitch inserts.
# The floorplan reads the figure from the file that this script writes; the
# utilization check then measures the real scan netlist against the outline.

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from area_breakdown import read_lef, read_netlist, norm  # noqa: E402


def fail(message):
    print("outline_size: FAIL, " + message, file=sys.stderr)
    sys.exit(1)


# Values of the layout's settings
def read_settings(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    values = {}
    for name in ("scan_chain_count", "lockup_master", "tie_high_master", "scan_and_master", "macro_master"):
        match = re.search(r"^set\s+" + name + r"\s+(\S+)\s*$", text, re.M)
        if not match:
            fail(f"{path} sets no {name}")
        values[name] = match.group(1)
    match = re.search(r"^set\s+scan_twins\s+\{(.*?)\}", text, re.M | re.S)
    if not match:
        fail(f"{path} sets no scan_twins")
    words = match.group(1).split()
    if not words or len(words) % 2:
        fail(f"scan_twins in {path} is not a list of pairs")
    values["scan_twins"] = dict(zip(words[0::2], words[1::2]))
    return values


def main():
    parser = argparse.ArgumentParser(description="Scan netlist area for the outline, from the synthesized netlist.")
    parser.add_argument("netlist", help="synthesized netlist")
    parser.add_argument("--settings", required=True, help="the layout's settings.tcl")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the cells' sizes")
    parser.add_argument("--out", required=True, help="file for the cell_area_um2 line")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes, lef_outputs = read_lef(args.lef)
    instances, output_ports, aliases = read_netlist(args.netlist)
    for name in [settings[key] for key in ("lockup_master", "tie_high_master", "scan_and_master")] + \
            list(settings["scan_twins"].values()):
        if name not in sizes:
            fail(f"the LEF has no cell {name}")

    # Synthesized standard cells and the flip-flops' twins
    cells = 0
    area = 0.0
    twins = 0
    twin_area = 0.0
    for name, (master, _) in instances.items():
        if master not in sizes:
            fail(f"cell {name} of master {master} is not in the LEF")
        if master == settings["macro_master"]:
            continue
        cells += 1
        area += sizes[master]
        if master in settings["scan_twins"]:
            twins += 1
            twin_area += sizes[settings["scan_twins"][master]] - sizes[master]
        elif re.match(r"sg13g2_s?df", master):
            fail(f"flip-flop {name} ({master}) has no scan twin in the settings")
    if twins == 0:
        fail("no flip-flop in the netlist")

    # Drivers of scan_out that the stitch step removes
    # A driver goes when all its loads were scan_out ports; its inputs'
    # drivers go in turn when they then drive nothing.
    loads = {}
    driver_of = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in lef_outputs.get(master, ()):
                driver_of[net] = name
            else:
                loads.setdefault(net, []).append(name)
    ports_on = {}
    for port in output_ports:
        ports_on.setdefault(port, []).append(port)
    for left, right in aliases:
        if left in output_ports:
            ports_on.setdefault(right, []).append(left)
    chains = int(settings["scan_chain_count"])
    scan_nets = [net for net, ports in ports_on.items() if any(re.match(r"scan_out\[\d+\]$", port) for port in ports)]
    scan_ports = [port for ports in ports_on.values() for port in ports if re.match(r"scan_out\[\d+\]$", port)]
    if len(scan_ports) != chains:
        fail(f"found {len(scan_ports)} scan_out ports, expected {chains}")
    removed = {}
    lost_ports = set(scan_ports)

    def remove(name):
        if name in removed:
            return
        master, pins = instances[name]
        for pin, net in pins.items():
            if pin in lef_outputs.get(master, ()):
                others = [port for port in ports_on.get(net, []) if port not in lost_ports]
                if others or any(load not in removed for load in loads.get(net, [])):
                    return
        removed[name] = master
        for pin, net in pins.items():
            if pin not in lef_outputs.get(master, ()) and net in driver_of:
                remove(driver_of[net])

    for net in scan_nets:
        if net in driver_of:
            remove(driver_of[net])
    removed_area = sum(sizes[master] for master in removed.values())

    lockup_area = sizes[settings["lockup_master"]] + sizes[settings["tie_high_master"]]
    gate_area = sizes[settings["scan_and_master"]]
    total = area + twin_area + chains * gate_area - removed_area + chains * lockup_area

    lines = [
        "# Scan netlist area for the outline, written by release22/checks/outline_size.py",
        f"# synthesized netlist {args.netlist}: {cells} standard cells, {area:.2f} um2",
        f"# scan twins of {twins} flip-flops: +{twin_area:.2f} um2",
        f"# {chains} chain tail gates ({settings['scan_and_master']}): +{chains * gate_area:.2f} um2",
        f"# {len(removed)} scan_out drivers removed ({', '.join(sorted(set(removed.values())))}): -{removed_area:.2f} um2",
        f"# at most {chains} lockup latches with tie cells ({settings['lockup_master']}, "
        f"{settings['tie_high_master']}): +{chains * lockup_area:.2f} um2",
        f"cell_area_um2 {total:.2f}",
    ]
    partial = args.out + ".partial"
    with open(partial, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(partial, args.out)
    print("\n".join(line.lstrip("# ") for line in lines))


if __name__ == "__main__":
    main()
