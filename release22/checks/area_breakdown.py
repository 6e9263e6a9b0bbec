#!/usr/bin/env python3
# Standard-cell area of a netlist by unit and by cell class
#
# Reads a flat gate netlist and the kit's LEF. Registers, latches, clock gates
# and macros keep their RTL names, so their unit is the first part of the
# name (slot[N] banks count as one unit). Synthesis names the logic cells by
# number, so each such cell is given the unit of the nearest register, clock
# gate, macro or output port that its output reaches, stepping forward cell by
# cell (the first unit by name where two are equally near). A logic cell that
# reaches none of them (a spare cell, or a cell whose output is open) counts
# under "(unreached)". Fill, decap, tap and antenna cells are left out.
#
# A cell whose master no class takes, or that the LEF lacks, fails the run.
# With --slack, each unit also gets the worst setup slack of its endpoints
# (the lines of the unit slack script: "pin slack").

import argparse
import re
import sys
from collections import defaultdict, deque

# Cell classes, first match wins
CLASSES = [
    ("scan flops", r"^sg13g2_sdfrbpq?_\d+$|^sg13g2_sdfbbp_\d+$"),
    ("flops", r"^sg13g2_dfrbpq?_\d+$"),
    ("clock gates", r"^sg13g2_s?lgcp_\d+$"),
    ("lockup latches", r"^sg13g2_dl[lh]r?q?_\d+$"),
    ("adders and XORs", r"^sg13g2_(xor2|xnor2|xor3|xnor3|fa|ha)_\d+$"),
    ("multiplexers", r"^sg13g2_mux[24]_\d+$"),
    ("inverters and buffers", r"^sg13g2_(inv|buf|dlygate4sd\d)_\d+$|^sg13g2_dlygate4sd\d_\d+$"),
    ("tie cells", r"^sg13g2_tie(hi|lo)$"),
    ("other logic", r"^sg13g2_(a21o|a21oi|a221oi|a22oi|a21boi|a2bb2oi|and2|and3|and4|nand2|nand2b|nand3|nand3b|nand4|"
                    r"nor2|nor2b|nor3|nor4|o21ai|o21a|o21bai|o2bb2ai|o22ai|o221ai|or2|or3|or4|einvn|ebufn|sighold)_\d+$"),
]
LEFT_OUT = re.compile(r"^sg13g2_(fill|decap|antennanp|tap)")
MACRO = re.compile(r"^RM_IHPSG13_")
STOP_CLASSES = {"scan flops", "flops", "clock gates", "lockup latches"}
ORDER = [name for name, _ in CLASSES]


def fail(message):
    print("area_breakdown: FAIL, " + message, file=sys.stderr)
    sys.exit(1)


def cell_class(master):
    for name, pattern in CLASSES:
        if re.match(pattern, master):
            return name
    return None


# Sizes and output pins of every cell in the LEF files
def read_lef(paths):
    sizes, outputs = {}, defaultdict(set)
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
            for pin in re.finditer(r"\n\s*PIN\s+(\S+)(.*?)\n\s*END\s+\1", block, re.S):
                if re.search(r"DIRECTION\s+OUTPUT", pin.group(2)):
                    outputs[name].add(pin.group(1))
    if not sizes:
        fail("no cell sizes in the LEF files")
    return sizes, outputs


# Instances of the netlist's top module: name -> (master, {pin: net})
def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"\bmodule\s+(\S+?)\s*[(;]", text)
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, a flat netlist has one")
    body = text.split(";", 1)[1]
    outputs, aliases, instances = set(), [], {}
    token = r"(\\\S+\s|[A-Za-z_][\w$]*(?:\s*\[\d+\])?)"
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("endmodule"):
            continue
        words = statement.split(None, 1)
        head = words[0]
        if head in ("wire", "input", "inout"):
            continue
        if head == "output":
            declared = words[1]
            width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", declared)
            if width:
                high, low, names = int(width.group(1)), int(width.group(2)), width.group(3)
                for name in re.split(r"\s*,\s*", names.strip()):
                    for bit in range(min(high, low), max(high, low) + 1):
                        outputs.add(f"{name.strip()}[{bit}]")
            else:
                for name in re.split(r"\s*,\s*", declared.strip()):
                    outputs.add(name.strip())
            continue
        if head == "assign":
            match = re.match(r"assign\s+" + token + r"\s*=\s*" + token, statement + " ")
            if not match:
                fail(f"unparsed assignment '{statement[:80]}'")
            aliases.append((norm(match.group(1)), norm(match.group(2))))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            fail(f"unparsed statement '{statement[:80]}'")
        master, name, pins = match.groups()
        connections = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", pins, re.S):
            if pin.group(2):
                connections[pin.group(1)] = norm(pin.group(2))
        instances[name.lstrip("\\").strip()] = (master, connections)
    if not instances:
        fail(f"no instance in {path}")
    return instances, outputs, aliases


def norm(net):
    net = net.strip()
    if net.startswith("\\"):
        return net[1:].strip()
    return re.sub(r"\s+", "", net)


# The unit of a named instance
def unit_of(name):
    first = re.split(r"[./]", name, 1)[0]
    if re.match(r"slot\[\d+\]$", first):
        part = name.split(".")[1] if "." in name else ""
        return "slot[*]." + part.split("[")[0] if part else "slot[*]"
    if "." not in name and "/" not in name:
        return None
    return first.split("[")[0]


def main():
    parser = argparse.ArgumentParser(description="Standard-cell area by unit and by cell class.")
    parser.add_argument("netlist", help="flat gate netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the cells' sizes")
    parser.add_argument("--slack", help="endpoint slacks at placement, 'pin slack' a line")
    parser.add_argument("--title", default="", help="title of the tables")
    parser.add_argument("--csv", help="also write the unit table here")
    args = parser.parse_args()

    sizes, lef_outputs = read_lef(args.lef)
    instances, output_ports, aliases = read_netlist(args.netlist)

    # Class every cell; fail on one that no class takes
    kind, area = {}, {}
    left_out = 0
    for name, (master, _) in instances.items():
        if LEFT_OUT.match(master):
            left_out += 1
            continue
        if master not in sizes:
            fail(f"cell {name} of master {master} is not in the LEF")
        if MACRO.match(master):
            kind[name] = "macro"
        else:
            found = cell_class(master)
            if found is None:
                fail(f"cell {name} of master {master} fits no class")
            kind[name] = found
        area[name] = sizes[master]

    # Nets: which pins read each net, and which net each cell drives
    alias_of = {}
    for left, right in aliases:
        alias_of[left] = right
    def root(net):
        seen = 0
        while net in alias_of and seen < 100:
            net, seen = alias_of[net], seen + 1
        return net
    readers = defaultdict(list)
    driven = defaultdict(list)
    for name, (master, pins) in instances.items():
        if name not in kind:
            continue
        for pin, net in pins.items():
            if pin in lef_outputs.get(master, ()):
                driven[name].append(root(net))
            else:
                readers[root(net)].append(name)
    port_nets = defaultdict(set)
    for port in output_ports:
        port_nets[root(port)].add(port)
    for left, right in aliases:
        if left in output_ports:
            port_nets[root(right)].add(left)

    # Units of named cells, then of logic cells by the nearest one forward
    unit = {}
    for name, cell_kind in kind.items():
        if cell_kind in STOP_CLASSES or cell_kind == "macro":
            found = unit_of(name)
            unit[name] = found if found else "(top)"
    logic = [name for name, cell_kind in kind.items() if name not in unit]
    drivers_of = defaultdict(list)
    for name in logic:
        for net in driven[name]:
            drivers_of[net].append(name)
    # Search backward from every reader that has a unit, and from ports
    distance = {}
    queue = deque()
    def seed(net, owner):
        for driver in drivers_of.get(net, ()):
            best = distance.get(driver)
            if best is None or (best[0] == 1 and owner < best[1]):
                if best is None:
                    queue.append(driver)
                distance[driver] = (1, owner)
    for net, reading in readers.items():
        owners = sorted(unit[reader] for reader in reading if reader in unit)
        if owners:
            seed(net, owners[0])
    for net in port_nets:
        seed(net, "(output ports)")
    while queue:
        name = queue.popleft()
        steps, owner = distance[name]
        for pin_master_name in [name]:
            master, pins = instances[pin_master_name]
            for pin, net in pins.items():
                if pin in lef_outputs.get(master, ()):
                    continue
                for driver in drivers_of.get(root(net), ()):
                    best = distance.get(driver)
                    if best is None:
                        distance[driver] = (steps + 1, owner)
                        queue.append(driver)
                    elif best[0] == steps + 1 and owner < best[1]:
                        distance[driver] = (steps + 1, owner)
    for name in logic:
        unit[name] = distance[name][1] if name in distance else "(unreached)"

    # Worst slack of each unit's endpoints
    worst = {}
    if args.slack:
        try:
            lines = open(args.slack).read().split("\n")
        except OSError as error:
            fail(f"cannot read {args.slack}: {error}")
        for number, line in enumerate(lines, 1):
            if not line.strip():
                continue
            parts = line.split()
            if len(parts) != 2:
                fail(f"{args.slack} line {number} unparsed: '{line}'")
            pin, value = parts
            try:
                slack = float(value)
            except ValueError:
                fail(f"{args.slack} line {number}: slack '{value}' is no number")
            owner = unit_of(pin.split("/")[0]) if "/" in pin else "(output ports)"
            owner = owner or "(top)"
            worst[owner] = min(worst.get(owner, slack), slack)
        if not worst:
            fail(f"no endpoint in {args.slack}")

    # Tables
    table = defaultdict(lambda: defaultdict(float))
    counts = defaultdict(int)
    for name, cell_kind in kind.items():
        if cell_kind == "macro":
            continue
        table[unit[name]][cell_kind] += area[name]
        counts[unit[name]] += 1
    total = sum(sum(row.values()) for row in table.values())
    macros = sum(1 for cell_kind in kind.values() if cell_kind == "macro")
    title = args.title or args.netlist
    print(f"area_breakdown: {title}")
    print(f"area_breakdown: {len(kind) - macros} standard cells, {total:.0f} um2, "
          f"{macros} macros left out, {left_out} fill, decap, tap and antenna cells left out")
    print()
    print("By class")
    by_class = defaultdict(float)
    by_class_count = defaultdict(int)
    for name, cell_kind in kind.items():
        if cell_kind != "macro":
            by_class[cell_kind] += area[name]
            by_class_count[cell_kind] += 1
    for cell_kind in ORDER:
        if by_class_count[cell_kind]:
            print(f"  {cell_kind:24s} {by_class_count[cell_kind]:7d} {by_class[cell_kind]:11.0f} um2 "
                  f"{100 * by_class[cell_kind] / total:5.1f}%")
    print()
    short = {"scan flops": "scan", "flops": "flops", "clock gates": "gates", "lockup latches": "lockup",
             "adders and XORs": "xor", "multiplexers": "mux", "inverters and buffers": "inv/buf",
             "tie cells": "tie", "other logic": "logic"}
    shown = [cell_kind for cell_kind in ORDER if by_class_count[cell_kind]]
    header = f"  {'unit':26s} {'cells':>6s} {'area um2':>10s} {'share':>6s} " + \
        " ".join(f"{short[cell_kind]:>8s}" for cell_kind in shown)
    if worst:
        header += f" {'slack ns':>9s}"
    print("By unit (um2 by class)")
    print(header)
    rows = []
    for owner, row in sorted(table.items(), key=lambda item: -sum(item[1].values())):
        line = f"  {owner:26s} {counts[owner]:6d} {sum(row.values()):10.0f} {100 * sum(row.values()) / total:5.1f}% " + \
            " ".join(f"{row[cell_kind]:8.0f}" for cell_kind in shown)
        if worst:
            line += f" {worst[owner]:9.3f}" if owner in worst else f" {'-':>9s}"
        print(line)
        rows.append((owner, counts[owner], sum(row.values()), [row[cell_kind] for cell_kind in shown],
                     worst.get(owner)))
    if args.csv:
        with open(args.csv, "w") as handle:
            handle.write("unit,cells,area_um2," + ",".join(shown) + (",worst_setup_slack_ns" if worst else "") + "\n")
            for owner, cells, unit_area, parts, slack in rows:
                handle.write(f"{owner},{cells},{unit_area:.1f}," + ",".join(f"{part:.1f}" for part in parts) +
                             (f",{slack:.3f}" if worst and slack is not None else ("," if worst else "")) + "\n")


if __name__ == "__main__":
    main()
