#!/usr/bin/env python3
# ============================================================================
# check_final.py    Final layout against size and threshold targets
# ============================================================================

import argparse
import collections
import glob
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from check_floorplan import overlaps, placed_box, read_def, read_lefs, settings  # noqa: E402

FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


class Missing(Exception):
    """An input that the check cannot read, which fails the check."""


def setting(values, name):
    if name not in values:
        raise Missing(f"the settings have no {name}")
    return values[name]


# ----------------------------------------------------------------------------
# Views and netlists
# ----------------------------------------------------------------------------

class KitCells(dict):
    """Standard cells of the kit, and its macros as they are met, so that a
    block's own macros are found as well as the level's."""

    def __init__(self, platform):
        paths = sorted(glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_220121a.lef"))
        if not paths:
            raise Missing(f"no standard cell LEF under {platform}/lef")
        super().__init__(read_lefs(paths))
        self.platform = platform

    def __missing__(self, master):
        path = pathlib.Path(f"{self.platform}/lef/{master}.lef")
        if not path.exists():
            raise Missing(f"no LEF for master {master}")
        self.update(read_lefs([str(path)]))
        return dict.__getitem__(self, master)

    def __contains__(self, master):
        try:
            self[master]
        except Missing:
            return False
        return True


def kit_cells(platform, values):
    cells = KitCells(platform)
    for master in settings.tcl_list(setting(values, "macro_masters")):
        cells[master]
    return cells


def kind_of(master, cells, blocks):
    """fill, tap, macro, block or cell, from the LEF class of the master."""
    if master in blocks:
        return "block"
    kind = cells[master]["class"]
    if kind.startswith("BLOCK"):
        return "macro"
    if kind == "CORE SPACER":
        return "fill"
    if kind == "CORE WELLTAP" or kind.startswith("ENDCAP"):
        return "tap"
    if kind.startswith("CORE"):
        return "cell"
    raise Missing(f"master {master} has LEF class {kind!r}, which no count here takes")


def flavor_of(master):
    found = re.search(r"_ASAP7_75t_([A-Z]+)$", master)
    if not found or found.group(1) not in FLAVORS:
        raise Missing(f"no threshold flavour in the name of {master}")
    return FLAVORS[found.group(1)]


def netlist_masters(path):
    """Master of every instance in a flat structural netlist. A statement
    that is neither a declaration nor an instance stops the count."""
    path = pathlib.Path(path)
    if not path.exists():
        raise Missing(f"no netlist {path}")
    text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"\bmodule\s+(\S+?)\s*[(;]", text)
    if len(modules) != 1:
        raise Missing(f"{path} holds {len(modules)} modules, and only a flat netlist is counted")
    body = text[text.index(";", text.index("module")) + 1:]
    if "endmodule" not in body:
        raise Missing(f"{path} has no endmodule")
    body = body[:body.rindex("endmodule")]

    masters = collections.Counter()
    for statement in body.split(";"):
        words = statement.split()
        if not words or words[0] in ("input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri"):
            continue
        found = re.match(r"\s*([A-Za-z_][\w$]*)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\\\S+|[A-Za-z_][\w$]*)\s*\(",
                         statement)
        if not found:
            raise Missing(f"{path}: cannot read the statement {' '.join(words)[:80]!r}")
        masters[found.group(1)] += 1
    return masters


def read_rows(path):
    """Database units and the rows of a DEF, each with its site."""
    units, boxes = None, []
    for line in open(path):
        words = line.split()
        if words[:1] == ["UNITS"]:
            units = int(words[3])
        elif words[:1] == ["ROW"]:
            if len(words) < 13 or words[6] != "DO" or words[10] != "STEP":
                raise Missing(f"{path}: cannot read the row {' '.join(words)}")
            x, y, count_x, count_y = int(words[3]), int(words[4]), int(words[7]), int(words[9])
            step_x, step_y = int(words[11]), int(words[12])
            boxes.append((x, y, count_x, count_y, step_x, step_y, words[2]))
        elif words[:1] == ["COMPONENTS"]:
            break
    if units is None or not boxes:
        raise Missing(f"{path} has no units or no rows")
    return units, boxes


def site_sizes(platform):
    sizes = {}
    for path in glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_220121a.lef"):
        site = None
        for line in open(path):
            words = line.split()
            if len(words) == 2 and words[0] == "SITE":
                site = words[1]
            elif words[:1] == ["END"]:
                site = None
            elif site and words[:1] == ["SIZE"]:
                sizes[site] = (float(words[1]), float(words[3]))
                site = None
    return sizes


def core_box(def_path, platform):
    units, rows = read_rows(def_path)
    sites = site_sizes(platform)
    x0 = y0 = float("inf")
    x1 = y1 = float("-inf")
    for x, y, count_x, count_y, step_x, step_y, site in rows:
        if site not in sites:
            raise Missing(f"{def_path}: rows of unknown site {site}")
        width, height = sites[site]
        x0, y0 = min(x0, x / units), min(y0, y / units)
        x1 = max(x1, (x + (count_x - 1) * step_x) / units + width)
        y1 = max(y1, (y + (count_y - 1) * step_y) / units + height)
    return [x0, y0, x1, y1]


def block_files(pairs, values):
    """Final database or netlist of each hardened block that the level's
    settings name, and of no other."""
    found = {}
    for pair in pairs or []:
        name, _, path = pair.partition("=")
        if not path or not pathlib.Path(path).is_file():
            raise Missing(f"no file for block {name} ({path or 'none given'})")
        found[name] = path
    named = set(settings.tcl_list(setting(values, "block_masters")))
    if set(found) != named:
        raise Missing(f"blocks given {sorted(found)}, the settings name {sorted(named)}")
    return found


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

class Report:
    def __init__(self, name):
        self.name = name
        self.faults = []

    def line(self, text=""):
        print(text)

    def judge(self, what, ok, text):
        print(f"{'PASS' if ok else 'FAIL'}  {what:<22} {text}")
        if not ok:
            self.faults.append(what)

    def close(self):
        if self.faults:
            print(f"check_final {self.name}: FAIL ({', '.join(self.faults)})")
            return 1
        print(f"check_final {self.name}: PASS")
        return 0


def percent(value):
    return f"{100 * value:.1f}%"


# ----------------------------------------------------------------------------
# Slice utilization
# ----------------------------------------------------------------------------

def check_utilization(args, values, report):
    cells = kit_cells(args.platform, values)
    design = read_def(args.def_file)
    x0, y0, x1, y1 = core_box(args.def_file, args.platform)
    core = (x1 - x0) * (y1 - y0)

    area = collections.Counter()
    count = collections.Counter()
    for component in design["components"].values():
        kind = kind_of(component["master"], cells, {})
        width, height = cells[component["master"]]["size"]
        area[kind] += width * height
        count[kind] += 1

    synthesized = netlist_masters(args.synth)
    synth_area, synth_count = 0.0, 0
    for master, number in synthesized.items():
        if kind_of(master, cells, {}) == "cell":
            width, height = cells[master]["size"]
            synth_area += number * width * height
            synth_count += number

    target = float(setting(values, "own_utilization_target"))
    tolerance = float(setting(values, "own_utilization_tolerance"))
    frozen = (synth_area + area["macro"]) / core
    final = (area["cell"] + area["macro"]) / core
    free = area["cell"] / (core - area["macro"])

    report.line(f"Utilization of {values['design_name']}: {args.def_file}, synthesized netlist {args.synth}")
    report.line()
    report.line("The core is the box around the database's rows, and cells are standard cells")
    report.line("without fill and taps. The judged figure is the one that sized the outline at")
    report.line("RTL freeze: the synthesized netlist's cells and the final database's macros")
    report.line("over the final database's core. The final figures, which add scan flops,")
    report.line("port buffers, the clock tree and repair, are reported only.")
    report.line()
    report.line(f"{'item':<34} {'count':>8} {'area um2':>10}")
    report.line(f"{'core':<34} {'':>8} {core:10.1f}")
    report.line(f"{'macros':<34} {count['macro']:8d} {area['macro']:10.1f}")
    report.line(f"{'cells, final':<34} {count['cell']:8d} {area['cell']:10.1f}")
    report.line(f"{'taps, final':<34} {count['tap']:8d} {area['tap']:10.1f}")
    report.line(f"{'fill, final':<34} {count['fill']:8d} {'':>10}")
    report.line(f"{'cells, synthesized':<34} {synth_count:8d} {synth_area:10.1f}")
    report.line()
    report.line(f"{'figure':<48} {'value':>7}")
    report.line(f"{'final: cells and macros over the core':<48} {percent(final):>7}")
    report.line(f"{'final: cells over the core less macros':<48} {percent(free):>7}")
    report.line()
    report.judge("utilization at freeze", abs(frozen - target) <= tolerance + 1e-9,
                 f"{percent(frozen)} synthesized cells and macros over the core "
                 f"(target {percent(target)} +- {100 * tolerance:.0f} points)")


# ----------------------------------------------------------------------------
# Threshold flavours
# ----------------------------------------------------------------------------

def flavor_count(path, cells, blocks):
    flavors = collections.Counter()
    skipped = collections.Counter()
    instances = collections.Counter()
    for master, number in netlist_masters(path).items():
        kind = kind_of(master, cells, blocks)
        if kind == "cell":
            flavors[flavor_of(master)] += number
        elif kind == "block":
            instances[master] += number
        else:
            skipped[kind] += number
    return flavors, skipped, instances


def check_vt(args, values, report):
    cells = kit_cells(args.platform, values)
    blocks = block_files(args.block, values)
    limit = float(setting(values, "own_slvt_max"))

    own, skipped, instances = flavor_count(args.netlist, cells, blocks)
    rows = [(values["design_name"], 1, own, skipped)]
    unknown = set(instances) - set(blocks)
    if unknown:
        raise Missing(f"no netlist for blocks {sorted(unknown)}")
    for name, path in blocks.items():
        if not instances[name]:
            raise Missing(f"{args.netlist} has no instance of {name}")
        flavors, block_skipped, inner = flavor_count(path, cells, {})
        if inner:
            raise Missing(f"{path} holds blocks {sorted(inner)}")
        rows.append((name, instances[name], flavors, block_skipped))

    report.line(f"Threshold flavours of {values['design_name']}: {args.netlist}"
                + "".join(f", {name} {path}" for name, path in blocks.items()))
    report.line()
    report.line("Standard cells are counted from each final netlist. Fill and tap cells are")
    report.line("counted out, and so are macros. The whole design counts the top once and each")
    report.line("hardened block once for every instance of it.")
    report.line()
    report.line(f"{'netlist':<16} {'times':>5} {'cells':>8} {'RVT':>8} {'LVT':>8} {'SLVT':>8} {'share':>7}"
                f" {'fill':>8} {'taps':>6} {'macros':>6}")
    whole = collections.Counter()
    for name, times, flavors, left in rows:
        total = sum(flavors.values())
        if not total:
            raise Missing(f"the netlist of {name} has no standard cell")
        report.line(f"{name:<16} {times:5d} {total:8d} {flavors['RVT']:8d} {flavors['LVT']:8d} {flavors['SLVT']:8d}"
                    f" {percent(flavors['SLVT'] / total):>7} {left['fill']:8d} {left['tap']:6d} {left['macro']:6d}")
        for flavor, number in flavors.items():
            whole[flavor] += times * number
    report.line()
    for name, times, flavors, left in rows:
        share = flavors["SLVT"] / sum(flavors.values())
        report.judge(f"SLVT {name}", share <= limit,
                     f"{percent(share)} of {sum(flavors.values())} cells (limit {percent(limit)})")
    if len(rows) > 1:
        share = whole["SLVT"] / sum(whole.values())
        report.judge("SLVT whole design", share <= limit,
                     f"{percent(share)} of {sum(whole.values())} cells (limit {percent(limit)})")


# ----------------------------------------------------------------------------
# Channels between slices
# ----------------------------------------------------------------------------

def block_outline(path, cells):
    """Die box of a block and the margin from each die edge to its nearest
    macro, in the block's own frame."""
    design = read_def(path)
    xs = [p[0] for p in design["die"]]
    ys = [p[1] for p in design["die"]]
    die = [min(xs), min(ys), max(xs), max(ys)]
    boxes = [placed_box(c, cells) for c in design["components"].values()
             if c["master"] in cells and cells[c["master"]]["class"].startswith("BLOCK")]
    if not boxes:
        raise Missing(f"{path} places no macro")
    margin = {"W": min(b[0] for b in boxes) - die[0], "E": die[2] - max(b[2] for b in boxes),
              "S": min(b[1] for b in boxes) - die[1], "N": die[3] - max(b[3] for b in boxes)}
    return die, margin


# Die edge of the block that faces each side after a DEF orientation
FACING = {"N": {"W": "W", "E": "E", "S": "S", "N": "N"},
          "FN": {"W": "E", "E": "W", "S": "S", "N": "N"},
          "S": {"W": "E", "E": "W", "S": "N", "N": "S"},
          "FS": {"W": "W", "E": "E", "S": "N", "N": "S"}}


def placed_blocks(design, blocks, cells):
    outlines = {name: block_outline(path, cells) for name, path in blocks.items()}
    placed = []
    for name, component in sorted(design["components"].items()):
        master = component["master"]
        if master not in blocks:
            continue
        if component["place"] is None:
            raise Missing(f"block {name} is not placed")
        x, y, orient = component["place"]
        if orient not in FACING:
            raise Missing(f"block {name} is turned ({orient}), which the channel count does not take")
        die, margin = outlines[master]
        box = [x, y, x + die[2] - die[0], y + die[3] - die[1]]
        placed.append((name, box, {side: margin[FACING[orient][side]] for side in "WESN"}))
    return placed


def check_channels(args, values, report):
    cells = kit_cells(args.platform, values)
    blocks = block_files(args.block, values)
    design = read_def(args.def_file)
    placed = placed_blocks(design, blocks, cells)
    if len(placed) < 2:
        raise Missing(f"{args.def_file} places {len(placed)} blocks, so it has no channel")
    limit = float(setting(values, "channel_max"))

    channels = []
    for name_a, a, margin_a in placed:
        for name_b, b, margin_b in placed:
            beside = a[1] < b[3] and b[1] < a[3] and a[2] <= b[0] + 1e-6
            above = a[0] < b[2] and b[0] < a[2] and a[3] <= b[1] + 1e-6
            if not (beside or above):
                continue
            low, high = (0, 2) if beside else (1, 3)
            between = [n for n, c, _ in placed if n not in (name_a, name_b)
                       and c[low] >= a[high] - 1e-6 and c[high] <= b[low] + 1e-6
                       and (c[1] < a[3] and a[1] < c[3] if beside else c[0] < a[2] and a[0] < c[2])]
            if between:
                continue
            gap = b[low] - a[high]
            inner = gap + (margin_a["E"] + margin_b["W"] if beside else margin_a["N"] + margin_b["S"])
            channels.append((name_a, name_b, gap, inner))
    overlapping = [(na, nb) for na, a, _ in placed for nb, b, _ in placed
                   if na < nb and overlaps(a, b)]

    report.line(f"Channels between blocks of {values['design_name']}: {args.def_file}")
    report.line()
    report.line("A channel is the gap between two neighbouring block instances, and the gap")
    report.line("between their nearest macros, which adds each block's margin from its die")
    report.line("edge to its macros (from the block's final database).")
    report.line()
    report.line(f"{'block':<12} {'neighbour':<12} {'instances um':>13} {'macros um':>10}")
    for name_a, name_b, gap, inner in channels:
        report.line(f"{name_a:<12} {name_b:<12} {gap:13.3f} {inner:10.3f}")
    report.line()
    report.judge("blocks apart", not overlapping and bool(channels),
                 f"{len(placed)} blocks, {len(channels)} channels"
                 + (f", overlapping {overlapping}" if overlapping else ""))
    if channels:
        widest = max(channels, key=lambda c: c[3])
        report.judge("channel width", max(c[2] for c in channels) <= limit and widest[3] <= limit,
                     f"instances {min(c[2] for c in channels):.3f} to {max(c[2] for c in channels):.3f} um, "
                     f"macros {min(c[3] for c in channels):.3f} to {widest[3]:.3f} um (limit {limit:g} um)")


# ----------------------------------------------------------------------------
# Placed instances of the whole design
# ----------------------------------------------------------------------------

def placed_count(design, cells, blocks):
    count = collections.Counter()
    for name, component in design["components"].items():
        kind = kind_of(component["master"], cells, blocks)
        if kind == "block":
            count[("block", component["master"])] += 1
        elif kind != "fill":
            count[kind] += 1
            if component["status"] == "UNPLACED":
                count["unplaced"] += 1
        else:
            count["fill"] += 1
    return count


def check_instances(args, values, report):
    cells = kit_cells(args.platform, values)
    blocks = block_files(args.block, values)
    design = read_def(args.def_file)
    top = placed_count(design, cells, blocks)
    target = int(setting(values, "own_instances_target"))
    tolerance = float(setting(values, "own_instances_tolerance"))

    report.line(f"Placed instances of the whole design: {args.def_file}"
                + "".join(f", {name} {path}" for name, path in blocks.items()))
    report.line()
    report.line("Every placed instance counts but fill cells: standard cells, taps and macros.")
    report.line("A hardened block counts as its own final database's instances, once for every")
    report.line("instance of it in the top.")
    report.line()
    report.line(f"{'database':<16} {'times':>5} {'cells':>8} {'taps':>7} {'macros':>7} {'total':>8} {'fill':>8}")

    def row(name, times, count):
        total = count["cell"] + count["tap"] + count["macro"]
        report.line(f"{name:<16} {times:5d} {count['cell']:8d} {count['tap']:7d} {count['macro']:7d}"
                    f" {total:8d} {count['fill']:8d}")
        return times * total

    whole = row(values["design_name"], 1, top)
    unplaced = top["unplaced"]
    for name, path in blocks.items():
        times = top[("block", name)]
        if not times:
            raise Missing(f"{args.def_file} has no instance of {name}")
        inner = placed_count(read_def(path), cells, {})
        unplaced += inner["unplaced"]
        whole += row(name, times, inner)
    report.line()
    report.judge("all placed", not unplaced, f"{unplaced} instances without a place")
    report.judge("placed instances", abs(whole - target) <= tolerance * target,
                 f"{whole:,} ({100 * (whole - target) / target:+.1f}% from about {target:,}, "
                 f"tolerance {100 * tolerance:.0f}%)")


# ----------------------------------------------------------------------------
# Clock slew limits in the constraints
# ----------------------------------------------------------------------------

def constraint_lines(path, seen):
    path = pathlib.Path(path)
    if path in seen:
        return
    if not path.exists():
        raise Missing(f"no constraints file {path}")
    seen.append(path)
    command = ""
    for number, line in enumerate(open(path), 1):
        command += line.rstrip("\n")
        if command.endswith("\\"):
            command = command[:-1] + " "
            continue
        text = command.split(";#", 1)[0].strip()
        command = ""
        if not text or text.startswith("#"):
            continue
        words = text.split()
        if words[0] == "source":
            if len(words) != 2 or "$" in words[1] or "[" in words[1]:
                raise Missing(f"{path}:{number}: cannot follow {text!r}")
            yield from constraint_lines(words[1], seen)
        else:
            yield path, number, text


def check_clock_slew(args, values, report):
    if not args.sdc:
        raise Missing("no constraints given")
    seen, limits = [], []
    for sdc in args.sdc:
        for path, number, text in constraint_lines(sdc, seen):
            if re.search(r"\bset_max_transition\b", text):
                limits.append((path, number, text, "-clock_path" in text.split()))

    report.line(f"Clock slew limits of {values['design_name']} in its constraints")
    report.line()
    report.line("Files read, with the files that they source:")
    for path in seen:
        report.line(f"    {path}")
    report.line()
    for path, number, text, clock in limits:
        report.line(f"{'clock path' if clock else 'general'} limit at {path}:{number}: {text}")
    clock_limits = [limit for limit in limits if limit[3]]
    if not limits:
        report.line("No set_max_transition is set in any mode, so the constraints put no limit on")
        report.line("the slew of the clock network, and no clock slew is measured here.")
    elif clock_limits:
        report.line("The constraints limit the slew of the clock network. This check measures no")
        report.line("slew, so it fails until that limit is measured.")
    else:
        report.line("A general limit binds the clock network's pins as well, and is not measured here.")
    report.line()
    report.judge("clock slew limit", not clock_limits,
                 "none set" if not clock_limits else
                 f"{len(clock_limits)} clock path limits, which this check does not measure")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

CHECKS = {"utilization": check_utilization, "vt": check_vt, "channels": check_channels,
          "instances": check_instances, "clock-slew": check_clock_slew}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=sorted(CHECKS))
    parser.add_argument("--settings", required=True)
    parser.add_argument("--platform")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--synth")
    parser.add_argument("--netlist")
    parser.add_argument("--block", action="append", help="NAME=FILE, a hardened block's final DEF or netlist")
    parser.add_argument("--sdc", action="append")
    args = parser.parse_args()

    values = settings.load(args.settings)
    report = Report(args.check)
    try:
        CHECKS[args.check](args, values, report)
    except (Missing, OSError) as fault:
        report.judge("readable inputs", False, str(fault))
    sys.exit(report.close())


if __name__ == "__main__":
    main()
