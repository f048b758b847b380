#!/usr/bin/env python3
# ============================================================================
# lanes4_figures.py    Lane probes and row rate of reduced-lane runs
# ============================================================================

import argparse
import re
import sys

# Row rate at eight lanes, scaled to other lane counts
ROW_RATE_GOAL = 1000

PROBE = re.compile(r"^lanes: (\S+) LANES = (\d+)$")
FIGURE = re.compile(r"^FIGURE (\w+) (-?\d+)$")


def read_run(path, lanes, probes):
    """Returns the row rate figures of one log and its faults."""
    faults = []
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            lines = [line.rstrip("\n") for line in handle]
    except OSError as error:
        return None, [f"cannot read the log: {error.strerror}"]

    seen = []
    figures = {}
    for line in lines:
        if line.startswith("lanes: "):
            match = PROBE.match(line)
            if not match:
                faults.append(f"unparsed probe line: {line}")
                continue
            seen.append((match.group(1), int(match.group(2))))
        elif line.startswith("FIGURE "):
            match = FIGURE.match(line)
            if not match:
                faults.append(f"unparsed figure line: {line}")
                continue
            figures[match.group(1)] = int(match.group(2))

    if len(seen) != probes:
        faults.append(f"{len(seen)} lane probes printed, {probes} expected")
    for instance, value in seen:
        if value != lanes:
            faults.append(f"{instance} elaborated at LANES = {value}")

    if "rows_per_kcycle" not in figures:
        return None, faults
    if figures.get("lanes") != lanes:
        faults.append(f"row rate given for lanes {figures.get('lanes')}, not {lanes}")
        return None, faults
    rate = figures["rows_per_kcycle"]
    scaled = rate * 8 / lanes
    if scaled < ROW_RATE_GOAL:
        faults.append(f"rows_per_kcycle {rate} * 8 / {lanes} = {scaled:g}, under {ROW_RATE_GOAL}")
    return (rate, scaled), faults


def main():
    parser = argparse.ArgumentParser(description="Lane probes and row rate of reduced-lane runs")
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--probes", type=int, required=True, help="LANES instances in the design")
    parser.add_argument("--runs", required=True, help="run list, one run a line")
    parser.add_argument("logs", nargs="+", help="one log a run, in the order of the list")
    options = parser.parse_args()

    with open(options.runs, encoding="utf-8") as handle:
        runs = [line.strip() for line in handle if line.strip()]
    if len(runs) != len(options.logs):
        print(f"lanes figures: {len(runs)} runs listed, {len(options.logs)} logs given")
        return 1

    failed = False
    for arguments, path in zip(runs, options.logs):
        rate, faults = read_run(path, options.lanes, options.probes)
        if rate:
            note = f"rows_per_kcycle {rate[0]}, scaled {rate[1]:g}"
        else:
            note = "no row rate"
            if "+test=workload" in arguments.split():
                faults.append("the workload run gave no row rate")
        verdict = "FAIL" if faults else "PASS"
        print(f"{arguments:<60} {verdict}  {note}")
        for fault in faults:
            print(f"    {fault}")
        failed = failed or bool(faults)

    print(f"lanes figures: {'FAIL' if failed else 'PASS'} at LANES = {options.lanes}, goal {ROW_RATE_GOAL} rows per kcycle at 8 lanes")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
