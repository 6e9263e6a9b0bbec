#!/usr/bin/env python3
# Parasitics of the comparison harness

import argparse
import re
import sys
from pathlib import Path

OFFSET = 1000000


# Read the harness's pairs: context, direction, port, clock, timed pin
def read_pairs(path):
    pairs = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        context, direction, port, clock, timed_pin, start = line.split()
        pairs[(context, port)] = (direction, timed_pin)
    return pairs


# Split the block's file into its header, name map, ports and nets
def read_spef(path):
    text = Path(path).read_text()
    head, found, rest = text.partition("*NAME_MAP")
    name_map, found_ports, rest = rest.partition("*PORTS")
    ports_text, found_nets, nets_text = rest.partition("*D_NET")
    if not (found and found_ports and found_nets):
        raise SystemExit(f"harness spef: {path} lacks its name map, ports or nets")
    ports = {}
    for line in ports_text.splitlines():
        fields = line.split()
        if fields:
            ports[fields[0]] = fields[1]
    nets = []
    for block in ("*D_NET" + nets_text).split("*D_NET")[1:]:
        lines = block.strip().splitlines()
        if not lines or lines[-1].strip() != "*END":
            raise SystemExit(f"harness spef: a net of {path} does not end with *END")
        nets.append(lines)
    return head, name_map, ports, nets


# Rename the nodes of one net and split it into its sections
def convert(lines, rename, port_kind):
    sections = {"*CONN": [], "*CAP": [], "*RES": []}
    current = None
    for line in lines[1:-1]:
        fields = line.split()
        if not fields:
            continue
        if fields[0] in sections:
            current = fields[0]
            continue
        if current is None:
            raise SystemExit(f"harness spef: unread line '{line}'")
        if current == "*CONN":
            node = rename(fields[1])
            if fields[0] == "*P" and node != fields[1]:
                sections[current].append(f"*I {node} {port_kind[fields[1]]}")
            else:
                sections[current].append(" ".join([fields[0], node] + fields[2:]))
        else:
            sections[current].append([rename(field) for field in fields[1:]])
    return sections


def write_net(out, name, cap, sections):
    out.append(f"*D_NET {name} {cap:.6g}")
    out.append("*CONN")
    out.extend(sections["*CONN"])
    for kind in ("*CAP", "*RES"):
        if sections[kind]:
            out.append(kind)
            out.extend(f"{number} {' '.join(fields)}" for number, fields in enumerate(sections[kind], 1))
    out.append("*END")
    out.append("")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("--pairs", required=True)
    parser.add_argument("--contexts", nargs="+", required=True)
    parser.add_argument("--joined", nargs="+", required=True, help="ports tied to one harness net in every context")
    parser.add_argument("--held", nargs="+", required=True, help="common ports held at a constant, left without parasitics")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    pairs = read_pairs(arguments.pairs)
    head, name_map, ports, nets = read_spef(arguments.spef)
    for port in arguments.joined + arguments.held:
        if port not in ports:
            raise SystemExit(f"harness spef: the block has no port {port}")
    common = set(arguments.joined) | set(arguments.held)
    for context in arguments.contexts:
        missing = [port for port in ports if port not in common and (context, port) not in pairs]
        if missing:
            raise SystemExit(f"harness spef: no {context} harness pin for {' '.join(missing[:5])}")

    out = []
    for line in head.splitlines():
        out.append('*DESIGN "fleurance_harness"' if line.startswith("*DESIGN ") else line)
    out.append("*NAME_MAP")
    merged = {port: {"cap": 0.0, "*CONN": [f"*P {port} I"], "*CAP": [], "*RES": []} for port in arguments.joined}
    converted = []
    for number, context in enumerate(arguments.contexts):
        offset = OFFSET * (number + 1)
        port_node = {port: port for port in common}
        port_kind = {}
        for port in ports:
            if port in common:
                continue
            direction, timed_pin = pairs[(context, port)]
            instance, pin = timed_pin.rsplit("/", 1)
            port_node[port] = f"{instance}:{pin}"
            port_kind[port] = "O" if direction == "input" else "I"

        # Rename a node: a common net's inner nodes take the harness net's
        # name, numbered apart for each context
        joined_index = {}

        def rename(token, offset=offset, port_node=port_node, joined_index=joined_index):
            if token.startswith("*") and token[1:2].isdigit():
                index, colon, suffix = token[1:].partition(":")
                if colon and f"*{index}" in joined_index and suffix.isdigit():
                    return f"{joined_index['*' + index]}:{int(suffix) + offset}"
                return f"*{int(index) + offset}{colon}{suffix}"
            return port_node.get(token, token)

        # Name map: the block's nets and instances go under the context's
        # instance, and its port nets take the harness nets' names
        for line in name_map.splitlines():
            fields = line.split()
            if not fields:
                continue
            index, name = fields
            if name in common:
                joined_index[index] = name
                continue
            if name in ports:
                direction, timed_pin = pairs[(context, name)]
                flat = re.sub(r"\[(\d+)\]$", r"_\1", name)
                name = f"{context}_{'to' if direction == 'input' else 'from'}_{flat}"
            else:
                name = f"u_{context}/{name}"
            out.append(f"{rename(index)} {name}")

        # Nets: the common ports' nets of every context join one harness net
        for lines in nets:
            index, cap = lines[0].split()[:2]
            sections = convert(lines, rename, port_kind)
            if index in joined_index:
                port = joined_index[index]
                if port in arguments.held:
                    continue
                net = merged[port]
                net["cap"] += float(cap)
                net["*CONN"].extend(entry for entry in sections["*CONN"] if not entry.startswith("*P "))
                net["*CAP"].extend(sections["*CAP"])
                net["*RES"].extend(sections["*RES"])
            else:
                converted.append((rename(index), float(cap), sections))
    out.append("")
    out.append("*PORTS")
    out.extend(f"{port} I" for port in arguments.joined + arguments.held)
    out.append("")
    for port, net in merged.items():
        write_net(out, port, net["cap"], net)
    for name, cap, sections in converted:
        write_net(out, name, cap, sections)
    Path(arguments.out).write_text("\n".join(out) + "\n")
    print(f"harness spef: {len(converted) + len(merged)} nets of {len(arguments.contexts)} contexts in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
