#!/usr/bin/env python3
# Memory test four-state check

import argparse
import json
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from pathlib import Path

CHECKS_DIR = Path(__file__).resolve().parent
REPO_DIR = CHECKS_DIR.parent
BENCH = CHECKS_DIR / "mbist_xcheck_tb.sv"
TOP = "mbist_xcheck_tb"
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_MODELS = [
    KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
    KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
]
MACRO_CORE = KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"

# The clean run, and the run with the bench's planted fault
RUNS = [("clean", []), ("fault", ["+sram_faults"])]
FIGURES = ("cycles", "status", "record", "unknowns")

ERROR_COUNT = re.compile(r"mbist_xcheck: FAIL, (\d+) errors")
FIGURE_LINE = re.compile(r"^mbist_xcheck: FIGURE (\w+) (\S+)$")
SHOWN = re.compile(r"^mbist_xcheck: (ERROR|PASS|FIGURE cycles|FIGURE status|FIGURE record|.* unknown)|rror")


def say(message):
    print(f"mbist_xcheck: {message}", flush=True)


def clock_period(path):
    design = json.loads(Path(path).read_text())
    periods = [clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk_core"]
    if len(periods) != 1:
        raise ValueError(f"{len(periods)} clk_core clocks")
    return float(periods[0])


# Start one simulation with its log
def start(arguments, label, name, plusargs, sources, period):
    work = Path(arguments.work) / f"{label}_{name}"
    work.mkdir(parents=True, exist_ok=True)
    command = shlex.split(os.environ.get("SIM_RUN") or str(REPO_DIR / "tools" / "run_sim.sh"))
    command += ["--top", TOP, "--work", str(work)]
    for library in CELL_MODELS + [Path(arguments.model), MACRO_CORE]:
        command += ["--library", str(library)]
    command += [str(BENCH)] + [str(path) for path in sources] + plusargs + [f"+period_ns={period}"]
    log_path = work / "simulation.log"
    say(f"{label} {name}: simulating {' '.join(plusargs) or 'with clean macros'}, log in {log_path}")
    log = open(log_path, "w")
    process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
    return {"label": label, "name": name, "process": process, "log": log, "log_path": log_path,
            "started": time.time()}


# Wait for a run, and stop its process group once the time is up
def finish(run, deadline):
    process = run["process"]
    problem = None
    try:
        status = process.wait(timeout=max(1.0, deadline - time.time()))
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        status = None
        problem = f"no end after {time.time() - run['started']:.0f} s, stopped"
    run["log"].close()
    run["seconds"] = time.time() - run["started"]
    lines = run["log_path"].read_text(errors="replace").splitlines()
    for line in lines:
        if SHOWN.search(line):
            print(f"  {line}", flush=True)
    return status, lines, problem


# Judge one run from its log
def judge(status, lines, problem):
    failures = [problem] if problem else []
    if status is not None and status != 0:
        failures.append(f"the simulator exited with {status}")
    errors = [line for line in lines if line.startswith("mbist_xcheck: ERROR")]
    totals = [int(match.group(1)) for match in map(ERROR_COUNT.search, lines) if match]
    if errors or totals:
        count = totals[-1] if totals else len(errors)
        first = errors[0][len("mbist_xcheck: "):] if errors else "none shown"
        failures.append(f"{count} bench errors, first: {first}")
    if not any(line == "mbist_xcheck: PASS" for line in lines):
        failures.append("no PASS line")
    figures = {}
    for line in lines:
        match = FIGURE_LINE.match(line)
        if match:
            figures[match.group(1)] = match.group(2)
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        failures.append(f"no figure {', '.join(missing)}")
    elif figures["unknowns"] != "0":
        failures.append(f"{figures['unknowns']} unknown values")
    return failures, figures


def main():
    parser = argparse.ArgumentParser(
        description="Run the memory test from an unknown state, clean and with a planted fault, "
                    "and compare its figures with those of the RTL.")
    parser.add_argument("--work", required=True, help="folder for the runs")
    parser.add_argument("--design", required=True, help="design description that gives the clk_core period")
    parser.add_argument("--model", required=True, help="macro model that plants faults")
    parser.add_argument("--rtl", action="append", default=[], help="RTL file of the reference, once a file")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for the two runs of one design")
    parser.add_argument("sources", nargs="+", help="RTL files or one gate netlist")
    arguments = parser.parse_args()
    started = time.time()

    def give_up(text):
        say(f"FAIL {text}")
        say(f"finished in {time.time() - started:.0f} s")
        say("0 passed, 1 failed")
        return 1

    # Check the inputs
    if not arguments.design:
        return give_up("no design description given")
    try:
        period = clock_period(arguments.design)
    except (OSError, KeyError, TypeError, ValueError) as error:
        return give_up(f"cannot read the clk_core period from '{arguments.design}': {error}")
    sources = [Path(name) for name in arguments.sources]
    reference = [Path(name) for name in arguments.rtl]
    missing = [path for path in [BENCH, Path(arguments.model), MACRO_CORE] + CELL_MODELS + sources + reference
               if not path.is_file()]
    if missing:
        return give_up(f"missing {', '.join(str(path) for path in missing)}")
    designs = [("rtl", reference)] if reference else []
    designs.append(("design", sources))
    say(f"{len(sources)} source files, first {sources[0].resolve()}, clk_core period {period} ns")
    if reference:
        say(f"reference: {len(reference)} RTL files in {reference[0].resolve().parent}")

    # Run both runs of each design side by side
    passed = []
    failed = []
    results = {}
    for label, files in designs:
        try:
            runs = [start(arguments, label, name, plusargs, files, period) for name, plusargs in RUNS]
        except OSError as error:
            return give_up(f"cannot start the simulator: {error}")
        deadline = time.time() + arguments.timeout
        for run in runs:
            status, lines, problem = finish(run, deadline)
            failures, figures = judge(status, lines, problem)
            item = f"{run['label']} {run['name']}"
            results[(run["label"], run["name"])] = figures
            if failures:
                failed.append(item)
                for failure in failures:
                    say(f"{item}: {failure}")
                say(f"FAIL {item} in {run['seconds']:.0f} s, log in {run['log_path']}")
            else:
                passed.append(item)
                say(f"PASS {item} in {run['seconds']:.0f} s, {figures['cycles']} cycles, "
                    f"MBIST_STATUS {figures['status']}, MBIST_FAIL {figures['record']}")

    # Compare the figures with the reference
    if reference:
        for name, _ in RUNS:
            item = f"{name} against the RTL"
            ours = results.get(("design", name), {})
            theirs = results.get(("rtl", name), {})
            differences = [f"{figure} {ours.get(figure, 'none')} against {theirs.get(figure, 'none')}"
                           for figure in FIGURES if ours.get(figure) is None or ours.get(figure) != theirs.get(figure)]
            if differences:
                failed.append(item)
                say(f"FAIL {item}: {', '.join(differences)}")
            else:
                passed.append(item)
                say(f"PASS {item}: cycles, MBIST_STATUS and MBIST_FAIL equal")

    say(f"finished in {time.time() - started:.0f} s" + (f", failed: {'; '.join(failed)}" if failed else ""))
    say(f"{len(passed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
