#!/usr/bin/env python3
# ============================================================================
# table.py    Resolution time and MTBF of every synchronized crossing
# ============================================================================

import argparse
import json
import math
import re
import tomllib

SECONDS_PER_YEAR = 365.25 * 24 * 3600

# ----------------------------------------------------------------------------
# Liberty tables
# ----------------------------------------------------------------------------

def block(text, start):
    """Text of the braced group whose opening brace follows start."""
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:position]
    raise ValueError("unbalanced Liberty group")


def groups(text, kind):
    """(name, body) of every group of one kind at any depth."""
    for match in re.finditer(rf"\b{kind}\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{{", text):
        yield match.group(1), block(text, match.start())


def numbers(text, name):
    match = re.search(rf"\b{name}\s*\(\s*(.*?)\)\s*;", text, re.S)
    values = re.sub(r"[\\\"\s]+", " ", match.group(1)).replace(",", " ").split()
    return [float(value) for value in values]


def lookup(table, first, second):
    """Bilinear interpolation, as the timer does, inside the index range."""
    index_1, index_2 = numbers(table, "index_1"), numbers(table, "index_2")
    values = numbers(table, "values")
    grid = [values[row * len(index_2):(row + 1) * len(index_2)] for row in range(len(index_1))]

    def bracket(index, value):
        for position in range(len(index) - 1):
            if index[position] <= value <= index[position + 1]:
                return position
        raise ValueError(f"{value} outside {index}")

    row, column = bracket(index_1, first), bracket(index_2, second)
    x = (first - index_1[row]) / (index_1[row + 1] - index_1[row])
    y = (second - index_2[column]) / (index_2[column + 1] - index_2[column])
    return ((1 - x) * (1 - y) * grid[row][column] + x * (1 - y) * grid[row + 1][column]
            + (1 - x) * y * grid[row][column + 1] + x * y * grid[row + 1][column + 1])


def cell_timing(liberty, cell, clock_slew_ps, data_slew_ps, load_ff):
    """Clock to QN of both output edges and the setup of both data edges,
    in ps, for each condition of the arcs."""
    text = open(liberty).read()
    body = next(body for name, body in groups(text, "cell") if name == cell)
    pins = dict(groups(body, "pin"))
    found = {}
    for pin, kind, tables, first, second in (
            ("QN", "rising_edge", ("cell_rise", "cell_fall"), clock_slew_ps, load_ff),
            ("D", "setup_rising", ("rise_constraint", "fall_constraint"), data_slew_ps, clock_slew_ps)):
        for _, timing in groups(pins[pin], "timing"):
            if not re.search(rf"timing_type\s*:\s*{kind}\s*;", timing):
                continue
            when = re.search(r"when\s*:\s*\"([^\"]*)\"", timing)
            for table_name in tables:
                match = re.search(rf"\b{table_name}\s*\([^)]*\)\s*\{{", timing)
                value = lookup(block(timing, match.start()), first, second)
                found.setdefault(f"{pin}.{table_name}", []).append((when.group(1) if when else "default", value))
    return found

# ----------------------------------------------------------------------------
# MTBF
# ----------------------------------------------------------------------------

def toggle_rate(crossing, periods):
    if "rate_hz" in crossing:
        return crossing["rate_hz"]
    return 1 / sum(count * periods[clock] for clock, count in crossing["cycles"].items())


def stage_slacks(path):
    """Setup slack from each first stage to its second stage's D, s, from
    the sign-off timing's table of endpoints."""
    slacks = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[:3] != ["slack", "max", "setup"] or len(fields) < 7:
            continue
        end, start = fields[5], fields[6]
        if re.search(r"sync_stage2\S*/D$", end) and "sync_stage1" in start:
            slacks[start.split("sync_stage1")[0]] = float(fields[4]) * 1e-9
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fit", action="append", required=True, help="fits of one sweep; the larger tau is taken")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--cell", default="SDFHx1_ASAP7_75t_L")
    parser.add_argument("--crossings", required=True)
    parser.add_argument("--clock-slew", type=float, default=20.0, help="ps")
    parser.add_argument("--data-slew", type=float, default=20.0, help="ps")
    parser.add_argument("--load", type=float, default=0.72, help="fF")
    parser.add_argument("--stage-slack", help="sign-off timing endpoints of a layout at SS")
    parser.add_argument("--stage-grade", default="1.0 GHz", help="the core clock that layout was timed at")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    fits = [json.load(open(path)) for path in args.fit]
    fit = max(fits, key=lambda candidate: candidate["tau_s"])
    tau = fit["tau_s"]
    timing = cell_timing(args.liberty, args.cell, args.clock_slew, args.data_slew, args.load)
    worst = {key: max(value for _, value in arcs) for key, arcs in timing.items()}
    clock_to_q = max(worst["QN.cell_rise"], worst["QN.cell_fall"]) * 1e-12
    setup = max(worst["D.rise_constraint"], worst["D.fall_constraint"]) * 1e-12

    # Both sides of the balance point fail, and half the toggles are of each
    # data edge, so the two factors cancel in the sum
    t0 = sum(math.exp((edge["intercept_at_tau_s"] - clock_to_q) / tau) for edge in fit["edges"].values())

    grades = {"1.0 GHz": {"clk": 1.0e-9, "noc_clk": 1.25e-9},
              "1.1 GHz": {"clk": 0.909e-9, "noc_clk": 1.25e-9}}
    crossings = tomllib.load(open(args.crossings, "rb"))["crossing"]
    lines = [f"cell {args.cell}, {args.liberty}",
             f"clock slew {args.clock_slew} ps, data slew {args.data_slew} ps, load {args.load} fF"]
    for key, arcs in sorted(timing.items()):
        lines.append(f"{key:20s} " + ", ".join(f"{value:.3f} ps ({when})" for when, value in arcs))
    lines.append(f"clock to QN {clock_to_q * 1e12:.3f} ps, setup {setup * 1e12:.3f} ps")
    for candidate in fits:
        lines.append(f"fit of {candidate['measure']}: tau {candidate['tau_s'] * 1e12:.3f} ps")
    lines.append(f"taken {fit['measure']}: tau {tau * 1e12:.3f} ps, T0 {t0:.4e} s")
    lines.append("")
    lines.append("\t".join(["crossing", "receiver", "bits", "t_r 1.0 GHz ns", "t_r 1.1 GHz ns",
                            "rate 1.0 GHz Hz", "rate 1.1 GHz Hz", "MTBF 1.0 GHz years", "MTBF 1.1 GHz years"]))

    failures = {grade: 0.0 for grade in grades}
    rows = []
    for crossing in crossings:
        row = {"name": crossing["name"], "receiver": crossing["receiver"], "bits": crossing["bits"]}
        for grade, periods in grades.items():
            period = periods[crossing["receiver"]]
            resolution = period - setup - clock_to_q
            rate = toggle_rate(crossing, periods)
            failure_rate = t0 * rate / period * math.exp(-resolution / tau)
            failures[grade] += failure_rate
            row[grade] = {"resolution_s": resolution, "rate_hz": rate,
                          "mtbf_years": 1 / failure_rate / SECONDS_PER_YEAR}
        rows.append(row)
        lines.append("\t".join([row["name"], row["receiver"], str(row["bits"])]
                               + [f"{row[grade]['resolution_s'] * 1e9:.3f}" for grade in grades]
                               + [f"{row[grade]['rate_hz']:.4g}" for grade in grades]
                               + [f"{row[grade]['mtbf_years']:.2e}" for grade in grades]))
    lines.append("\t".join(["all synchronizers", "", str(sum(row["bits"] for row in rows)), "", "", "", ""]
                           + [f"{1 / failures[grade] / SECONDS_PER_YEAR:.2e}" for grade in grades]))

    # The layout's own paths between the stages, whose setup slack is the
    # time the first stage may take beyond its clock to output
    if args.stage_slack:
        slacks = stage_slacks(args.stage_slack)
        lines.append("")
        lines.append(f"stage to stage setup slack at {args.stage_grade}, {args.stage_slack}")
        lines.append("\t".join(["crossing", "chains", "least slack ns", "MTBF years"]))
        total = 0.0
        for crossing in crossings:
            chains = [slack for name, slack in slacks.items() if name.startswith(crossing["stage1"])]
            if len(chains) != crossing["bits"]:
                raise SystemExit(f"table: {crossing['name']}: {len(chains)} stage paths, {crossing['bits']} bits")
            periods = grades[args.stage_grade]
            rate = toggle_rate(crossing, periods)
            failure_rate = t0 * rate / periods[crossing["receiver"]] * math.exp(-min(chains) / tau)
            total += failure_rate
            lines.append("\t".join([crossing["name"], str(len(chains)), f"{min(chains) * 1e9:.3f}",
                                    f"{1 / failure_rate / SECONDS_PER_YEAR:.2e}"]))
        lines.append("\t".join(["all synchronizers", str(len(slacks)), "", f"{1 / total / SECONDS_PER_YEAR:.2e}"]))

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
