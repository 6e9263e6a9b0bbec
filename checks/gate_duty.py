#!/usr/bin/env python3
# Clock gate duty at the workload

import argparse
import json
import os
import re
import shlex
import sys
import time
from pathlib import Path

from logged_run import run_logged

CHECKS_DIR = Path(__file__).resolve().parent
REPO_DIR = CHECKS_DIR.parent
PROBE = CHECKS_DIR / "gate_duty_probe.sv"
TABLE = CHECKS_DIR / "gate_duty.txt"
WORKLOAD = "+test=workload"
CLOCK = "clk_core"
PROBE_INSTANCE = "duty_probe"

PROBE_LINE = re.compile(r"^GATE_DUTY (\S+) cycles (\d+) enabled (\d+)\s*$")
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


# Read the table of maxima
# A pattern's * stands for any run of characters within one name of the path,
# and brackets are taken as they stand, as in slot[*].
def read_table(path):
    entries = []
    problems = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        words = text.split(None, 2)
        if len(words) < 3:
            problems.append(f"{path.name} line {number}: give INSTANCE_PATH MAX_SHARE REASON")
            continue
        pattern, maximum, reason = words
        try:
            limit = float(maximum)
        except ValueError:
            problems.append(f"{path.name} line {number}: maximum '{maximum}' is not a number")
            continue
        if not 0.0 <= limit <= 1.0:
            problems.append(f"{path.name} line {number}: maximum {maximum} is not between 0 and 1")
            continue
        expression = re.compile("^" + re.escape(pattern).replace(r"\*", r"[^.]*") + "$")
        entries.append((pattern, expression, limit, reason))
    if not entries and not problems:
        problems.append(f"{path.name} lists no gate")
    return entries, problems


# Run the workload in its own folder
# The bench opens its known-answer files relative to the folder it runs in,
# so every data folder of the bench is linked into the run's folder.
def simulate(arguments, top, sources, data, libraries, plusargs, period):
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    for folder in data:
        link = work / folder.relative_to(REPO_DIR)
        link.parent.mkdir(parents=True, exist_ok=True)
        if link.is_symlink() or link.exists():
            link.unlink()
        link.symlink_to(folder)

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
        gates[".".join(parts[2:])] = (match.group(1), int(match.group(2)), int(match.group(3)))
    return gates


# Sort generate indices by number, so that entry[10] follows entry[9]
def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def share_text(enabled, cycles):
    return f"{enabled / cycles:.4f}" if cycles else "-"


# Write every gate's share, listed or not
def write_report(path, gates, limits, verdicts, title):
    width = max(len(name) for name in gates)
    with open(path, "w") as report:
        report.write(f"{title}\n\n")
        report.write(f"{'gate':<{width}}  {'cycles':>8}  {'enabled':>8}  {'share':>6}  {'maximum':>7}  verdict\n")
        for name in sorted(gates, key=natural):
            _, cycles, enabled = gates[name]
            limit = f"{limits[name]:.4f}" if name in limits else "-"
            report.write(f"{name:<{width}}  {cycles:>8}  {enabled:>8}  {share_text(enabled, cycles):>6}  "
                         f"{limit:>7}  {verdicts.get(name, 'not listed')}\n")


def main():
    parser = argparse.ArgumentParser(description="Run the workload with a probe in every clock gate and judge each "
                                                 "listed gate's share of cycles with its enable high.")
    parser.add_argument("--work", default="build/v2.1-160/gate-duty", help="folder for the run and the report")
    parser.add_argument("--design", help="design description (default: release21's, else the 160 MHz grade's)")
    parser.add_argument("--build", help="release folder that stands for the description's build/vRELEASE, "
                                        "in its sources and in the libraries")
    parser.add_argument("--table", default=str(TABLE), help="gates and their largest shares")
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
    missing = [path for path in sources + data + libraries + [PROBE] if not path.exists()]
    if missing:
        say(f"FAIL missing {', '.join(str(path) for path in missing)}")
        say("0 passed, 1 failed")
        return 1
    say(f"{top} from {design_path.relative_to(REPO_DIR) if design_path.is_relative_to(REPO_DIR) else design_path}, "
        f"RTL in {sources[0].parent}, {len(entries)} table lines")

    # Run the workload with the probe bound in
    status, lines, problem, log_path = simulate(arguments, top, sources, data, libraries, plusargs, period)
    failures = judge_run(status, lines, problem)
    gates = read_probes(lines)
    if not gates:
        failures.append("no probe line in the simulation output")
    say(f"simulation took {time.time() - started:.0f} s, {len(gates)} clock gates reported")

    # Match the table against the gates
    limits = {}
    reasons = {}
    for pattern, expression, limit, reason in entries:
        matched = [name for name in gates if expression.match(name)]
        if gates and not matched:
            failures.append(f"{pattern}: no such clock gate in the simulation")
        for name in matched:
            limits[name] = min(limit, limits.get(name, limit))
            reasons[name] = reason

    # Judge each gate's share
    verdicts = {}
    passed = 0
    for name in sorted(gates, key=natural):
        _, cycles, enabled = gates[name]
        text = f"{name} enabled on {enabled} of {cycles} cycles, share {share_text(enabled, cycles)}"
        if name not in limits:
            say(text)
            continue
        text += f", maximum {limits[name]:.4f}"
        if cycles == 0:
            verdicts[name] = "FAIL"
            failures.append(f"{name}: its clock never rose")
        elif enabled / cycles > limits[name]:
            verdicts[name] = "FAIL"
            failures.append(f"{name}: enable high on {enabled} of {cycles} cycles, share {enabled / cycles:.4f} "
                            f"above its maximum {limits[name]:.4f} ({reasons[name]})")
        else:
            verdicts[name] = "pass"
            passed += 1
        say(f"{text}: {verdicts[name]}")
    if gates:
        title = f"Clock gate duty at {' '.join(plusargs)}, {CLOCK} at {period} ns, RTL in {sources[0].parent}"
        write_report(report_path, gates, limits, verdicts, title)
        say(f"every gate's share in {report_path}")

    for failure in failures:
        say(f"FAIL {failure}")
    say(f"finished in {time.time() - started:.0f} s, log in {log_path}")
    say(f"{passed} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
