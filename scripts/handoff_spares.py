#!/usr/bin/env python3
# ============================================================================
# handoff_spares.py    Spare cluster map and near-critical ends for hand-off
# ============================================================================

import argparse
import collections
import glob
import json
import os
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from check_floorplan import placed_box, read_def, read_lefs, settings  # noqa: E402
from handoff_signoff import digest, project_name  # noqa: E402

SPARE_NAME = re.compile(r"spare_(\d+)_(.+)")
ORIENTS = ("N", "S", "FN", "FS")
MAX_CHECKS = ("setup", "output setup", "recovery")
BINS_UM = (10.0, 30.0)


def fail(message):
    sys.exit(f"handoff spares: {message}")


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

def centre(boxes):
    xs = [x for box in boxes for x in (box[0], box[2])]
    ys = [y for box in boxes for y in (box[1], box[3])]
    return ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)


def read_pin_centres(paths, masters):
    """Centre of the bounding box of each pin's shapes, for the masters asked."""
    centres = {}
    for path in paths:
        macro = pin = None
        boxes = {}
        for line in open(path):
            words = line.replace(";", " ;").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1] if words[1] in masters else None
                boxes = {}
            elif macro is None:
                continue
            elif words[0] == "ORIGIN" and pin is None and any(float(w) != 0.0 for w in words[1:3]):
                fail(f"{path}: {macro} has its origin at {words[1]} {words[2]}, which is not taken here")
            elif words[0] == "PIN":
                pin = words[1]
                boxes[pin] = []
            elif words[0] == "RECT" and pin:
                numbers = [float(w) for w in words[1:] if re.fullmatch(r"-?[0-9.]+", w)]
                boxes[pin].append(numbers[-4:])
            elif words[0] == "END" and words[1:2] == [pin]:
                pin = None
            elif words[0] == "END" and words[1:2] == [macro]:
                centres[macro] = {name: centre(shapes) for name, shapes in boxes.items() if shapes}
                macro = None
    return centres


def placed_point(x, y, size, place):
    """A point of a master, in the master's own frame, where the instance puts it."""
    origin_x, origin_y, orient = place
    width, height = size
    if orient not in ORIENTS:
        fail(f"orientation {orient} is not taken here (only {' '.join(ORIENTS)})")
    if orient in ("S", "FN"):
        x = width - x
    if orient in ("S", "FS"):
        y = height - y
    return origin_x + x, origin_y + y


class Views:
    def __init__(self, platform, blocks):
        self.kit = sorted(glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_220121a.lef"))
        if not self.kit:
            fail(f"no standard cell LEF under {platform}/lef")
        self.platform = platform
        self.blocks = blocks
        self.cells = read_lefs(self.kit)
        for path in blocks.values():
            self.cells.update(read_lefs([path]))
        self.pins = {}

    def lef_of(self, master):
        if master in self.blocks:
            return [self.blocks[master]]
        if master in self.cells:
            return self.kit
        path = pathlib.Path(f"{self.platform}/lef/{master}.lef")
        if not path.is_file():
            fail(f"no LEF for master {master}")
        self.cells.update(read_lefs([str(path)]))
        return [str(path)]

    def size(self, master):
        self.lef_of(master)
        if "size" not in self.cells.get(master, {}):
            fail(f"master {master} has no size in its LEF")
        return self.cells[master]["size"]

    def pin_centres(self, masters):
        wanted = collections.defaultdict(set)
        for master in set(masters) - set(self.pins):
            for path in self.lef_of(master):
                wanted[path].add(master)
        for path, group in wanted.items():
            self.pins.update(read_pin_centres([path], group))
        return self.pins


# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

class Level:
    def __init__(self, name, directory, settings_path, views):
        self.directory = pathlib.Path(directory)
        self.def_path = self.directory / "final.def"
        self.chains_path = self.directory / "chains.json"
        for path in (settings_path, self.def_path, self.chains_path):
            if not pathlib.Path(path).is_file():
                fail(f"{path} is missing")
        self.values = settings.load(settings_path)
        self.design = self.values.get("design_name")
        if self.design != name:
            fail(f"{settings_path} is the settings of {self.design}, not of {name}")
        items = settings.tcl_list(self.values.get("spare_cells", ""))
        if not items or len(items) % 2:
            fail(f"{settings_path} has no list of spare_cells roles and masters")
        self.roles = dict(zip(items[0::2], items[1::2]))
        self.layout = read_def(str(self.def_path))
        self.views = views
        self.chains = self.read_chains()
        self.clusters = self.gather()

    def read_chains(self):
        try:
            planned = json.loads(self.chains_path.read_text())
        except ValueError as fault:
            fail(f"cannot read {self.chains_path}: {fault}")
        if not isinstance(planned, list) or not planned:
            fail(f"{self.chains_path} holds no chain")
        places = collections.defaultdict(list)
        for chain in planned:
            try:
                before, after = chain["before"], chain["after"]
                inside = sum(int(block["length"]) for block in chain["blocks"])
                if chain["flops"] != before + after:
                    raise ValueError
                length = len(before) + inside + len(after)
                for position, flop in enumerate(before, 1):
                    places[plain(flop)].append((chain["index"], chain["domain"], position, length))
                for position, flop in enumerate(after, len(before) + inside + 1):
                    places[plain(flop)].append((chain["index"], chain["domain"], position, length))
            except (KeyError, TypeError, ValueError):
                fail(f"{self.chains_path}: chain {chain.get('index', '?') if isinstance(chain, dict) else '?'}"
                     f" is not a list of flops before and after its blocks")
        return places

    def gather(self):
        clusters = {}
        for name, component in self.layout["components"].items():
            if not plain(name).startswith("spare_"):
                continue
            found = SPARE_NAME.fullmatch(plain(name))
            if not found or found.group(2) not in self.roles:
                fail(f"{self.def_path}: {name} fits no cluster name spare_<NN>_<role> of the settings' roles")
            index, role = found.groups()
            clusters.setdefault(index, {"cells": {}, "faults": []})["cells"][role] = (name, component)
        if not clusters:
            fail(f"{self.def_path} holds no spare cluster")

        # Nets of the spare pins alone
        spare_nets = {}
        for net, members in self.layout["nets"].items():
            for instance, pin in members:
                if plain(instance).startswith("spare_"):
                    spare_nets[(plain(instance), pin)] = net

        for index, cluster in clusters.items():
            cells, faults = cluster["cells"], cluster["faults"]
            boxes = []
            for role, master in self.roles.items():
                if role not in cells:
                    faults.append(f"{role} missing")
                    continue
                name, component = cells[role]
                if component["master"] != master:
                    faults.append(f"{role} is {component['master']}")
                if component["status"] != "FIXED":
                    faults.append(f"{role} is {component['status']}")
                if component["place"]:
                    self.views.size(component["master"])
                    boxes.append(placed_box(component, self.views.cells))
            cluster["box"] = (min(b[0] for b in boxes), min(b[1] for b in boxes),
                              max(b[2] for b in boxes), max(b[3] for b in boxes)) if boxes else None
            cluster["centre"] = centre([cluster["box"]]) if boxes else None

            tie = f"spare_{index}_tie"
            if tie in self.layout["nets"]:
                cluster["tie"] = tie
            else:
                cluster["tie"] = "-"
                faults.append(f"no net {tie}")

            cluster["clock"] = cluster["chain"] = "-"
            flop = cells.get("flop")
            if flop:
                master = flop[1]["master"]
                self.views.size(master)
                clocks = [pin for pin, facts in self.views.cells[master]["pins"].items() if facts["use"] == "CLOCK"]
                if len(clocks) != 1:
                    fail(f"{master} has {len(clocks)} clock pins")
                cluster["clock"] = spare_nets.get((plain(flop[0]), clocks[0]), "-")
                if cluster["clock"] == "-":
                    faults.append(f"flop {clocks[0]} on no net")
                places = self.chains.get(plain(flop[0]), [])
                if len(places) != 1:
                    fail(f"{flop[0]} is on {len(places)} chains of {self.chains_path}")
                cluster["chain"] = places[0]
            cluster["complete"] = not faults
        return clusters


# ----------------------------------------------------------------------------
# Slack report
# ----------------------------------------------------------------------------

def read_slacks(path):
    """Worst max-side slack of each end, with its check and start, in ns."""
    if not pathlib.Path(path).is_file():
        fail(f"{path} is missing")
    ends, worst, last = {}, None, ""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            last = line
            fields = line.rstrip("\n").split("\t")
            where = f"{path} line {number}"
            if fields[0] == "worst" and fields[1:2] == ["max"]:
                try:
                    worst = float(fields[2])
                except (IndexError, ValueError):
                    fail(f"{where}: cannot read the worst slack {line.strip()!r}")
                continue
            if fields[0] != "slack":
                continue
            if len(fields) != 7 or fields[1] not in ("max", "min") or not fields[5]:
                fail(f"{where}: cannot read {line.strip()!r}")
            _, side, check, _, slack, end, start = fields
            try:
                slack = float(slack)
            except ValueError:
                fail(f"{where}: slack {slack!r} is no number")
            if side != "max":
                continue
            if check not in MAX_CHECKS:
                fail(f"{where}: unknown check {check!r}")
            if end not in ends or slack < ends[end][0]:
                ends[end] = (slack, check, start, number)
    if last.strip() != "end":
        fail(f"{path} stops before its end line")
    if not ends:
        fail(f"{path} has no setup slack")
    if worst is None:
        fail(f"{path} has no worst max slack line")
    least = min(value[0] for value in ends.values())
    if abs(least - worst) > 1e-6:
        fail(f"{path}: worst max slack {worst} ns, but the least of its rows is {least} ns")
    return ends


# ----------------------------------------------------------------------------
# Ends
# ----------------------------------------------------------------------------

def transformed(cluster, size, place):
    x0, y0 = placed_point(cluster["box"][0], cluster["box"][1], size, place)
    x1, y1 = placed_point(cluster["box"][2], cluster["box"][3], size, place)
    return centre([(x0, y0, x1, y1)])


def place_ends(ends, top, slice_level, slacks_path):
    """Place of each end in the top (um) and the level whose clusters serve
    it: the top's, or a slice instance's."""
    components = top.layout["components"]
    by_plain = {plain(name): name for name in components}
    ports = {plain(name): pin for name, pin in top.layout["pins"].items()}
    instances = {}
    for end in ends:
        if "/" in end:
            instance = end.rsplit("/", 1)[0]
            if instance not in by_plain:
                line = ends[end][3]
                fail(f"{slacks_path} line {line}: end {end} is not in {top.def_path}")
            instances[end] = components[by_plain[instance]]
    views = top.views
    centres = views.pin_centres({component["master"] for component in instances.values()})

    places = {}
    for end in ends:
        line = ends[end][3]
        if end not in instances:
            pin = ports.get(end)
            if pin is None or "box" not in pin:
                fail(f"{slacks_path} line {line}: end {end} is no instance pin and no placed port of {top.def_path}")
            box = pin["box"]
            places[end] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, top.design)
            continue
        component, pin = instances[end], end.rsplit("/", 1)[1]
        master = component["master"]
        if component["place"] is None:
            fail(f"{slacks_path} line {line}: end {end} is on an unplaced instance")
        if pin not in centres.get(master, {}):
            fail(f"{slacks_path} line {line}: end {end}: {master} has no pin {pin}")
        x, y = placed_point(*centres[master][pin], views.size(master), component["place"])
        level = plain(end.rsplit("/", 1)[0]) if master == slice_level.design else top.design
        places[end] = (x, y, level)
    return places


def nearest(point, clusters):
    return min(((abs(point[0] - x) + abs(point[1] - y), name) for name, (x, y) in clusters.items()),
               default=(None, None))


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

def um(value):
    return f"{value:.3f}"


def map_rows(level):
    for index in sorted(level.clusters, key=int):
        cluster = level.clusters[index]
        place = ["-"] * 6
        if cluster["box"]:
            place = [um(value) for value in (*cluster["centre"], *cluster["box"])]
        chain = ["-"] * 3
        if cluster["chain"] != "-":
            number, domain, position, length = cluster["chain"]
            chain = [str(number), domain, f"{position} of {length}"]
        complete = "yes" if cluster["complete"] else "no: " + ", ".join(cluster["faults"])
        cells = ",".join(f"{role}:{cluster['cells'][role][1]['master']}"
                         for role in level.roles if role in cluster["cells"])
        yield "\t".join([level.design, index, *place, complete, cluster["tie"], cluster["clock"], *chain, cells])


def write(path, lines):
    temporary = f"{path}.tmp"
    with open(temporary, "w") as out:
        out.write("\n".join(lines) + "\n")
    return temporary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--slice-dir", required=True)
    parser.add_argument("--slice-settings", required=True)
    parser.add_argument("--top-dir", required=True)
    parser.add_argument("--top-settings", required=True)
    parser.add_argument("--report", required=True, help="the top's sign-off report.json")
    parser.add_argument("--slacks", required=True, help="the top's func timing at SS from that sign-off, sta.tsv")
    parser.add_argument("--under-ps", type=float, required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--ends", required=True)
    args = parser.parse_args()

    # Levels
    slice_lef = pathlib.Path(args.slice_dir) / "psb_slice.lef"
    if not slice_lef.is_file():
        fail(f"{slice_lef} is missing")
    views = Views(args.platform, {"psb_slice": str(slice_lef)})
    slice_level = Level("psb_slice", args.slice_dir, args.slice_settings, views)
    top = Level("kiskadee_psb", args.top_dir, args.top_settings, views)

    # The slice's frame is its abstract's, with the die's corner at the origin
    size = views.size(slice_level.design)
    die = slice_level.layout["die"]
    if (min(p[0] for p in die), min(p[1] for p in die), max(p[0] for p in die), max(p[1] for p in die)) \
            != (0.0, 0.0, *size):
        fail(f"{slice_level.def_path}: die {die} is not the abstract's {size[0]} by {size[1]} um from the origin")
    slices = {plain(name): component for name, component in top.layout["components"].items()
              if component["master"] == slice_level.design}
    if not slices:
        fail(f"{top.def_path} places no {slice_level.design}")
    for name, component in slices.items():
        if component["place"] is None or component["place"][2] not in ORIENTS:
            fail(f"{top.def_path}: {name} is not placed {'/'.join(ORIENTS)}")

    # The listing must come from the sign-off of the very top that is mapped
    report_path = pathlib.Path(args.report)
    if not report_path.is_file():
        fail(f"{report_path} is missing")
    try:
        report = json.loads(report_path.read_text())
    except ValueError as fault:
        fail(f"cannot read {report_path}: {fault}")
    key = project_name(str(top.def_path))
    if report.get("inputs", {}).get(key) != digest(top.def_path):
        fail(f"{report_path} was not run on {top.def_path} ({key})")

    # Ends under the limit and their nearest complete cluster
    ends = read_slacks(args.slacks)
    places = place_ends(ends, top, slice_level, args.slacks)
    serving = {top.design: {f"spare_{i}": c["centre"] for i, c in top.clusters.items() if c["complete"]}}
    for name, component in slices.items():
        serving[name] = {f"{name}/spare_{i}": transformed(c, size, component["place"])
                         for i, c in slice_level.clusters.items() if c["complete"]}
    for level, clusters in serving.items():
        if not clusters:
            fail(f"{level} has no complete cluster")
    listed = sorted((end for end in ends if ends[end][0] * 1000.0 < args.under_ps), key=lambda e: (ends[e][0], e))
    rows, bins = [], [0] * (len(BINS_UM) + 1)
    for end in listed:
        slack, check, start, _ = ends[end]
        x, y, level = places[end]
        distance, cluster = nearest((x, y), serving[level])
        bins[sum(distance > limit for limit in BINS_UM)] += 1
        rows.append("\t".join([end, check, f"{slack * 1000.0:.1f}", start, um(x), um(y), level, cluster,
                               um(distance)]))

    # Spare map
    map_lines = [
        "# spare_map.tsv    ECO spare clusters of both levels",
        f"# Generated by scripts/handoff_spares.py from {slice_level.def_path} and {top.def_path},",
        f"# with the roles of {args.slice_settings} and {args.top_settings} and each level's chains.json.",
        "# Places in um: the bounding box of the cluster's cells and its centre. The slice's clusters are",
        "# given once, in the slice's own frame, and every slice instance holds them. The instances are",
        "# placed at (um, orientation):",
        *(f"#   {name} {um(place[0])} {um(place[1])} {place[2]}"
          for name, place in sorted((name, c["place"]) for name, c in slices.items())),
        "# Complete: every role with its master and FIXED, the tie net and the flop's clock net present.",
        "# Clock net: the net on the spare flop's clock pin.",
        "# Chain: index, clock domain and place of the spare flop, counted from the chain's scan input",
        "# over every flop of the chain, the slices' included. A slice chain is the slice's own, entered",
        "# at the slice's scan input of that index.",
        "level\tindex\tcentre_x_um\tcentre_y_um\tbox_x0_um\tbox_y0_um\tbox_x1_um\tbox_y1_um\tcomplete\ttie_net"
        "\tflop_clock_net\tchain\tchain_domain\tchain_place\tcells",
        *map_rows(slice_level),
        *map_rows(top),
    ]

    # Near-critical ends
    ends_lines = [
        "# near_critical_ends.tsv    Top ends near critical in setup, func at SS",
        f"# Generated by scripts/handoff_spares.py from {args.slacks}",
        f"# (max checks: {', '.join(MAX_CHECKS)}), sign-off {report.get('name')} on {top.def_path},",
        f"# every end under {args.under_ps:g} ps with its worst path. Places in um at the end pin, a port at",
        "# its pin.",
        "# Distance: Manhattan, to the centre of the nearest complete cluster of the end's level. An end on a",
        "# slice pin is served by that slice instance's clusters, placed by the instance.",
        "end\tcheck\tslack_ps\tstart\tx_um\ty_um\tlevel\tnearest_cluster\tdistance_um",
        *rows,
    ]

    for path, temporary in [(args.map, write(args.map, map_lines)), (args.ends, write(args.ends, ends_lines))]:
        os.replace(temporary, path)

    for level in (slice_level, top):
        complete = sum(c["complete"] for c in level.clusters.values())
        print(f"handoff spares: {level.design} {len(level.clusters)} clusters, {complete} complete")
    inside = sum(places[end][2] != top.design for end in listed)
    print(f"handoff spares: {len(listed)} of {len(ends)} ends under {args.under_ps:g} ps ({inside} on slice pins),"
          f" nearest complete cluster within {BINS_UM[0]:g} um {bins[0]}, {BINS_UM[0]:g} to {BINS_UM[1]:g} um"
          f" {bins[1]}, beyond {BINS_UM[1]:g} um {bins[2]}")


if __name__ == "__main__":
    main()
