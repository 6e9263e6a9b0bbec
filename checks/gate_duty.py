#!/usr/bin/env python3
# Clock gate duty at the workload

import argparse
import hashlib
import json
import os
import re
import shlex
import sys
import time
from pathlib import Path

from logged_run import link_folders, run_logged

CHECKS_DIR = Path(__file__).resolve().parent
REPO_DIR = CHECKS_DIR.parent
PROBE = CHECKS_DIR / "gate_duty_probe.sv"
TABLE = CHECKS_DIR / "gate_duty.txt"
NETLIST = "build/v2.1-160/synth/fleurance.v"
WORKLOAD = "+test=workload"
CLOCK = "clk_core"
PROBE_INSTANCE = "duty_probe"
GATE_CELL = "sg13g2_slgcp_1"
GATE_INSTANCE = "gate"
FLOP_CELL = re.compile(r"^sg13g2_s?df")

PROBE_LINE = re.compile(r"^GATE_DUTY (\S+) cycles (\d+) enabled (\d+) gated (\d+) unknown (\d+) startup (\d+)\s*$")
RUN_LINE = re.compile(r"^run: test (\S+),")
WORKLOAD_LINE = re.compile(r"^workload: (\d+) cells in (\d+) cycles")
BUILD_PREFIX = re.compile(r"^build/v[^/]+/")
SHOWN = re.compile(r"^(ID |FIGURE |workload: \d+ cells|run: |BENCH |ERROR|too many errors)|rror:")


def say(message):
    print(f"gate_duty: {message}", flush=True)


def default_design():
    release = REPO_DIR / "release21" / "design.json"
    return release if release.exists() else REPO_DIR / "grade160" / "design.json"


# Move a path of the description into the given release folder
def rebase(name, build):
    if build and BUILD_PREFIX.match(name):
        name = BUILD_PREFIX.sub("", name)
        return Path(build).resolve() / name
    path = Path(name)
    return path if path.is_absolute() else REPO_DIR / path


def read_design(path, build):
    design = json.loads(path.read_text())
    bench = design["bench"]
    sources = [rebase(name, build) for name in design["files"] + bench["files"]]
    data = [REPO_DIR / name for name in bench.get("data", [])]
    clocks = [clock for clock in design["clocks"] if clock["port"] == CLOCK]
    if not clocks:
        raise KeyError(f"no clock {CLOCK}")
    runs = [text.split() for text in bench["plusargs"] if WORKLOAD in text.split()]
    if not runs:
        raise KeyError(f"no run with {WORKLOAD}")
    return sources, data, bench["top"], float(clocks[0]["period_ns"]), runs[0]


# Read the table of maxima and flip-flop counts
# A pattern's * stands for any run of characters within one name of the path,
# and brackets are taken as they stand, as in slot[*].
def read_table(path):
    entries = []
    problems = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        words = text.split(None, 3)
        if len(words) < 4:
            problems.append(f"{path.name} line {number}: give INSTANCE_PATH MAX_SHARE FLIP_FLOPS REASON")
            continue
        pattern, maximum, flops, reason = words
        try:
            limit = float(maximum)
        except ValueError:
            problems.append(f"{path.name} line {number}: maximum '{maximum}' is not a number")
            continue
        if not 0.0 <= limit <= 1.0:
            problems.append(f"{path.name} line {number}: maximum {maximum} is not between 0 and 1")
            continue
        if not flops.isdigit() or int(flops) == 0:
            problems.append(f"{path.name} line {number}: flip-flop count '{flops}' is not a positive whole number")
            continue
        expression = re.compile("^" + re.escape(pattern).replace(r"\*", r"[^.]*") + "$")
        entries.append((pattern, expression, limit, int(flops), reason))
    if not entries and not problems:
        problems.append(f"{path.name} lists no gate")
    return entries, problems


# Split a netlist into tokens
# An escaped name runs to the next white space and may hold brackets and dots.
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")
COMMENT = re.compile(r"/\*.*?\*/|//[^\n]*", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "parameter", "localparam"}


def net_name(tokens):
    return "".join(token[1:] if token.startswith("\\") else token for token in tokens)


# Split a bracketed list at its top-level commas
def split_list(tokens):
    items = [[]]
    depth = 0
    for token in tokens:
        if token in ("(", "{"):
            depth += 1
        elif token in (")", "}"):
            depth -= 1
        if token == "," and depth == 0:
            items.append([])
        else:
            items[-1].append(token)
    return [item for item in items if item]


# Read the pins of one instance, as PIN ( NET ) pairs
def read_pins(tokens):
    pins = {}
    for item in split_list(tokens):
        if len(item) < 4 or item[0] != "." or item[2] != "(" or item[-1] != ")":
            return None
        pins[item[1]] = item[3:-1]
    return pins


# Read the flattened netlist
# Returns every clock gate cell by its clock_gate path with the net on its
# GCLK pin, and every pin on a net, with nets joined across assign
# statements. Only a flat netlist is read, since a gate's registers must be
# found in the same module.
def read_netlist(path):
    text = COMMENT.sub(" ", path.read_text())
    tokens = TOKEN.findall(text)
    modules = []
    connections = []
    aliases = []
    problems = []
    statement = []
    for token in tokens + [";"]:
        if token != ";":
            statement.append(token)
            continue
        while statement and statement[0] == "endmodule":
            statement.pop(0)
        words, statement = statement, []
        if not words or words[0] in DECLARATIONS:
            continue
        if words[0] == "module":
            modules.append(net_name(words[1:2]))
            continue
        if words[0] == "assign":
            for item in split_list(words[1:]):
                if "=" in item:
                    split = item.index("=")
                    left, right = item[:split], item[split + 1:]
                    if left[0] == "{" and right[0] == "{":
                        left, right = split_list(left[1:-1]), split_list(right[1:-1])
                    else:
                        left, right = [left], [right]
                    if len(left) == len(right):
                        aliases += [(net_name(a), net_name(b)) for a, b in zip(left, right) if not b[0][0].isdigit()]
            continue
        cell = words[0]
        index = 1
        if index < len(words) and words[index] == "#":
            depth = 0
            for index in range(index + 1, len(words)):
                depth += {"(": 1, ")": -1}.get(words[index], 0)
                if depth == 0:
                    break
            index += 1
        if len(words) < index + 3 or words[index + 1] != "(" or words[-1] != ")":
            problems.append(f"cannot read the statement '{' '.join(words[:6])} ...'")
            continue
        instance = net_name(words[index:index + 1])
        pins = read_pins(words[index + 2:-1])
        if pins is None:
            problems.append(f"instance {instance} has pins by position, not by name")
            continue
        for pin, net in pins.items():
            if net:
                connections.append((cell, instance, pin, net_name(net)))
    if len(modules) != 1:
        problems.append(f"{len(modules)} modules where a flat netlist has one")

    # Join nets that assign statements connect
    parent = {}

    def root(name):
        while parent.get(name, name) != name:
            name = parent[name]
        return name

    for left, right in aliases:
        parent[root(left)] = root(right)

    gates = {}
    loads = {}
    for cell, instance, pin, net in connections:
        net = root(net)
        if cell == GATE_CELL and pin == "GCLK":
            name = instance[:-len(GATE_INSTANCE) - 1] if instance.endswith("." + GATE_INSTANCE) else instance
            gates[name] = (instance, net)
        else:
            loads.setdefault(net, []).append((cell, instance, pin))
    return gates, loads, problems


# Count the flip-flops on each gate's output
# Other loads are named, since a buffer or a latch there hides registers
# from this count.
def count_flops(gates, loads):
    counts = {}
    for name, (instance, net) in gates.items():
        pins = loads.get(net, [])
        flops = [load for load in pins if FLOP_CELL.match(load[0]) and load[2] == "CLK"]
        others = [f"{load[1]}/{load[2]} ({load[0]})" for load in pins if load not in flops]
        counts[name] = (net, len(flops), others)
    return counts


# Compare the netlist's RTL with the simulated RTL
# Synthesis leaves a stamp of its inputs beside the netlist. A file of the
# same name whose contents differ means that the two halves of the check saw
# different designs.
def stamp_problems(netlist, sources):
    stamp = netlist.parent / "inputs.sha256"
    if not stamp.exists():
        return None
    simulated = {path.name: path for path in sources}
    problems = []
    for line in stamp.read_text().splitlines()[1:]:
        words = line.split()
        if len(words) != 2:
            continue
        name = Path(words[1]).name
        if name in simulated and hashlib.sha256(simulated[name].read_bytes()).hexdigest() != words[0]:
            problems.append(f"the netlist was synthesized from another {name} than the simulated one")
    return problems


# Run the workload in its own folder
# The bench opens its known-answer files relative to the folder it runs in,
# so every data folder of the bench is linked into the run's folder.
def simulate(arguments, top, sources, data, libraries, plusargs, period):
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    link_folders(work, data, REPO_DIR)

    command = shlex.split(arguments.simulator or os.environ.get("SIM_RUN") or str(REPO_DIR / "tools" / "run_sim.sh"))
    command += ["--top", top, "--work", str(work.resolve()), "--seed", "1"]
    for library in libraries:
        command += ["--library", str(library)]
    command += [str(path) for path in sources] + [str(PROBE)] + plusargs + [f"+period_ns={period}"]
    log_path = work / "simulation.log"
    say(f"simulating {' '.join(plusargs)} at {period} ns, log in {log_path}")

    status, lines, problem = run_logged(command, log_path, arguments.timeout, SHOWN, cwd=REPO_DIR)
    return status, lines, problem, log_path


# Judge the run itself
def judge_run(status, lines, problem):
    failures = [problem] if problem else []
    if status is not None and status != 0:
        failures.append(f"the simulator exited with {status}")
    if any(re.search(r"\berror:", line) for line in lines):
        failures.append("the simulator reported an error")
    tests = [RUN_LINE.match(line).group(1) for line in lines if RUN_LINE.match(line)]
    if "workload" not in tests:
        failures.append("the workload did not run (no line 'run: test workload')")
    if not any(WORKLOAD_LINE.match(line) for line in lines):
        failures.append("the workload did not run to its end (no workload line)")
    verdict = next((line for line in reversed(lines) if line.strip() and not PROBE_LINE.match(line)), "")
    if verdict != "BENCH PASS":
        failures.append("the bench did not end with BENCH PASS")
    return failures


# Collect the probe lines
# Names are given below the design's top, so the bench's top, the design's
# instance and the probe's own instance are taken off.
def read_probes(lines):
    gates = {}
    for line in lines:
        match = PROBE_LINE.match(line)
        if not match:
            continue
        parts = match.group(1).split(".")
        if parts[-1] == PROBE_INSTANCE:
            parts = parts[:-1]
        gates[".".join(parts[2:])] = tuple(int(match.group(number)) for number in range(2, 7))
    return gates


# Sort generate indices by number, so that entry[10] follows entry[9]
def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def share_text(edges, cycles):
    return f"{edges / cycles:.4f}" if cycles else "-"


# Write every gate's share and flip-flops, listed or not
def write_report(path, names, gates, counts, limits, verdicts, title):
    width = max(len(name) for name in names)
    columns = ["cycles", "enabled", "gated", "unknown", "startup", "share", "maximum", "flops", "table"]
    with open(path, "w") as report:
        report.write(f"{title}\n\n")
        report.write(f"{'gate':<{width}}" + "".join(f"  {column:>8}" for column in columns) + "  verdict\n")
        for name in names:
            cycles, enabled, gated, unknown, startup = gates.get(name, ("-",) * 5)
            share = share_text(gated, cycles) if name in gates else "-"
            limit, expected = (f"{limits[name][0]:.4f}", limits[name][1]) if name in limits else ("-", "-")
            flops = counts[name][1] if name in counts else "-"
            values = [cycles, enabled, gated, unknown, startup, share, limit, flops, expected]
            report.write(f"{name:<{width}}" + "".join(f"  {value:>8}" for value in values) +
                         f"  {verdicts.get(name, 'not listed')}\n")


def main():
    parser = argparse.ArgumentParser(description="Run the workload with a probe in every clock gate, judge each "
                                                 "listed gate's share of clock edges that reach its output, and "
                                                 "count the flip-flops on its output in the synthesized netlist.")
    parser.add_argument("--work", default="build/v2.1-160/gate-duty", help="folder for the run and the report")
    parser.add_argument("--design", help="design description (default: release21's, else the 160 MHz grade's)")
    parser.add_argument("--build", help="release folder that stands for the description's build/vRELEASE, "
                                        "in its sources, the libraries and the netlist")
    parser.add_argument("--netlist", default=NETLIST, help="synthesized netlist of the same RTL")
    parser.add_argument("--table", default=str(TABLE), help="gates, their largest shares and flip-flop counts")
    parser.add_argument("--library", action="append", default=[], help="cell or macro model, never a top")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for the run")
    parser.add_argument("--simulator", help="simulator hook (default: $SIM_RUN)")
    arguments = parser.parse_args()
    started = time.time()
    design_path = Path(arguments.design) if arguments.design else default_design()
    if not design_path.is_absolute():
        design_path = REPO_DIR / design_path
    report_path = Path(arguments.work) / "gate_duty.rpt"

    # Check the inputs
    try:
        sources, data, top, period, plusargs = read_design(design_path, arguments.build)
    except (OSError, KeyError, ValueError) as error:
        say(f"FAIL cannot read the workload run from {design_path}: {error}")
        say("0 passed, 1 failed")
        return 1
    try:
        entries, problems = read_table(Path(arguments.table))
    except OSError as error:
        entries, problems = [], [f"cannot read the table: {error}"]
    if problems:
        for problem in problems:
            say(f"FAIL {problem}")
        say("0 passed, 1 failed")
        return 1
    libraries = [rebase(name, arguments.build) for name in arguments.library]
    netlist_path = rebase(arguments.netlist, arguments.build)
    missing = [path for path in sources + data + libraries + [PROBE, netlist_path] if not path.exists()]
    if missing:
        say(f"FAIL missing {', '.join(str(path) for path in missing)}")
        say("0 passed, 1 failed")
        return 1
    say(f"{top} from {design_path.relative_to(REPO_DIR) if design_path.is_relative_to(REPO_DIR) else design_path}, "
        f"RTL in {sources[0].parent}, {len(entries)} table lines")

    # Count the flip-flops behind every gate in the netlist
    failures = []
    say(f"reading {netlist_path}")
    gate_cells, loads, problems = read_netlist(netlist_path)
    failures += [f"netlist: {problem}" for problem in problems]
    counts = count_flops(gate_cells, loads)
    stamp = stamp_problems(netlist_path, sources)
    if stamp is None:
        say("no synthesis stamp beside the netlist, so its RTL is not compared with the simulated RTL")
    else:
        failures += stamp
    say(f"{len(counts)} clock gates in the netlist, {sum(count[1] for count in counts.values())} flip-flops "
        f"on their outputs")

    # Run the workload with the probe bound in
    status, lines, problem, log_path = simulate(arguments, top, sources, data, libraries, plusargs, period)
    failures += judge_run(status, lines, problem)
    gates = read_probes(lines)
    if not gates:
        failures.append("no probe line in the simulation output")
    say(f"simulation took {time.time() - started:.0f} s, {len(gates)} clock gates reported")

    # Match the table against the gates of both views
    limits = {}
    reasons = {}
    for pattern, expression, limit, flops, reason in entries:
        simulated = [name for name in gates if expression.match(name)]
        synthesized = [name for name in counts if expression.match(name)]
        if gates and not simulated:
            failures.append(f"{pattern}: no such clock gate in the simulation")
        if not synthesized:
            failures.append(f"{pattern}: no such clock gate ({GATE_CELL}) in the netlist")
        for name in simulated + synthesized:
            limits[name] = (min(limit, limits.get(name, (limit,))[0]), flops)
            reasons[name] = reason

    # Judge each gate's share of edges and its flip-flops
    names = sorted(set(gates) | set(counts), key=natural)
    verdicts = {}
    passed = 0
    for name in names:
        notes = []
        gate_failures = []
        if name in gates:
            cycles, enabled, gated, unknown, startup = gates[name]
            notes.append(f"gated {gated} of {cycles} edges, share {share_text(gated, cycles)}, "
                         f"enable share {share_text(enabled, cycles)}")
            if unknown or startup:
                notes.append(f"{unknown} unknown edges after {startup} at start-up")
        if name in counts:
            net, flops, others = counts[name]
            notes.append(f"{flops} flip-flops on {net}" + (f" and {len(others)} other loads" if others else ""))
        if name not in limits:
            say(f"{name} {', '.join(notes)}")
            continue
        limit, expected = limits[name]
        if name not in gates:
            gate_failures.append(f"{name}: not in the simulation")
        elif cycles == 0:
            gate_failures.append(f"{name}: its clock never rose")
        else:
            if gated / cycles > limit:
                gate_failures.append(f"{name}: gated_clk rose on {gated} of {cycles} clock edges, share "
                                     f"{gated / cycles:.4f} above its maximum {limit:.4f} ({reasons[name]})")
            if unknown:
                gate_failures.append(f"{name}: gated_clk made {unknown} rises into or out of an unknown value "
                                     f"after its enable was first known")
        if name not in counts:
            gate_failures.append(f"{name}: not in the netlist")
        elif flops != expected:
            text = f"{name}: its output {net} clocks {flops} flip-flops in the netlist, the table gives {expected}"
            if others:
                text += f", other loads {', '.join(others[:4])}" + (" ..." if len(others) > 4 else "")
            gate_failures.append(text)
        verdicts[name] = "FAIL" if gate_failures else "pass"
        passed += 0 if gate_failures else 1
        failures += gate_failures
        say(f"{name} {', '.join(notes)}, maximum {limit:.4f}, table {expected} flip-flops: {verdicts[name]}")
    if names:
        title = (f"Clock gate duty at {' '.join(plusargs)}, {CLOCK} at {period} ns, RTL in {sources[0].parent}, "
                 f"netlist {netlist_path}")
        write_report(report_path, names, gates, counts, limits, verdicts, title)
        say(f"every gate's share and flip-flops in {report_path}")

    for failure in failures:
        say(f"FAIL {failure}")
    say(f"finished in {time.time() - started:.0f} s, log in {log_path}")
    say(f"{passed} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
