#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_models

CHECKS_DIR = Path(__file__).resolve().parent
REPO_DIR = CHECKS_DIR.parent
KIT_DIR = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_LIBERTY = KIT_DIR / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
CELL_MODELS = [
    KIT_DIR / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
    KIT_DIR / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
]
MACRO_MODELS = [
    KIT_DIR / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    KIT_DIR / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]
HARNESS = CHECKS_DIR / "scan_shift_tb.sv"
CHAIN_COUNT = 8
SPARE_PREFIX = "spare_"
SHIFT_CONSTANTS = {"scan_en": 1, "test_mode": 1}


class CheckFailed(Exception):
    pass


def say(message):
    print(f"scan: {message}", flush=True)


# Read the netlist
# The netlist is flat and structural: declarations, assigns of whole nets or
# bits, and cell instances with named pins. Each bit becomes one net key.
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#]")


class Netlist:
    def __init__(self):
        self.ranges = {}
        self.ports = {}
        self.instances = {}
        self.alias = {}

    def find(self, key):
        root = key
        while self.alias.get(root, root) != root:
            root = self.alias[root]
        while self.alias.get(key, key) != root:
            self.alias[key], key = root, self.alias[key]
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        if first.startswith("const:"):
            first, second = second, first
        self.alias[first] = second

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def constant_bits(token):
    width, _, rest = token.partition("'")
    base = rest[0].lower()
    digits = rest[1:].replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("x" if digit == "x" else "z" if digit == "z" else format(int(digit, 16), "04b") for digit in digits)
    elif base == "o":
        bits = "".join(format(int(digit, 8), "03b") for digit in digits)
    else:
        bits = format(int(digits), "b")
    size = int(width) if width else len(bits)
    bits = bits.rjust(size, "0")[-size:]
    return [f"const:{bit}" for bit in bits]


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    netlist = Netlist()
    position = 0
    modules = 0

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        if expected is not None and token != expected:
            raise CheckFailed(f"{path}: expected '{expected}' and found '{token}' (token {position})")
        position += 1
        return token

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    def read_range():
        take("[")
        msb = int(take())
        take(":")
        lsb = int(take())
        take("]")
        return msb, lsb

    def expression():
        token = tokens[position]
        if token == "{":
            take("{")
            bits = []
            while tokens[position] != "}":
                bits.extend(expression())
                if tokens[position] == ",":
                    take(",")
            take("}")
            return bits
        if "'" in token:
            take()
            return constant_bits(token)
        if token == ")":
            return []
        name = name_of(take())
        if tokens[position] == "[":
            take("[")
            high = int(take())
            if tokens[position] == ":":
                take(":")
                low = int(take())
                take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            take("]")
            return [f"{name}[{high}]"]
        return netlist.bits(name)

    while position < len(tokens):
        token = take()
        if token == "module":
            modules += 1
            if modules > 1:
                raise CheckFailed(f"{path}: holds more than one module, and a flat netlist is expected")
            take()
            while take() != ";":
                pass
        elif token in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
            span = read_range() if tokens[position] == "[" else None
            while True:
                name = name_of(take())
                if span is not None:
                    netlist.ranges[name] = span
                if token in ("input", "output", "inout"):
                    netlist.ports[name] = token
                if take() == ";":
                    break
        elif token == "assign":
            left = expression()
            take("=")
            right = expression()
            take(";")
            if len(left) != len(right):
                raise CheckFailed(f"{path}: an assign joins {len(left)} bits to {len(right)}")
            for first, second in zip(left, right):
                netlist.join(first, second)
        elif token == "endmodule":
            pass
        else:
            cell = token
            if tokens[position] == "#":
                depth = 0
                while True:
                    inner = take()
                    if inner == "(":
                        depth += 1
                    elif inner == ")":
                        depth -= 1
                        if depth == 0:
                            break
            instance = name_of(take())
            take("(")
            pins = {}
            while tokens[position] != ")":
                take(".")
                pin = name_of(take())
                take("(")
                pins[pin] = expression()
                take(")")
                if tokens[position] == ",":
                    take(",")
            take(")")
            take(";")
            netlist.instances[instance] = (cell, pins)
    if modules == 0:
        raise CheckFailed(f"{path}: holds no module")
    return netlist


# Connect pins to nets
# Shift mode fixes scan_en, test_mode and the tie cells, and every net that
# they decide is known as a constant for the trace.
class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.loads = defaultdict(list)
        self.pins = {}
        for instance, (cell_name, pins) in netlist.instances.items():
            cell = cells.get(cell_name)
            if cell is None:
                continue
            connected = {}
            for pin, bits in pins.items():
                if len(bits) != 1:
                    continue
                net = netlist.find(bits[0])
                connected[pin] = net
                direction = cell.pins.get(pin)
                if direction == "input":
                    self.loads[net].append((instance, pin))
            self.pins[instance] = connected
        self.port_of = {}
        for name, direction in netlist.ports.items():
            for bit in netlist.bits(name):
                self.port_of.setdefault(netlist.find(bit), []).append(bit)
        self.constants = self.shift_constants()

    def cell(self, instance):
        return self.cells[self.netlist.instances[instance][0]]

    def net(self, bit):
        return self.netlist.find(bit)

    def shift_constants(self):
        values = {}
        for port, value in SHIFT_CONSTANTS.items():
            values[self.net(port)] = value
        for net in list(self.port_of) + list(self.loads):
            if net.startswith("const:") and net[-1] in "01":
                values[net] = int(net[-1])
        pending = list(self.pins)

        # Settle every combinational output that the known nets decide
        while pending:
            instance = pending.pop()
            cell = self.cell(instance)
            if cell.sequential is not None or cell.clock_gate:
                continue
            connected = self.pins[instance]
            inputs = {pin: values.get(net) for pin, net in connected.items() if cell.pins.get(pin) == "input"}
            for output in cell.outputs:
                net = connected.get(output)
                if net is None or net in values or output not in cell.functions or output in cell.three_state:
                    continue
                value = cell_models.evaluate(cell.functions[output], inputs)
                if value is not None:
                    values[net] = value
                    pending.extend(load for load, _ in self.loads[net])
        return values

    # Find the outputs that follow an input in shift mode
    def passes(self, instance, pin):
        cell = self.cell(instance)
        if cell.sequential is not None or cell.clock_gate:
            return []
        connected = self.pins[instance]
        inputs = {name: self.constants.get(net) for name, net in connected.items() if cell.pins.get(name) == "input"}
        passed = []
        for output in cell.outputs:
            if output not in cell.functions or output in cell.three_state or output not in connected:
                continue
            results = []
            for value in (0, 1):
                trial = dict(inputs)
                trial[pin] = value
                results.append(cell_models.evaluate(cell.functions[output], trial))
            if results == [0, 1]:
                passed.append((connected[output], 0))
            elif results == [1, 0]:
                passed.append((connected[output], 1))
        return passed

    # Find the scan data pins, latch data pins and scan_out bits that a net reaches
    def next_elements(self, net, inverted):
        found = []
        seen = set()
        pending = [(net, inverted)]
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.port_of.get(net, []):
                if port.startswith("scan_out["):
                    found.append(("port", port, inverted))
            for instance, pin in self.loads[net]:
                cell = self.cell(instance)
                if cell.is_flop and pin == cell.scan_data:
                    found.append(("flop", instance, inverted))
                elif cell.is_latch and pin == cell.data_pin:
                    found.append(("latch", instance, inverted))
                else:
                    for output_net, inverts in self.passes(instance, pin):
                        pending.append((output_net, inverted ^ inverts))
        return found

    def element_outputs(self, instance):
        cell = self.cell(instance)
        state, state_inverted = cell.sequential[1]
        outputs = []
        for pin in cell.outputs:
            function = cell.functions.get(pin)
            if function == ("var", state) and pin in self.pins[instance]:
                outputs.append((self.pins[instance][pin], 0))
            elif function == ("var", state_inverted) and pin in self.pins[instance]:
                outputs.append((self.pins[instance][pin], 1))
        return outputs


# Trace the chains
def trace_chain(design, index):
    start = f"scan_in[{index}]"
    flops = []
    latches = []
    visited = set()
    net = design.net(start)
    reached = design.next_elements(net, 0)
    where = start
    while True:
        if not reached:
            raise CheckFailed(f"chain {index} is cut after {where}: it reaches no scan data pin and no scan_out")
        if len(reached) > 1:
            names = ", ".join(name for _, name, _ in reached[:4])
            raise CheckFailed(f"chain {index} forks after {where} into {len(reached)} branches ({names})")
        kind, name, inverted = reached[0]
        if kind == "port":
            if name != f"scan_out[{index}]":
                raise CheckFailed(f"chain {index} from {start} ends at {name}")
            return {"index": index, "flops": flops, "latches": latches, "inverted": inverted}
        if name in visited:
            raise CheckFailed(f"chain {index} loops back to {name}")
        visited.add(name)
        (flops if kind == "flop" else latches).append(name)
        reached = []
        for output_net, inverts in design.element_outputs(name):
            for element in design.next_elements(output_net, inverted ^ inverts):
                reached.append(element)
        where = name


def trace_chains(design):
    for port in ("scan_in", "scan_out", "scan_en", "test_mode"):
        if port not in design.netlist.ports:
            raise CheckFailed(f"the netlist has no port {port}")
    chains = [trace_chain(design, index) for index in range(CHAIN_COUNT)]
    chained = set()
    for chain in chains:
        chained.update(chain["flops"])
    scan_flops = [name for name in design.pins if design.cell(name).is_flop and design.cell(name).scan_data]
    plain_flops = [name for name in design.pins if design.cell(name).is_flop and not design.cell(name).scan_data]
    loose = sorted(set(scan_flops) - chained)
    return chains, loose, plain_flops


# Simulate the shift
def simulator_command(arguments):
    command = arguments.simulator or os.environ.get("SIM_RUN") or str(REPO_DIR / "tools" / "run_sim.sh")
    return shlex.split(command)


def simulate(arguments, chains, libraries, work):
    plusargs = [f"+seed={arguments.seed}", f"+random_bits={arguments.random_bits}"]
    for chain in chains:
        plusargs.append(f"+length{chain['index']}={len(chain['flops'])}")
        plusargs.append(f"+inverted{chain['index']}={chain['inverted']}")
    command = simulator_command(arguments) + ["--top", "scan_shift_tb", "--work", str(work), "--seed", str(arguments.seed)]
    for library in libraries:
        command += ["--library", str(library)]
    command += [str(HARNESS), str(Path(arguments.netlist).resolve())] + plusargs
    say("simulating: " + " ".join(shlex.quote(part) for part in command))
    log_path = work / "simulation.log"
    passed = False
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            raise CheckFailed(f"cannot start the simulator: {error}")
        for line in process.stdout:
            log.write(line)
            if line.startswith("scan:") or "ERROR" in line or "rror:" in line:
                print(line.rstrip(), flush=True)
            if line.startswith("scan: PASS"):
                passed = True
        status = process.wait()
    if status != 0:
        raise CheckFailed(f"the simulator exited with {status}, log in {log_path}")
    if not passed:
        raise CheckFailed(f"the simulation gave no verdict, log in {log_path}")


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a netlist.")
    parser.add_argument("netlist", help="stitched gate netlist")
    parser.add_argument("--work", default="build/checks/scan_shift", help="folder for models and logs")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random-bits", type=int, default=0, help="random bits a chain (default: twice the longest chain)")
    parser.add_argument("--simulator", help="simulator hook (default: $SIM_RUN)")
    parser.add_argument("--models", choices=("kit", "liberty"), default="kit",
                        help="cell models: the kit's, or models written from Liberty for this run")
    parser.add_argument("--trace-only", action="store_true", help="trace the chains and stop")
    arguments = parser.parse_args()
    started = time.time()
    work = Path(arguments.work)

    try:
        # Check the inputs
        for path in [Path(arguments.netlist), CELL_LIBERTY, HARNESS] + CELL_MODELS + MACRO_MODELS:
            if not path.is_file():
                raise CheckFailed(f"missing file {path}")
        work.mkdir(parents=True, exist_ok=True)

        # Read the cells and the netlist
        say(f"reading {CELL_LIBERTY.name}")
        cells = cell_models.read_cells(CELL_LIBERTY)
        say(f"reading {arguments.netlist}")
        netlist = read_netlist(arguments.netlist)
        used = {cell for cell, _ in netlist.instances.values()}
        unknown = sorted(cell for cell in used if cell not in cells and not cell.startswith("RM_IHPSG13"))
        if unknown:
            raise CheckFailed(f"cells without a Liberty view: {', '.join(unknown[:8])}")
        design = Design(netlist, cells)
        say(f"{len(netlist.instances)} instances of {len(used)} cells")

        # Trace the chains
        chains, loose, plain = trace_chains(design)
        with open(work / "chains.txt", "w") as listing:
            for chain in chains:
                listing.write(f"chain {chain['index']}: {len(chain['flops'])} flops, "
                              f"{len(chain['latches'])} lockup latches, inverted {chain['inverted']}\n")
                listing.writelines(f"  {name}\n" for name in chain["flops"])
        for chain in chains:
            say(f"chain {chain['index']}: scan_in[{chain['index']}] -> {len(chain['flops'])} flops, "
                f"{len(chain['latches'])} lockup latches -> scan_out[{chain['index']}]"
                + (" (inverted)" if chain["inverted"] else ""))
        lengths = [len(chain["flops"]) for chain in chains]
        say(f"{sum(lengths)} flops in {CHAIN_COUNT} chains, {min(lengths)} to {max(lengths)} long, "
            f"list in {work / 'chains.txt'}")
        # Keep the spare flip-flops off the chains
        # The layout adds them after stitching, with every input tied.
        spares = [name for name in loose if name.startswith(SPARE_PREFIX)]
        loose = [name for name in loose if not name.startswith(SPARE_PREFIX)]
        chained_spares = [name for chain in chains for name in chain["flops"]
                          if name.startswith(SPARE_PREFIX)]
        if chained_spares:
            raise CheckFailed(f"{len(chained_spares)} spare flops are on a chain, such as {chained_spares[0]}")
        if loose:
            raise CheckFailed(f"{len(loose)} scan flops are on no chain, such as {loose[0]}")
        say(f"{len(spares)} spare flops, on no chain")
        if plain:
            raise CheckFailed(f"{len(plain)} flops have no scan input, such as {plain[0]}")
        if arguments.trace_only:
            say(f"traced in {time.time() - started:.0f} s, no simulation asked for")
            return 0

        # Choose the cell models and shift
        # Models written from Liberty update flops through nonblocking
        # assignments. Use them where a simulator lets the kit's models race
        # through a clock tree.
        if arguments.random_bits <= 0:
            arguments.random_bits = 2 * max(lengths)
        libraries = CELL_MODELS + MACRO_MODELS
        if arguments.models == "liberty":
            models = work / "cells.v"
            written = [cell for cell in used if cell in cells]
            cell_models.write_models(cells, written, models)
            say(f"wrote models of {len(written)} cells to {models}")
            libraries = [models] + MACRO_MODELS
        simulate(arguments, chains, libraries, work)
    except CheckFailed as failure:
        say(f"FAIL {failure}")
        say(f"finished in {time.time() - started:.0f} s")
        say("0 passed, 1 failed")
        return 1
    say(f"finished in {time.time() - started:.0f} s")
    say("1 passed, 0 failed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
