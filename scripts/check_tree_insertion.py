#!/usr/bin/env python3
# ============================================================================
# check_tree_insertion.py    Earliest register insertion against a reference
# ============================================================================

import argparse
import csv
import pathlib
import sys


def read_table(path):
    """Insertion by corner and edge, from tree_insertion.tcl's table."""
    path = pathlib.Path(path)
    if not path.is_file():
        raise SystemExit(f"tree insertion: {path} is missing")
    rows = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            try:
                rows[row["corner"], row["edge"]] = (float(row["insertion_ps"]), row["register"])
            except (KeyError, TypeError, ValueError):
                raise SystemExit(f"tree insertion: {path}: row {row} not understood") from None
    if not rows:
        raise SystemExit(f"tree insertion: {path} holds no row")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, help="the level's table")
    parser.add_argument("--reference", required=True, help="the reference's table")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--limit-ps", type=float, required=True)
    args = parser.parse_args()

    level, reference = read_table(args.level), read_table(args.reference)
    print(f"Earliest register clock insertion in ps: {args.level} against {args.reference},"
          f" limit {args.limit_ps:g} ps")
    print(f"{'corner':<7} {'edge':<5} {'level':>8} {'reference':>10} {'diff':>7}  verdict  register")
    misses = 0
    for corner in args.corners:
        for edge in ("rise", "fall"):
            key = (corner, edge)
            if key not in level or key not in reference:
                print(f"{corner:<7} {edge:<5} {'-':>8} {'-':>10} {'-':>7}  FAIL     no row")
                misses += 1
                continue
            value, register = level[key]
            target = reference[key][0]
            good = abs(value - target) <= args.limit_ps
            misses += not good
            print(f"{corner:<7} {edge:<5} {value:8.2f} {target:10.2f} {value - target:+7.2f}  "
                  f"{'pass' if good else 'FAIL'}     {register}")
    if misses:
        print(f"tree insertion: FAIL, {misses} of {2 * len(args.corners)} figures beyond the limit")
        return 1
    print("tree insertion: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
