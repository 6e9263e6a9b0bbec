#!/usr/bin/env python3
# Comparison of the views' harness timing with flat timing

import argparse
import fnmatch
import sys
from collections import defaultdict
from pathlib import Path

OPTIMISTIC = 0.010
PESSIMISTIC = -0.050
GROWTH = 0.002


def fail(message):
    print(f"view compare: FAIL, {message}")
    sys.exit(1)


# Read one run's slacks; every line must parse and the file must end
def read_slacks(paths):
    slacks = {}
    for path in paths:
        if not Path(path).is_file():
            fail(f"missing report {path}")
        lines = Path(path).read_text().splitlines()
        if not lines or lines[-1] != "# end":
            fail(f"{path} does not end with its end line")
        for line in lines:
            if line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 6:
                fail(f"unread line in {path}: '{line}'")
            key = tuple(fields[:5])
            if key in slacks:
                fail(f"{path} reports {' '.join(key)} twice")
            try:
                slacks[key] = None if fields[5] == "none" else float(fields[5])
            except ValueError:
                fail(f"unread slack in {path}: '{line}'")
    return slacks


# Read a committed list: whitespace-separated fields, then a reason
def read_list(path, width):
    rows = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split(None, width)
        if len(fields) != width + 1:
            fail(f"{path} line {number} needs {width} fields and a reason")
        rows.append({"fields": fields[:width], "reason": fields[width], "used": 0, "line": number})
    return rows


def matches(row, values):
    return all(fnmatch.fnmatchcase(value, pattern) for pattern, value in zip(row["fields"], values))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--revision", required=True)
    parser.add_argument("--flat", nargs="+", required=True)
    parser.add_argument("--view", nargs="+", required=True)
    parser.add_argument("--pairs", required=True)
    parser.add_argument("--scenes", nargs="+", required=True)
    parser.add_argument("--lacks", required=True)
    parser.add_argument("--misses", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--record", action="store_true", help="count the misses without failing on them")
    arguments = parser.parse_args()

    flat = read_slacks(arguments.flat)
    view = read_slacks(arguments.view)
    lacks = read_list(arguments.lacks, 5)
    misses = read_list(arguments.misses, 6)

    # Every pair of the harness in every scene, in both runs
    expected = set()
    for line in Path(arguments.pairs).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        context, direction, port = line.split()[:3]
        for scene in arguments.scenes:
            for check in ("setup", "hold"):
                expected.add((scene, context, direction, port, check))
    for name, slacks in (("flat", flat), ("view", view)):
        missing = sorted(expected - set(slacks))
        extra = sorted(set(slacks) - expected)
        if missing:
            fail(f"the {name} run lacks {len(missing)} pairs, first {' '.join(missing[0])}")
        if extra:
            fail(f"the {name} run has {len(extra)} pairs outside the harness, first {' '.join(extra[0])}")

    # Compare pair by pair
    failures = []
    listed = []
    pessimistic = []
    untimed = defaultdict(int)
    worst = {}
    compared = 0
    revision = arguments.revision
    for key in sorted(expected):
        scene, context, direction, port, check = key
        mode, corner = scene.split("_")
        view_slack, flat_slack = view[key], flat[key]
        if view_slack is None and flat_slack is None:
            untimed[(mode, port.split("[")[0], check)] += 1
            continue
        if view_slack is None or flat_slack is None:
            lacking = "view" if view_slack is None else "flat"
            rows = [row for row in lacks if matches(row, [revision, mode, port, check, lacking])]
            if rows:
                rows[0]["used"] += 1
            else:
                failures.append(f"{' '.join(key)} is timed by the {'flat' if lacking == 'view' else 'view'} run only")
            continue
        compared += 1
        difference = view_slack - flat_slack
        group = (mode, corner, context, direction, check)
        low, high = worst.get(group, (None, None))
        if low is None or difference < low[0]:
            low = (difference, port)
        if high is None or difference > high[0]:
            high = (difference, port)
        worst[group] = (low, high)
        if difference > OPTIMISTIC:
            rows = [row for row in misses if matches(row, [revision, mode, corner, context, port, check])]
            if not rows:
                failures.append(f"{' '.join(key)}: view {view_slack:+.4f} ns, flat {flat_slack:+.4f} ns, {difference * 1000:+.1f} ps optimistic")
                continue
            rows[0]["used"] += 1
            limit = float(rows[0]["reason"].split()[0]) / 1000.0
            if difference > limit + GROWTH:
                failures.append(f"{' '.join(key)}: {difference * 1000:+.1f} ps, more than its listed {limit * 1000:.1f} ps")
            else:
                listed.append(f"{' '.join(key)}: {difference * 1000:+.1f} ps (listed)")
        elif difference < PESSIMISTIC:
            pessimistic.append(f"{' '.join(key)}: {difference * 1000:+.1f} ps")

    # Rows of the lists must still be needed
    for name, rows in (("lacks", lacks), ("misses", misses)):
        for row in rows:
            if row["fields"][0] != revision and not fnmatch.fnmatchcase(revision, row["fields"][0]):
                continue
            if not row["used"]:
                failures.append(f"row {row['line']} of the {name} list matches nothing")

    # Report
    lines = [f"# View comparison of the {revision} revision: view slack less flat slack, ns",
             "# mode corner context direction check most_optimistic port most_pessimistic port"]
    for group in sorted(worst):
        low, high = worst[group]
        lines.append(f"{' '.join(group)} {high[0]:+.4f} {high[1]} {low[0]:+.4f} {low[1]}")
    lines.append(f"# {compared} pairs compared; untimed in both runs:")
    for (mode, port, check), count in sorted(untimed.items()):
        lines.append(f"#   {mode} {port} {check}: {count}")
    lines.extend(f"# listed miss {entry}" for entry in listed)
    lines.extend(f"# pessimistic by more than 50 ps: {entry}" for entry in pessimistic)
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    for entry in failures[:20]:
        print(f"view compare: miss {entry}")
    if arguments.record:
        lines.extend(f"# miss {entry}" for entry in failures)
        Path(arguments.out).write_text("\n".join(lines) + "\n")
        print(f"view compare: RECORD, {len(failures)} misses and {len(pessimistic)} pessimistic by more than 50 ps of {compared} pairs")
        return 0
    if failures:
        fail(f"{len(failures)} misses on the {revision} revision")
    print(f"view compare: PASS, {compared} pairs within {OPTIMISTIC * 1000:.0f} ps, {len(listed)} listed, {len(pessimistic)} pessimistic by more than 50 ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
