#!/usr/bin/env python3
# ============================================================================
# recheck.py    A sweep's capture-side points with other simulator options
# ============================================================================

import argparse
import csv
import os
from concurrent.futures import ThreadPoolExecutor

import sweep


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="sweep whose balance points and offsets are taken")
    parser.add_argument("--corner", choices=sorted(sweep.CORNERS), default="SS")
    parser.add_argument("--cell", default="SDFHx1_ASAP7_75t_L")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "asap7"))
    parser.add_argument("--work", required=True, help="folder outside the repository for run files")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--options", default="", help="simulator options added to every point")
    parser.add_argument("--deltas", default="3e-15,1e-13", help="offsets from the balance point, s")
    parser.add_argument("--spans", default="200e-12,400e-12")
    args = parser.parse_args()

    with open(args.reference) as source:
        header = source.readline()
        reference = list(csv.DictReader(source))
    low, high = (float(value) for value in args.deltas.split(","))

    os.makedirs(args.work, exist_ok=True)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(os.path.join(args.work, ".spiceinit"), "w") as out:
        out.write("set num_threads=1\n")
        out.write(f"osdi {os.path.join(args.kit, 'models', 'osdi', 'bsimcmg.osdi')}\n")
    cell_path = os.path.join(args.work, f"{args.cell}.sp")
    sweep.write_cell(args.kit, args.cell, cell_path)

    # The reference's clock, edges and load, with the added options
    simulator = sweep.Simulator(args.work, args.kit, args.corner, cell_path, 20e-12, 0.72e-15, 10e-9,
                                [float(span) for span in args.spans.split(",")], 1e-12, args.options)
    if "slew 2.000e-11 s, load 7.200e-16 F, clock high 1.000e-08 s, step 1.000e-12 s" not in header:
        raise SystemExit(f"recheck: {args.reference} was not swept at the conditions taken here")
    vdd = sweep.CORNERS[args.corner]["vdd"]
    pool = ThreadPoolExecutor(args.threads)
    rows = []

    for edge, rise in (("rise", 1), ("fall", 0)):
        points = [row for row in reference if row["edge"] == edge and row["kind"] == "sweep"
                  and row["state"] == "new" and low * 0.999 <= float(row["delta_s"]) <= high * 1.001]
        balance = float(points[0]["offset_s"]) - float(points[0]["delta_s"])
        offsets = [100e-12] + [float(row["offset_s"]) for row in points]
        results = list(pool.map(lambda offset: simulator.run(offset, rise), offsets))
        for number, (offset, values) in enumerate(zip(offsets, results)):
            exit_time = sweep.band_exit(values, 200e-12)
            rows.append({
                "kind": "nominal" if number == 0 else "sweep", "edge": edge, "offset_s": f"{offset:.17e}",
                "delta_s": "" if number == 0 else f"{offset - balance:.6e}",
                "state": sweep.state(values, rise, vdd),
                "tcq_s": "" if values["tcq"] is None else f"{values['tcq']:.9e}",
                "band_exit_s": "" if exit_time is None else f"{exit_time:.9e}",
                "qend_v": f"{values['qend']:.6e}", "bracket_s": points[0]["bracket_s"]})
        print(f"recheck: {edge}, {len(points)} offsets at the reference's balance point")

    with open(args.out, "w", newline="") as out:
        out.write(f"# {header.lstrip('# ').strip()}, rechecked with options '{simulator.options}', "
                  f"{simulator.count} simulations\n")
        writer = csv.DictWriter(out, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    print(f"recheck: {simulator.count} simulations, written {args.out}")


if __name__ == "__main__":
    main()
