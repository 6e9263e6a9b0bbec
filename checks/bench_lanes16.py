#!/usr/bin/env python3
# Testbench runs at 16 lanes

import argparse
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
DESIGN = REPO_DIR / "design.json"
CONFIG = CHECKS_DIR / "fleurance_tb_lanes16.sv"
TOP = "fleurance_tb_lanes16"

RUNS = [
    ("smoke", ["+test=smoke"]),
    ("latency", ["+test=latency"]),
    ("traffic_seed1", ["+test=traffic", "+seed=1"]),
    ("workload", ["+test=workload"]),
]

# Requirements at 16 lanes
LANES = 16
CELLS = 48
WORKLOAD_NOMINAL = 61440
WORKLOAD_RATIO = 1.012
LATENCY_OFFSET = 12
LATENCY_CELLS = 17

# The bench prints latency as a margin against its own 12 + n; the summary
# lines at the end of a run leave that reference out.
BENCH_LATENCY_REFERENCE = 12

ID_LINE = re.compile(r"^ID ([0-9a-fA-F]{8}): (\d+) lanes$")
RUN_LINE = re.compile(r"^run: (\d+) clk_core cycles, (\d+) errors$")
LATENCY_TEST_LINE = re.compile(r"^latency: (\d+) cells checked, worst margin (-?\d+) cycles against (\d+) \+ n$")
LATENCY_LINE = re.compile(r"^latency: (\d+) cells checked, worst margin (-?\d+)")
FIGURE_LINE = re.compile(r"^FIGURE (\w+) (-?\d+)$")
WORKLOAD_LINE = re.compile(r"^workload: (\d+) cells in (\d+) cycles, ([0-9.]+) of ")
SHOWN = re.compile(r"^(ID |FIGURE |workload: \d+ cells|latency: |traffic: \d+ cell times|run: |BENCH |ERROR|too many errors)|rror:")


def say(message):
    print(f"lanes16: {message}", flush=True)


def bench_sources(path):
    design = json.loads(path.read_text())
    bench = design["bench"]
    sources = [REPO_DIR / name for name in design["files"] + bench["files"]]
    period = float(design["clocks"][0]["period_ns"])
    data = [REPO_DIR / name for name in bench.get("data", [])]
    return sources, data, bench["top"], period


# Run one test in its own folder
# The bench opens its known-answer files relative to the folder it runs in,
# so every data folder of the bench is linked into the run's folder.
def simulate(arguments, name, plusargs, sources, data, libraries, period):
    work = Path(arguments.work) / name
    work.mkdir(parents=True, exist_ok=True)
    link_folders(work, data, REPO_DIR)

    seed = next((word.split("=", 1)[1] for word in plusargs if word.startswith("+seed=")), "1")
    command = shlex.split(arguments.simulator or os.environ.get("SIM_RUN") or str(REPO_DIR / "tools" / "run_sim.sh"))
    command += ["--top", TOP, "--work", str(work), "--seed", seed]
    for library in libraries:
        command += ["--library", str(library)]
    command += [str(path) for path in sources] + [str(Path(arguments.config).resolve())] + plusargs
    command.append(f"+period_ns={period}")
    log_path = work / "simulation.log"
    say(f"{name}: simulating {' '.join(plusargs)}, log in {log_path}")

    status, lines, problem = run_logged(command, log_path, arguments.timeout, SHOWN)
    return status, lines, problem, log_path


# Judge one run from its log
def judge(name, status, lines):
    failures = []
    figures = {}
    if status is not None and status != 0:
        failures.append(f"the simulator exited with {status}")
    if any(re.search(r"\berror:", line) for line in lines):
        failures.append("the simulator reported an error")

    identities = [ID_LINE.match(line) for line in lines if ID_LINE.match(line)]
    if not identities:
        failures.append("no ID line")
    elif int(identities[0].group(2)) != LANES:
        failures.append(f"ID gives {identities[0].group(2)} lanes, expected {LANES}")

    errors = [line for line in lines if line.startswith("ERROR")]
    if errors:
        failures.append(f"{len(errors)} bench errors, first: {errors[0]}")
    totals = [RUN_LINE.match(line) for line in lines if RUN_LINE.match(line)]
    if not totals:
        failures.append("no run summary line")
    elif int(totals[-1].group(2)) != 0:
        failures.append(f"the bench counted {totals[-1].group(2)} errors")

    verdict = next((line for line in reversed(lines) if line.strip()), "")
    if verdict not in ("BENCH PASS", "BENCH FAIL"):
        failures.append("no final BENCH line")
    elif verdict != "BENCH PASS":
        failures.append("the bench ended with BENCH FAIL")

    # Check the latency of every cell that the bench measured
    for line in lines:
        match = LATENCY_TEST_LINE.match(line)
        if match:
            worst = int(match.group(3)) + int(match.group(2))
        else:
            match = LATENCY_LINE.match(line)
            if not match:
                continue
            worst = BENCH_LATENCY_REFERENCE + int(match.group(2))
        if worst > LATENCY_OFFSET:
            failures.append(f"first beat {worst} + n cycles after the last descriptor, above {LATENCY_OFFSET} + n")

    if name == "latency":
        matches = [LATENCY_TEST_LINE.match(line) for line in lines if LATENCY_TEST_LINE.match(line)]
        if not matches:
            failures.append("no latency line of the latency test")
        else:
            cells = int(matches[-1].group(1))
            worst = int(matches[-1].group(3)) + int(matches[-1].group(2))
            figures["latency"] = f"worst {worst} + n cycles over {cells} cells, bound {LATENCY_OFFSET} + n"
            if cells < LATENCY_CELLS:
                failures.append(f"latency measured on {cells} cells, expected {LATENCY_CELLS} or more")

    if name == "workload":
        limit = WORKLOAD_RATIO * WORKLOAD_NOMINAL
        values = {}
        for line in lines:
            match = FIGURE_LINE.match(line)
            if match:
                values[match.group(1)] = int(match.group(2))
        summary = [WORKLOAD_LINE.match(line) for line in lines if WORKLOAD_LINE.match(line)]
        if "slot_cycles" not in values:
            failures.append("no FIGURE slot_cycles line")
        if "lanes" not in values:
            failures.append("no FIGURE lanes line")
        elif values["lanes"] != LANES:
            failures.append(f"FIGURE lanes is {values['lanes']}, expected {LANES}")
        if not summary:
            failures.append("no workload line")
        elif int(summary[-1].group(1)) != CELLS:
            failures.append(f"the workload sent {summary[-1].group(1)} cells of {CELLS}")
        if "slot_cycles" in values:
            cycles = values["slot_cycles"]
            ratio = cycles / WORKLOAD_NOMINAL
            cells = summary[-1].group(1) if summary else "?"
            figures["workload"] = f"{cells} cells in {cycles} cycles, {ratio:.4f} of {WORKLOAD_NOMINAL}, limit {limit:.0f}"
            if cycles > limit:
                failures.append(f"workload {cycles} cycles, above {WORKLOAD_RATIO} x {WORKLOAD_NOMINAL}")
    return list(dict.fromkeys(failures)), figures


def main():
    parser = argparse.ArgumentParser(description="Run the testbench with the top at 16 lanes and judge its figures.")
    parser.add_argument("--work", default="build/lanes16", help="folder for the runs")
    parser.add_argument("--config", default=str(CONFIG), help=f"configuration that sets the lane count ({TOP})")
    parser.add_argument("--library", action="append", default=[], help="cell or macro model, never a top")
    parser.add_argument("--timeout", type=int, default=300, help="seconds a run")
    parser.add_argument("--simulator", help="simulator hook (default: $SIM_RUN)")
    parser.add_argument("--design", default=str(DESIGN), help="design description that lists the sources and the bench")
    parser.add_argument("--run", action="append", default=[], metavar="NAME=PLUSARGS",
                        help="a run beyond the four standard ones, such as 'mbist=+test=mbist +sram_faults'")
    arguments = parser.parse_args()
    runs = list(RUNS)
    for text in arguments.run:
        name, separator, plusargs = text.partition("=")
        if not separator or not name or not plusargs.split():
            say(f"FAIL cannot read the run '{text}': give NAME=PLUSARGS")
            say("0 passed, 1 failed")
            return 1
        runs.append((name, plusargs.split()))
    design_path = Path(arguments.design)
    if not design_path.is_absolute():
        design_path = REPO_DIR / design_path
    started = time.time()

    # Check the inputs
    try:
        sources, data, bench_top, period = bench_sources(design_path)
    except (OSError, KeyError, ValueError) as error:
        say(f"FAIL cannot read the bench from {design_path}: {error}")
        say("0 passed, 1 failed")
        return 1
    missing = [path for path in sources + data + [Path(arguments.config)] + [Path(name) for name in arguments.library]
               if not path.exists()]
    if missing:
        say(f"FAIL missing {', '.join(str(path) for path in missing)}")
        say("0 passed, 1 failed")
        return 1
    say(f"{bench_top} with the top at {LANES} lanes, {len(sources)} sources, {len(runs)} runs, "
        f"clk_core period {period} ns")

    passed = []
    failed = []
    for name, plusargs in runs:
        run_started = time.time()
        status, lines, problem, log_path = simulate(arguments, name, plusargs, sources, data, arguments.library, period)
        failures, figures = judge(name, status, lines)
        if problem:
            failures.insert(0, problem)
        for text in figures.values():
            say(f"{name}: {text}")
        seconds = time.time() - run_started
        if failures:
            failed.append(name)
            for failure in failures:
                say(f"{name}: {failure}")
            say(f"FAIL {name} in {seconds:.0f} s, log in {log_path}")
        else:
            passed.append(name)
            say(f"PASS {name} in {seconds:.0f} s")

    say(f"finished in {time.time() - started:.0f} s" + (f", failed: {' '.join(failed)}" if failed else ""))
    say(f"{len(passed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
