#!/usr/bin/env python3
# Clock period check

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

REPO_DIR = Path(__file__).resolve().parent.parent

# Periods are equal within a femtosecond, so that 2.0 * 7.1428 and 14.2856 match
TOLERANCE_NS = 1e-6

# Evaluate the SDC in tclsh
# Only create_clock reports anything, and every other SDC command is stubbed.
# A sourced file is named but not read, so every clock must be created in
# the constraints themselves.
TCL_STUBS = r"""
rename source tcl_source
proc source {args} { puts [list SOURCE [lindex $args end]] }
proc create_clock {args} {
    set name ""
    set period ""
    set objects {}
    for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        switch -- $word {
            -name { incr i; set name [lindex $args $i] }
            -period { incr i; set period [lindex $args $i] }
            -waveform - -comment { incr i }
            -add {}
            default { lappend objects {*}$word }
        }
    }
    if {![string is double -strict $period]} {
        error "create_clock without a numeric period: $args"
    }
    if {$name eq ""} { set name [lindex $objects 0] }
    puts [list CLOCK $name [expr {double($period)}] $objects]
}
proc create_generated_clock {args} { error "create_generated_clock is not compared: $args" }
proc get_ports {args} { return [lindex $args end] }
proc get_pins {args} { return [lindex $args end] }
proc unknown {args} { return "" }
if {[catch {tcl_source $env(PERIOD_CHECK_SDC)} message]} {
    puts [list ERROR $message]
    exit 1
}
puts END
"""

BENCH_PERIOD = re.compile(r"^\s*(?:localparam\s+)?real\s+(?:period_ns|PERIOD_NS)\s*=\s*([0-9.]+)\s*;", re.MULTILINE)
BENCH_PLUSARG = re.compile(r"\$value\$plusargs\(\s*\"period_ns=")


def say(message):
    print(f"period check: {message}", flush=True)


def resolve(name):
    path = Path(name)
    return path if path.is_absolute() else REPO_DIR / path


def design_clocks(path):
    design = json.loads(path.read_text())
    clocks = {}
    for clock in design["clocks"]:
        if clock["port"] in clocks:
            raise ValueError(f"clock {clock['port']} given twice")
        clocks[clock["port"]] = float(clock["period_ns"])
    if not clocks:
        raise ValueError("no clocks")
    named_sdcs = [str(name) for name in design.get("flow", {}).get("sdc", [])]
    return clocks, named_sdcs, [str(name) for name in design["bench"]["files"]]


# Run the SDC and collect its clocks by port
def sdc_clocks(path):
    result = subprocess.run(["tclsh"], input=TCL_STUBS, capture_output=True, text=True, timeout=60,
                            env={**os.environ, "PERIOD_CHECK_SDC": str(path)})
    clocks = {}
    sourced = []
    ended = False
    for line in result.stdout.splitlines():
        words = line.split(" ", 1)
        if words[0] == "CLOCK":
            name, period, ports = parse_tcl_list(words[1])
            for port in ports.split():
                if port in clocks:
                    raise ValueError(f"port {port} has two clocks")
                clocks[port] = (name, float(period))
        elif words[0] == "SOURCE":
            sourced.append(words[1])
        elif words[0] == "ERROR":
            raise ValueError(words[1].removeprefix("{").removesuffix("}"))
        elif line == "END":
            ended = True
        else:
            raise ValueError(f"unexpected line from tclsh: {line}")
    if result.returncode != 0 or not ended:
        raise ValueError(f"tclsh exited with {result.returncode}: {result.stderr.strip()}")
    if not clocks:
        raise ValueError("no create_clock")
    return clocks, sourced


# Split the three words of a CLOCK line, whose last one may be braced
def parse_tcl_list(text):
    match = re.fullmatch(r"(\S+) (\S+) (?:\{(.*)\}|(\S+))", text)
    if not match:
        raise ValueError(f"cannot read the clock '{text}'")
    return match.group(1), match.group(2), match.group(3) if match.group(3) is not None else match.group(4)


# Find the clk_core period that a bench types
def bench_period(path):
    text = path.read_text()
    values = sorted({float(value) for value in BENCH_PERIOD.findall(text)})
    return values, bool(BENCH_PLUSARG.search(text))


def main():
    parser = argparse.ArgumentParser(description="Compare the clock periods of a design description with those "
                                                 "of its functional constraints and of the benches that type one.")
    parser.add_argument("--design", required=True, help="design description (JSON)")
    parser.add_argument("--sdc", required=True, help="functional constraints")
    parser.add_argument("--bench", action="append", default=[], help="bench that types the clk_core period")
    arguments = parser.parse_args()
    failures = 0

    def failed(text):
        nonlocal failures
        failures += 1
        say(f"FAIL {text}")

    # Read both sides
    design_path = resolve(arguments.design)
    sdc_path = resolve(arguments.sdc)
    try:
        clocks, named_sdcs, bench_files = design_clocks(design_path)
    except (OSError, KeyError, TypeError, ValueError) as error:
        failed(f"cannot read the clocks of the design description '{arguments.design}': {error}")
        say("FAIL")
        return 1
    try:
        if not sdc_path.is_file():
            raise ValueError("no such file")
        constraints, sourced = sdc_clocks(sdc_path)
    except (OSError, ValueError, subprocess.TimeoutExpired) as error:
        failed(f"cannot read the clocks of the constraints '{arguments.sdc}': {error}")
        say("FAIL")
        return 1
    say(f"design description {arguments.design}, constraints {arguments.sdc}")
    for name in sourced:
        say(f"{arguments.sdc} sources {name}, not read")
    if sdc_path.resolve() not in [resolve(name).resolve() for name in named_sdcs]:
        failed(f"the design description names {' '.join(named_sdcs) or 'no constraints'}, not {arguments.sdc}")

    # Compare every clock both ways
    for port in sorted(set(clocks) | set(constraints)):
        if port not in constraints:
            failed(f"{port}: {clocks[port]} ns in the design description, no clock in the constraints")
        elif port not in clocks:
            name, period = constraints[port]
            failed(f"{port}: {period} ns in the constraints (clock {name}), none in the design description")
        else:
            name, period = constraints[port]
            line = f"{port}: {clocks[port]} ns in the design description, {period} ns in the constraints (clock {name})"
            if abs(clocks[port] - period) > TOLERANCE_NS:
                failed(line)
            else:
                say(f"PASS {line}")

    # Compare the benches' clk_core
    # Of the design description's bench files, those that declare a period
    # are taken.
    names = list(arguments.bench)
    for name in bench_files:
        try:
            if BENCH_PERIOD.search(resolve(name).read_text()) and name not in names:
                names.append(name)
        except OSError as error:
            failed(f"bench {name} of the design description: {error}")
    for name in names:
        path = resolve(name)
        if "clk_core" not in clocks:
            failed(f"bench {name}: the design description has no clk_core")
            continue
        try:
            values, from_plusarg = bench_period(path)
        except OSError as error:
            failed(f"bench {name}: {error}")
            continue
        if not values:
            failed(f"bench {name}: no clk_core period found")
        elif len(values) > 1:
            failed(f"bench {name}: several periods, {', '.join(str(value) for value in values)} ns")
        elif from_plusarg:
            say(f"bench {name}: clk_core from +period_ns at run time, typed default {values[0]} ns, not compared")
        elif abs(values[0] - clocks["clk_core"]) > TOLERANCE_NS:
            failed(f"bench {name}: clk_core {values[0]} ns, {clocks['clk_core']} ns in the design description")
        else:
            say(f"PASS bench {name}: clk_core {values[0]} ns")

    say("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
