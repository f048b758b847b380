#!/usr/bin/env python3
# ============================================================================
# fit.py    Resolution time constant and window from a sweep
# ============================================================================

import argparse
import csv
import json
import math

import numpy as np


def read_sweep(path):
    with open(path) as source:
        header = source.readline().lstrip("# ").strip()
        rows = list(csv.DictReader(source))
    return header, rows


def capture_side(rows, edge, measure):
    """Offsets past the balance point, where the flop takes the new value,
    and the delay of one measure from the clock edge."""
    points = [(float(row["delta_s"]), float(row[measure])) for row in rows
              if row["kind"] == "sweep" and row["edge"] == edge and row["state"] == "new"
              and row["delta_s"] and float(row["delta_s"]) > 0 and row[measure]]
    points.sort()
    return np.array([p[0] for p in points]), np.array([p[1] for p in points])


def band_exits(rows, edge, side):
    """Offset magnitude and the time the output last leaves the middle band,
    on the side that takes the new value (+1) or keeps the old one (-1)."""
    return {round(math.log10(abs(float(row["delta_s"]))), 3): float(row["band_exit_s"]) for row in rows
            if row["kind"] == "sweep" and row["edge"] == edge and row["band_exit_s"]
            and side * float(row["delta_s"]) > 0}


def line_fit(delta, tcq):
    """tcq = a - tau ln(delta), least squares."""
    design = np.vstack([np.ones(len(delta)), -np.log(delta)]).T
    (intercept, tau), *_ = np.linalg.lstsq(design, tcq, rcond=None)
    residual = tcq - design @ np.array([intercept, tau])
    total = np.sum((tcq - tcq.mean()) ** 2)
    return {"tau_s": tau, "intercept_s": intercept, "points": int(len(delta)),
            "rms_s": float(np.sqrt(np.mean(residual ** 2))), "max_s": float(np.max(np.abs(residual))),
            "r2": float(1 - np.sum(residual ** 2) / total)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sweep")
    parser.add_argument("--window", default="1e-17,1e-15",
                        help="offsets from the balance point that the fit takes, s")
    parser.add_argument("--measure", choices=("tcq_s", "band_exit_s"), default="tcq_s",
                        help="output crossing half supply, or leaving the middle band for the last time")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    header, rows = read_sweep(args.sweep)
    low, high = (float(value) for value in args.window.split(","))
    result = {"sweep": args.sweep, "conditions": header, "window_s": [low, high], "measure": args.measure,
              "edges": {}}
    print(f"fit: {header}, {args.measure}")

    for edge in ("rise", "fall"):
        nominal = [float(row[args.measure]) for row in rows if row["kind"] == "nominal" and row["edge"] == edge][0]
        # Offsets within twenty brackets of the balance point are left out,
        # because the bracket's width blurs their logarithm
        bracket_width = float(next(row["bracket_s"] for row in rows if row["edge"] == edge))
        start = max(low, 20 * bracket_width)
        delta, tcq = capture_side(rows, edge, args.measure)
        inside = (delta >= start * 0.999) & (delta <= high * 1.001)
        if inside.sum() < 5:
            raise SystemExit(f"fit: data {edge}: {inside.sum()} points from {start:.2e} to {high:.2e} s, "
                             f"bracket {bracket_width:.2e} s")
        fit = line_fit(delta[inside], tcq[inside])
        fit["window_s"] = [float(delta[inside][0]), float(delta[inside][-1])]

        # Slope over each decade, and the fit two decades further for comparison
        slopes = []
        for first in range(0, len(delta) - 6, 3):
            slope = -(tcq[first + 6] - tcq[first]) / math.log(delta[first + 6] / delta[first])
            slopes.append({"from_s": float(delta[first]), "to_s": float(delta[first + 6]), "tau_s": float(slope)})
        wide = (delta >= start * 0.999) & (delta <= 100 * high * 1.001)
        wide_fit = line_fit(delta[wide], tcq[wide])

        # The side that keeps the old value, against the other at equal offset
        new_side, old_side = band_exits(rows, edge, 1), band_exits(rows, edge, -1)
        common = sorted(set(new_side) & set(old_side))
        lead = [new_side[key] - old_side[key] for key in common]

        result["edges"][edge] = {"nominal_tcq_s": nominal, "fit": fit, "decades": slopes,
                                 "wider": wide_fit, "deepest_delta_s": float(delta[0]),
                                 "bracket_s": bracket_width,
                                 "old_side_lead_s": [min(lead), max(lead)] if lead else None,
                                 "old_side_points": len(lead)}
        print(f"fit: data {edge}: nominal {nominal * 1e12:.3f} ps, "
              f"tau {fit['tau_s'] * 1e12:.3f} ps over {fit['points']} points from {fit['window_s'][0]:.2e} to "
              f"{fit['window_s'][1]:.2e} s, "
              f"rms {fit['rms_s'] * 1e12:.3f} ps, largest {fit['max_s'] * 1e12:.3f} ps, r2 {fit['r2']:.6f}")
        print(f"fit: data {edge}: up to {100 * high:.0e} s tau {wide_fit['tau_s'] * 1e12:.3f} ps, "
              f"rms {wide_fit['rms_s'] * 1e12:.3f} ps")
        if lead:
            print(f"fit: data {edge}: the side keeping the old value leaves the band {min(lead) * 1e12:.1f} to "
                  f"{max(lead) * 1e12:.1f} ps earlier at {len(lead)} equal offsets")
        for slope in slopes:
            print(f"fit:   {slope['from_s']:.2e} to {slope['to_s']:.2e} s  {slope['tau_s'] * 1e12:7.3f} ps")

    # One tau for both edges, the larger, with each edge's intercept refitted
    tau = max(edge["fit"]["tau_s"] for edge in result["edges"].values())
    for name, edge in result["edges"].items():
        delta, tcq = capture_side(rows, name, args.measure)
        inside = (delta >= max(low, 20 * edge["bracket_s"]) * 0.999) & (delta <= high * 1.001)
        edge["intercept_at_tau_s"] = float(np.mean(tcq[inside] + tau * np.log(delta[inside])))
    result["tau_s"] = tau
    print(f"fit: tau taken {tau * 1e12:.3f} ps")

    with open(args.out, "w") as out:
        json.dump(result, out, indent=2)
    print(f"fit: written {args.out}")


if __name__ == "__main__":
    main()
