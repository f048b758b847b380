#!/usr/bin/env python3
# ============================================================================
# sweep.py    Data-to-clock offset sweep of the synchronizer flop
# ============================================================================

import argparse
import csv
import itertools
import math
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

DECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "sync_flop.sp")

# Corners of the kit's model cards, at the conditions of its Liberty views.
# At TT the default current tolerance of 1 pA stalled the step control
# before the first clock edge (3,242 steps in the first 5 ps), so TT runs
# with 100 pA.
CORNERS = {
    "SS": {"models": "7nm_SS.pm", "vdd": 0.63, "temp": 100, "options": ""},
    "TT": {"models": "7nm_TT.pm", "vdd": 0.70, "temp": 25, "options": "abstol=1e-10"},
}

PIN_NODES = {"VSS": "vss", "VDD": "vdd", "CLK": "clk", "SE": "se", "D": "d", "SI": "si", "QN": "qn"}
MEASURES = ("tcq", "band_low", "band_high", "qend")

# ----------------------------------------------------------------------------
# Cell netlist from the kit
# ----------------------------------------------------------------------------

def write_cell(kit, cell, path):
    """The cell and its parasitic subcircuits from the kit's netlist, with the
    transistors renamed to the compiled model's device letter and W dropped,
    which the compiled model does not take (nfin sets the width), and the
    wrapper sync_cell."""
    flavour = cell.rsplit("_", 1)[1]
    source = os.path.join(kit, "netlist", f"asap7sc7p5t_28_{flavour}.sp")
    lines = []
    ports = None
    keep = False
    for line in open(source):
        line = line.rstrip("\n")
        if line.lower().startswith(".subckt"):
            name = line.split()[1]
            keep = name == cell or name.startswith(f"PM_{cell}%")
            if name == cell:
                ports = line.split()[2:]
        if keep:
            if re.match(r"M\w", line):
                line = "N" + re.sub(r"\s[Ww]=\S+", "", line)
            lines.append(line)
        if line.lower().startswith(".ends"):
            keep = False
    if ports is None:
        sys.exit(f"sweep: {cell} not found in {source}")

    transistors = sum(1 for line in lines if line.startswith("N"))
    wrapper_ports = " ".join(PIN_NODES.values())
    lines += ["", f".subckt sync_cell {wrapper_ports}",
              f"xcell {' '.join(PIN_NODES[port] for port in ports)} {cell}", ".ends"]
    with open(path, "w") as out:
        out.write(f"* {cell} from {source}, {transistors} transistors\n")
        out.write("\n".join(lines) + "\n")
    return source, transistors

# ----------------------------------------------------------------------------
# One simulation
# ----------------------------------------------------------------------------

class Simulator:
    def __init__(self, work, kit, corner, cell_path, slew, load, high, spans, tstep, options):
        self.work = work
        self.corner = CORNERS[corner]
        self.models = os.path.join(kit, "models", "ngspice", self.corner["models"])
        self.cell_path = cell_path
        self.slew = slew
        self.load = load
        self.high = high
        self.spans = spans
        self.options = " ".join(filter(None, (self.corner["options"], options)))
        self.tstep = tstep
        self.serial = itertools.count(1)
        self.count = 0

    def run(self, offset, rise):
        """Measures of one offset. A run that ends with the output still in
        the middle band is repeated with a longer span."""
        for span in self.spans:
            values = self.run_span(offset, rise, span)
            level = values["qend"] / self.corner["vdd"]
            if not 0.25 < level < 0.75:
                break
        return values

    def run_span(self, offset, rise, span):
        number = next(self.serial)
        self.count = max(self.count, number)
        point = os.path.join(self.work, f"point_{number}.inc")
        with open(point, "w") as out:
            out.write(f".temp {self.corner['temp']}\n")
            out.write(f".param vdd={self.corner['vdd']} rise={rise} slew={self.slew:.6e} load={self.load:.6e}\n")
            out.write(f".param offset={offset:.17e} thigh={self.high:.6e} tspan={span:.6e} tstep={self.tstep:.6e}\n")
            if self.options:
                out.write(f".option {self.options}\n")
        env = dict(os.environ, MTBF_MODELS=self.models, MTBF_CELL=self.cell_path, MTBF_POINT=point)
        result = subprocess.run(["ngspice", "-b", DECK], cwd=self.work, env=env,
                                capture_output=True, text=True)
        os.unlink(point)
        values = {}
        for name in MEASURES:
            match = re.search(rf"^{name}\s*=\s*([-+0-9.eE]+)", result.stdout, re.M)
            values[name] = float(match.group(1)) if match else None
        if values["qend"] is None:
            sys.exit(f"sweep: no output level at offset {offset:.6e} ({'rise' if rise else 'fall'})\n"
                     + result.stdout[-2000:] + result.stderr[-2000:])
        return values

# ----------------------------------------------------------------------------
# Classification of a result
# ----------------------------------------------------------------------------

def state(values, rise, vdd):
    """'new' when the flop took the data edge, 'old' when it kept its value,
    'open' when the output is still between the quarter levels at the end."""
    level = values["qend"] / vdd
    if 0.25 < level < 0.75:
        return "open"
    took_new = level < 0.5 if rise else level > 0.5
    return "new" if took_new else "old"


def band_exit(values, tclk):
    """Last time the output leaves the middle band, from the clock edge."""
    times = [values[name] for name in ("band_low", "band_high") if values[name] is not None]
    return max(times) - tclk if times else None

# ----------------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", choices=sorted(CORNERS), default="SS")
    parser.add_argument("--cell", default="SDFHx1_ASAP7_75t_L")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "asap7"))
    parser.add_argument("--work", required=True, help="folder outside the repository for run files")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--slew", type=float, default=20e-12)
    parser.add_argument("--load", type=float, default=0.72e-15)
    parser.add_argument("--high", type=float, default=10e-9,
                        help="clock high time after the edge under test, s; the default outlasts every span")
    parser.add_argument("--spans", default="400e-12,800e-12,1200e-12",
                        help="simulated times after the edge, s, each tried while the output is undecided")
    parser.add_argument("--tstep", type=float, default=1e-12)
    parser.add_argument("--options", default="", help="simulator options added to every point")
    parser.add_argument("--floor", type=float, default=1e-22, help="narrowest bracket sought, s")
    parser.add_argument("--per-decade", type=int, default=6)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)

    # Run folder: the compiled model, one thread a simulation
    with open(os.path.join(args.work, ".spiceinit"), "w") as out:
        out.write("set num_threads=1\n")
        out.write(f"osdi {os.path.join(args.kit, 'models', 'osdi', 'bsimcmg.osdi')}\n")
    cell_path = os.path.join(args.work, f"{args.cell}.sp")
    source, transistors = write_cell(args.kit, args.cell, cell_path)
    print(f"sweep: {args.cell} from {source}, {transistors} transistors")

    corner = CORNERS[args.corner]
    spans = [float(span) for span in args.spans.split(",")]
    simulator = Simulator(args.work, args.kit, args.corner, cell_path, args.slew, args.load, args.high, spans,
                          args.tstep, args.options)
    vdd = corner["vdd"]
    tclk = 200e-12
    pool = ThreadPoolExecutor(args.threads)
    rows = []

    def record(kind, rise, offset, balance, values):
        rows.append({
            "kind": kind, "edge": "rise" if rise else "fall", "offset_s": f"{offset:.17e}",
            "delta_s": "" if balance is None else f"{offset - balance:.6e}",
            "state": state(values, rise, vdd),
            "tcq_s": "" if values["tcq"] is None else f"{values['tcq']:.9e}",
            "band_exit_s": "" if band_exit(values, tclk) is None else f"{band_exit(values, tclk):.9e}",
            "qend_v": f"{values['qend']:.6e}"})

    for rise in (1, 0):
        edge = "rise" if rise else "fall"

        # Nominal clock to output, data far ahead of the edge
        nominal = simulator.run(100e-12, rise)
        record("nominal", rise, 100e-12, None, nominal)
        print(f"sweep: {args.corner} {edge} nominal clock to output {nominal['tcq'] * 1e12:.3f} ps")

        # Coarse scan for the bracket
        offsets = [step * 1e-12 for step in range(-20, 61, 2)]
        results = list(pool.map(lambda offset: simulator.run(offset, rise), offsets))
        states = [state(values, rise, vdd) for values in results]
        for offset, values in zip(offsets, results):
            record("coarse", rise, offset, None, values)
        old = max(offset for offset, s in zip(offsets, states) if s == "old")
        new = min(offset for offset, s in zip(offsets, states) if s == "new" and offset > old)

        # Narrow the bracket, four points a round
        while new - old > args.floor:
            trial = [old + (new - old) * step / (args.threads + 1) for step in range(1, args.threads + 1)]
            results = list(pool.map(lambda offset: simulator.run(offset, rise), trial))
            states = [state(values, rise, vdd) for values in results]
            for offset, values in zip(trial, results):
                record("bracket", rise, offset, None, values)
            if "open" in states or states != sorted(states, key=lambda s: s != "old"):
                print(f"sweep: {edge} bracket stops at {new - old:.3e} s: {states}")
                break
            old_points = [offset for offset, s in zip(trial, states) if s == "old"]
            new_points = [offset for offset, s in zip(trial, states) if s == "new"]
            old = max(old_points + [old])
            new = min(new_points + [new])
        balance = 0.5 * (old + new)
        width = new - old
        print(f"sweep: {args.corner} {edge} balance at {balance * 1e12:.9f} ps setup, bracket {width:.3e} s")
        for row in rows:
            if row["edge"] == edge:
                row["bracket_s"] = f"{width:.6e}"
                if row["kind"] in ("coarse", "bracket"):
                    row["delta_s"] = f"{float(row['offset_s']) - balance:.6e}"

        # Offsets from the balance point, both sides
        first = math.ceil(math.log10(max(width, args.floor)) * args.per_decade) + args.per_decade
        last = -11 * args.per_decade
        deltas = [10 ** (step / args.per_decade) for step in range(first, last + 1)]
        trial = [balance + delta for delta in deltas] + [balance - delta for delta in deltas]
        results = list(pool.map(lambda offset: simulator.run(offset, rise), trial))
        for offset, values in zip(trial, results):
            record("sweep", rise, offset, balance, values)
            rows[-1]["bracket_s"] = f"{width:.6e}"

    with open(args.out, "w", newline="") as out:
        out.write(f"# {args.cell} {args.corner} {corner['vdd']} V {corner['temp']} C, slew {args.slew:.3e} s, "
                  f"load {args.load:.3e} F, clock high {args.high:.3e} s, step {args.tstep:.3e} s, spans {args.spans} s, "
                  f"options '{simulator.options}', {simulator.count} simulations\n")
        writer = csv.DictWriter(out, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    print(f"sweep: {simulator.count} simulations, written {args.out}")


if __name__ == "__main__":
    main()
