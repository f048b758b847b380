#!/usr/bin/env python3
# ============================================================================
# spare_sites.py    Places of the spare cell clusters
# ============================================================================

import argparse
import pathlib
import re
import sys

import numpy

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import settings  # noqa: E402

# Sites are sampled every SAMPLE_STEP um along a row and every SAMPLE_ROWS
# rows, so any site lies within SAMPLE_SLACK um (Manhattan) of a sample. The
# clusters are placed for the reach less that and less the distance that
# a cluster's cells may lie from its centre.
SAMPLE_STEP = 1.0
SAMPLE_ROWS = 4
BIN = 0.25
CANDIDATE_STEP = 2.16
CANDIDATE_ROWS = 2


class Layout:
    """Rows, obstacles, pins and register places of one level, as the
    layout stage writes them."""

    def __init__(self, path):
        self.rows = []
        self.obstacles = []
        self.kinds = []
        self.pins = []
        self.points = {}
        self.areas = []
        self.clusters = []
        for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            kind, values = words[0], words[1:]
            if kind == "units":
                self.dbu = int(values[0])
                self.site = int(values[1])
                self.row_height = int(values[2])
            elif kind == "footprint":
                self.width, self.height = int(values[0]), int(values[1])
            elif kind == "row":
                self.rows.append((int(values[0]), int(values[1]), int(values[2]), values[3]))
            elif kind == "obstacle":
                self.obstacles.append(tuple(int(v) for v in values[:4]))
                self.kinds.append(values[4])
            elif kind == "pin":
                self.pins.append(tuple(int(v) for v in values[:4]))
            elif kind == "cluster":
                self.clusters.append((int(values[0]), int(values[1])))
            elif kind == "area":
                self.areas.append((values[0], tuple(int(v) for v in values[1:5])))
            elif kind == "point":
                self.points.setdefault(values[0], []).append((int(values[1]), int(values[2])))
            else:
                sys.exit(f"spare sites: {path}:{number}: unknown record {kind}")
        if not self.rows:
            sys.exit(f"spare sites: {path} holds no row")


def trial_registers(path, groups):
    """Places (lower left corners) of the registers of each slack group in
    the trial's DEF."""
    points = {group: [] for group, _ in groups}
    text = pathlib.Path(path).read_text()
    start, end = text.find("\nCOMPONENTS "), text.find("\nEND COMPONENTS")
    if start < 0 or end < start:
        sys.exit(f"spare sites: {path} has no COMPONENTS section")
    for statement in text[start:end].split(";")[1:]:
        words = statement.split()
        if not words or words[0] != "-":
            continue
        name, master = words[1].replace("\\", ""), words[2]
        if not master.startswith(("SDF", "DFF")) or "(" not in words:
            continue
        at = words.index("(")
        x, y = int(words[at + 1]), int(words[at + 2])
        for group, pattern in groups:
            if re.search(pattern, name):
                points[group].append((x, y))
    return points


def free_spans(row, height, boxes):
    """Pieces of a row that no box covers, as (x0, x1)."""
    x0, y, x1, _ = row
    spans = [(x0, x1)]
    for bx0, by0, bx1, by1 in boxes:
        if by1 <= y or by0 >= y + height:
            continue
        cut = []
        for a, b in spans:
            if bx1 <= a or bx0 >= b:
                cut.append((a, b))
                continue
            if a < bx0:
                cut.append((a, bx0))
            if bx1 < b:
                cut.append((bx1, b))
        spans = cut
    return spans


def samples(layout):
    """Site samples of every free row, in um."""
    points = []
    rows = sorted(layout.rows, key=lambda r: (r[1], r[0]))
    ys = sorted({r[1] for r in rows})
    kept = set(ys[::SAMPLE_ROWS]) | {ys[-1]}
    for row in rows:
        if row[1] not in kept:
            continue
        y = (row[1] + layout.row_height / 2) / layout.dbu
        for a, b in free_spans(row, layout.row_height, layout.obstacles):
            if b - a < layout.site:
                continue
            count = int((b - a) / layout.dbu // SAMPLE_STEP) + 1
            for k in range(count + 1):
                x = min(a + k * SAMPLE_STEP * layout.dbu, b - layout.site / 2)
                points.append((x / layout.dbu, y))
    return numpy.array(sorted(set(points)))


def candidates(layout, clearance, pin_margin):
    """Lower-left corners of every legal cluster place on the candidate
    grid: two rows free of obstacles (with clearance) and away from pins."""
    by_y = {}
    for row in layout.rows:
        by_y.setdefault(row[1], []).append(row)
    ys = sorted(by_y)
    step = int(round(CANDIDATE_STEP * layout.dbu / layout.site)) * layout.site
    grown = []
    for (x0, y0, x1, y1), kind in zip(layout.obstacles, layout.kinds):
        room = clearance if kind in ("macro", "halo") else 0
        grown.append((x0 - room, y0 - room, x1 + room, y1 + room))
    grown += [(x0 - pin_margin, y0 - pin_margin, x1 + pin_margin, y1 + pin_margin)
              for x0, y0, x1, y1 in layout.pins]
    found = []
    for k in range(0, len(ys) - 1, CANDIDATE_ROWS):
        low, high = ys[k], ys[k + 1]
        if high - low != layout.row_height:
            continue
        for row in by_y[low]:
            x = row[0] + ((-row[0]) % step)
            while x + layout.width <= row[2]:
                box = (x, low, x + layout.width, low + layout.height)
                above = any(r[0] <= x and x + layout.width <= r[2] for r in by_y[high])
                blocked = any(box[0] < g[2] and g[0] < box[2] and box[1] < g[3] and g[1] < box[3] for g in grown)
                if above and not blocked:
                    found.append((x, low))
                x += step
    return found


def centre(layout, place):
    return ((place[0] + layout.width / 2) / layout.dbu, (place[1] + layout.height / 2) / layout.dbu)


def covered(centres, points, reach):
    """Which points lie within reach (Manhattan) of each centre."""
    return (numpy.abs(points[None, :, 0] - centres[:, None, 0])
            + numpy.abs(points[None, :, 1] - centres[:, None, 1])) <= reach


def reached_by(centres, points, reach):
    """Points within reach of any of the centres."""
    reached = numpy.zeros(len(points), dtype=bool)
    for start in range(0, len(centres), 64):
        reached |= covered(centres[start:start + 64], points, reach).any(axis=0)
    return reached


def counts(centres, points, reach):
    """Points within reach of each centre, counted on a table of sums over
    the plane turned by 45 degrees, where the reach is a square."""
    u, v = points[:, 0] + points[:, 1], points[:, 0] - points[:, 1]
    low_u, low_v = u.min() - reach - 1, v.min() - reach - 1
    size_u = int((u.max() + reach + 1 - low_u) / BIN) + 2
    size_v = int((v.max() + reach + 1 - low_v) / BIN) + 2
    table = numpy.zeros((size_u + 1, size_v + 1))
    numpy.add.at(table, (((u - low_u) / BIN).astype(int) + 1, ((v - low_v) / BIN).astype(int) + 1), 1)
    table = table.cumsum(axis=0).cumsum(axis=1)
    cu, cv = centres[:, 0] + centres[:, 1], centres[:, 0] - centres[:, 1]
    u0 = numpy.clip(((cu - reach - low_u) / BIN).astype(int), 0, size_u)
    u1 = numpy.clip(((cu + reach - low_u) / BIN).astype(int) + 1, 0, size_u)
    v0 = numpy.clip(((cv - reach - low_v) / BIN).astype(int), 0, size_v)
    v1 = numpy.clip(((cv + reach - low_v) / BIN).astype(int) + 1, 0, size_v)
    return table[u1, v1] - table[u0, v1] - table[u1, v0] + table[u0, v0]


def greedy(layout, places, points, reach, chosen):
    """Adds the candidate that reaches the most points still out of reach
    until every point is reached. Ties go to the southmost, then westmost."""
    if not len(points):
        return chosen
    order = sorted(range(len(places)), key=lambda k: (places[k][1], places[k][0]))
    places = [places[k] for k in order]
    centres = numpy.array([centre(layout, p) for p in places])
    reached = numpy.zeros(len(points), dtype=bool)
    if chosen:
        reached = reached_by(numpy.array([centre(layout, p) for p in chosen]), points, reach)
    while not reached.all():
        open_points = points[~reached]
        # The table counts by bins, so the pick is checked on the points
        gains = counts(centres, open_points, reach)
        best = None
        for k in numpy.argsort(-gains, kind="stable")[:16]:
            gain = int(covered(centres[k:k + 1], open_points, reach)[0].sum())
            if best is None or gain > best[1]:
                best = (int(k), gain)
        if best[1] == 0:
            far = open_points[0]
            sys.exit(f"spare sites: no cluster place reaches the site at {far[0]:.2f} {far[1]:.2f}")
        chosen.append(places[best[0]])
        reached |= covered(centres[best[0]:best[0] + 1], points, reach)[0]
    return chosen


def sweep(layout, places, points, reach, chosen):
    """Covers the points from the south: the southmost point out of reach,
    westmost first, gets the place within its reach that reaches the most
    points still out of reach."""
    if not len(points):
        return chosen
    centres = numpy.array([centre(layout, p) for p in places])
    reached = numpy.zeros(len(points), dtype=bool)
    if chosen:
        reached = reached_by(numpy.array([centre(layout, p) for p in chosen]), points, reach)
    order = numpy.lexsort((points[:, 0], points[:, 1]))
    while not reached.all():
        first = points[order[~reached[order]][0]]
        near = numpy.flatnonzero(numpy.abs(centres[:, 0] - first[0]) + numpy.abs(centres[:, 1] - first[1]) <= reach)
        if not len(near):
            sys.exit(f"spare sites: no cluster place reaches the site at {first[0]:.2f} {first[1]:.2f}")
        gains = counts(centres[near], points[~reached], reach)
        best = None
        for k in near[numpy.argsort(-gains, kind="stable")[:16]]:
            gain = int(covered(centres[k:k + 1], points[~reached], reach)[0].sum())
            if best is None or gain > best[1]:
                best = (int(k), gain)
        chosen.append(places[best[0]])
        reached |= covered(centres[best[0]:best[0] + 1], points, reach)[0]
    return chosen


def prune(layout, chosen, kept, points, reach):
    """Drops clusters, latest first, whose points the others still reach."""
    k = len(chosen) - 1
    while k >= 0:
        if chosen[k] not in kept:
            others = chosen[:k] + chosen[k + 1:]
            if others and reached_by(numpy.array([centre(layout, p) for p in others]), points, reach).all():
                chosen = others
        k -= 1
    return chosen


def merge(layout, places, chosen, kept, points, reach):
    """Replaces two clusters by one wherever a single place reaches every
    point that only those two reach. The places that reach a set of points
    form a square in the plane turned by 45 degrees, bounded by the points'
    extremes there, so each pair is settled without a search."""
    centres = numpy.array([centre(layout, p) for p in places])
    cu, cv = centres[:, 0] + centres[:, 1], centres[:, 0] - centres[:, 1]
    pu, pv = points[:, 0] + points[:, 1], points[:, 0] - points[:, 1]
    merged = True
    while merged:
        merged = False
        reach_of = [covered(numpy.array([centre(layout, p)]), points, reach)[0] for p in chosen]
        count = numpy.sum(reach_of, axis=0)
        pairs = []
        for a in range(len(chosen)):
            for b in range(a + 1, len(chosen)):
                if chosen[a] in kept or chosen[b] in kept:
                    continue
                ca, cb = centre(layout, chosen[a]), centre(layout, chosen[b])
                gap = abs(ca[0] - cb[0]) + abs(ca[1] - cb[1])
                if gap <= 2 * reach:
                    pairs.append((gap, a, b))
        for gap, a, b in sorted(pairs):
            alone = (reach_of[a] | reach_of[b]) & (count - reach_of[a] - reach_of[b] == 0)
            u0, u1 = pu[alone].max() - reach, pu[alone].min() + reach
            v0, v1 = pv[alone].max() - reach, pv[alone].min() + reach
            fits = numpy.flatnonzero((cu >= u0) & (cu <= u1) & (cv >= v0) & (cv <= v1))
            if not len(fits):
                continue
            middle_u, middle_v = (u0 + u1) / 2, (v0 + v1) / 2
            best = fits[numpy.argmin(numpy.abs(cu[fits] - middle_u) + numpy.abs(cv[fits] - middle_v))]
            chosen = [p for k, p in enumerate(chosen) if k not in (a, b)] + [places[best]]
            merged = True
            break
    return chosen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--step", choices=("area", "slack"), required=True)
    parser.add_argument("--trial-def", help="the trial placement, for the slack step")
    parser.add_argument("--first", type=int, default=0, help="number of the first new cluster")
    args = parser.parse_args()

    values = settings.load(args.settings)
    layout = Layout(args.layout)
    reach = float(values["spare_reach"])
    margin = float(values["spare_place_margin"])
    clearance = int(round(float(values["spare_macro_clearance"]) * layout.dbu))
    pin_margin = int(round(float(values["spare_pin_margin"]) * layout.dbu))
    area_reach = reach - margin - (SAMPLE_STEP / 2 + SAMPLE_ROWS * layout.row_height / 2 / layout.dbu)

    places = candidates(layout, clearance, pin_margin)
    if not places:
        sys.exit("spare sites: no legal cluster place")

    if args.step == "slack":
        # Registers of the slack groups, where the trial placed them, each
        # within the slack reach of a cluster placed before or added here
        if not args.trial_def:
            sys.exit("spare sites: the slack step needs the trial's DEF")
        slack_reach = float(values["spare_slack_reach"]) - float(values["spare_slack_margin"])
        groups = [tuple(pair) for pair in zip(*[iter(settings.tcl_list(values["spare_slack_groups"]))] * 2)]
        registers = trial_registers(args.trial_def, groups)
        before = list(layout.clusters)
        chosen = list(before)
        for group, pattern in groups:
            if not registers[group]:
                sys.exit(f"spare sites: slack group {group} matches no register in {args.trial_def} ({pattern})")
            points = numpy.array([(x / layout.dbu, y / layout.dbu) for x, y in registers[group]])
            count = len(chosen)
            chosen = greedy(layout, places, points, slack_reach, chosen)
            print(f"spare sites: slack group {group}, {len(points)} registers, {len(chosen) - count} clusters added")
        write_plan(layout, values, args.out, chosen[len(before):], args.first, "slack")
        return

    sites = samples(layout)
    # Two ways of covering the sites, each pruned and merged; the one with
    # fewer clusters is kept
    results = []
    for method in (greedy, sweep):
        found = method(layout, places, sites, area_reach, [])
        found = prune(layout, found, [], sites, area_reach)
        found = merge(layout, places, found, [], sites, area_reach)
        found = prune(layout, found, [], sites, area_reach)
        print(f"spare sites: {method.__name__} covers the sites with {len(found)} clusters")
        results.append(found)
    chosen = min(results, key=len)
    print(f"spare sites: {len(sites)} site samples, {len(places)} places, reach {area_reach:.2f} um for the"
          f" {reach:.1f} um rule")
    write_plan(layout, values, args.out, chosen, args.first, "area")


def write_plan(layout, values, path, chosen, first, kind):
    """The clusters' places, south to north, each with the clock whose
    area holds its centre."""
    default = values["spare_default_clock"]
    chosen = sorted(chosen, key=lambda p: (p[1], p[0]))
    with open(path, "w") as plan:
        plan.write("# Generated by flow/spare_sites.py\n")
        for index, place in enumerate(chosen, first):
            x, y = centre(layout, place)
            clock = default
            for name, (x0, y0, x1, y1) in layout.areas:
                if x0 <= x * layout.dbu <= x1 and y0 <= y * layout.dbu <= y1:
                    clock = name
            plan.write(f"spare_cluster {index:02d} {place[0]} {place[1]} {clock} {kind}\n")
            print(f"spare sites: cluster {index:02d} at {place[0] / layout.dbu:.3f} {place[1] / layout.dbu:.3f}"
                  f" on {clock} ({kind})")
    print(f"spare sites: {len(chosen)} clusters for the {kind} rule")


if __name__ == "__main__":
    main()
