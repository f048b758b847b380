#!/usr/bin/env python3
# ============================================================================
# bump_sources.py    Bump feed points of the top's supplies
# ============================================================================

import argparse
import difflib
import json
import pathlib
import re
import sys
import textwrap

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "flow"))
import settings  # noqa: E402

NETS = ("VDD", "VSS")


class Failed(Exception):
    """A bad or missing input, which fails the generator."""


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def load_settings(paths):
    values = {}
    for path in paths:
        values.update(settings.load(path))
    return values


def number(values, name):
    if name not in values:
        raise Failed(f"the settings have no {name}")
    try:
        return float(values[name])
    except ValueError:
        raise Failed(f"{name} is not a number: {values[name]!r}") from None


def strap_table(values, name):
    if name not in values:
        raise Failed(f"the settings have no {name}")
    table = settings.tcl_dict(values[name])
    try:
        strap = {key: float(table[key]) for key in ("width", "spacing", "pitch", "offset")}
    except (KeyError, ValueError):
        raise Failed(f"{name} needs numeric width, spacing, pitch and offset: {values[name]!r}") from None
    if min(strap["width"], strap["pitch"]) <= 0 or strap["spacing"] < 0:
        raise Failed(f"{name} has a width or pitch of zero or less")
    if 2 * strap["width"] + strap["spacing"] > strap["pitch"]:
        raise Failed(f"{name}: a VSS and VDD pair does not fit in one pitch")
    return strap


def outline(plan, name):
    points = plan.get(name)
    if not points or len(points) < 4:
        raise Failed(f"the plan has no {name}")
    return [(float(x), float(y)) for x, y in points]


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def inside(polygon, x, y, tolerance=1e-6):
    """Point in a rectilinear polygon, its boundary included."""
    count = len(polygon)
    for k in range(count):
        (x1, y1), (x2, y2) = polygon[k], polygon[(k + 1) % count]
        if (min(x1, x2) - tolerance <= x <= max(x1, x2) + tolerance
                and min(y1, y2) - tolerance <= y <= max(y1, y2) + tolerance):
            return True
    crossings = 0
    for k in range(count):
        (x1, y1), (x2, y2) = polygon[k], polygon[(k + 1) % count]
        if (y1 > y) != (y2 > y) and x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
            crossings += 1
    return crossings % 2 == 1


def box_inside(polygon, box):
    """A box lies in the polygon when no edge of the polygon passes through
    its interior and its centre is inside."""
    x1, y1, x2, y2 = box
    count = len(polygon)
    for k in range(count):
        (ax, ay), (bx, by) = polygon[k], polygon[(k + 1) % count]
        if ax == bx and x1 < ax < x2 and max(ay, by) > y1 and min(ay, by) < y2:
            return False
        if ay == by and y1 < ay < y2 and max(ax, bx) > x1 and min(ax, bx) < x2:
            return False
    return inside(polygon, (x1 + x2) / 2, (y1 + y2) / 2)


def strap_centres(strap, origin, low, high):
    """Strap centres of each net across [low, high]. The grid generator centres
    the first VSS strap on the offset from the core's edge and puts VDD one
    width and spacing further on, as the top's grid stage shows."""
    step = strap["width"] + strap["spacing"]
    centres = {"VSS": [], "VDD": []}
    position = origin + strap["offset"]
    while position <= high:
        for net, centre in (("VSS", position), ("VDD", position + step)):
            if low <= centre <= high:
                centres[net].append(round(centre, 4))
        position += strap["pitch"]
    return centres


# ----------------------------------------------------------------------------
# Bump map
# ----------------------------------------------------------------------------

def bump_map(values, plan):
    pitch = number(values, "bump_pitch")
    pad = number(values, "bump_pad")
    if pitch <= 0 or pad <= 0:
        raise Failed("bump_pitch and bump_pad must be above zero")
    if pad >= pitch:
        raise Failed(f"a {pad} um pad does not fit a {pitch} um pitch")
    m9 = strap_table(values, "strap_m9")
    m8 = strap_table(values, "strap_m8")
    die = outline(plan, "die_outline")
    core = outline(plan, "core_outline")

    die_x = [x for x, _ in die]
    die_y = [y for _, y in die]
    core_x0 = min(x for x, _ in core)
    core_y0 = min(y for _, y in core)
    verticals = strap_centres(m9, core_x0, core_x0, max(x for x, _ in core))
    horizontals = strap_centres(m8, core_y0, core_y0, max(y for _, y in core))

    # The bump grid starts half a pitch in from the die's southwest corner,
    # with VDD in that corner.
    columns = max(0, int((max(die_x) - min(die_x) - pitch / 2) // pitch) + 1)
    rows = max(0, int((max(die_y) - min(die_y) - pitch / 2) // pitch) + 1)
    bumps, left_out = [], []
    for row in range(rows):
        for column in range(columns):
            x = round(min(die_x) + (column + 0.5) * pitch, 4)
            y = round(min(die_y) + (row + 0.5) * pitch, 4)
            box = (x - pad / 2, y - pad / 2, x + pad / 2, y + pad / 2)
            if box_inside(die, box):
                bumps.append({"net": NETS[(row + column) % 2], "x": x, "y": y, "box": box})
            else:
                left_out.append((x, y))
    if not bumps:
        raise Failed(f"no {pad} um pad on a {pitch} um pitch lies fully over the die")

    # A strap is under a pad when its whole width is, and it exists at the
    # bump when its whole width lies over the core there.
    for bump in bumps:
        x1, y1, x2, y2 = bump["box"]
        net = bump["net"]
        half9, half8 = m9["width"] / 2, m8["width"] / 2
        bump["m9"] = [x for x in verticals[net]
                      if x - half9 >= x1 and x + half9 <= x2
                      and inside(core, x - half9, bump["y"]) and inside(core, x + half9, bump["y"])]
        m8_under = [y for y in horizontals[net]
                    if y - half8 >= y1 and y + half8 <= y2
                    and inside(core, bump["x"], y - half8) and inside(core, bump["x"], y + half8)]
        if not bump["m9"] or not m8_under:
            layer = "M9" if not bump["m9"] else "M8"
            raise Failed(f"the {net} bump at ({bump['x']}, {bump['y']}) covers no whole {layer} strap of {net}")
    return {"pitch": pitch, "pad": pad, "bumps": bumps, "left_out": left_out}


def number_text(value):
    return f"{value:g}" if value == int(value) else f"{value:.3f}".rstrip("0")


def sources_text(bumps):
    count = {net: sum(1 for b in bumps["bumps"] if b["net"] == net) for net in NETS}
    lines = [
        "# " + "=" * 76,
        "# kiskadee_psb.bumps.toml    Bump feed points of the top's supplies",
        "# " + "=" * 76,
        "",
        "# Generated by scripts/bump_sources.py (make bump-sources) from the top's",
        "# layout settings and floorplan. Edit those, not this file.",
        "",
        f"# {len(bumps['bumps'])} bumps on a {number_text(bumps['pitch'])} um grid with "
        f"{number_text(bumps['pad'])} um pads, {count['VDD']} VDD and {count['VSS']} VSS.",
        "# Each feeds one point on every whole M9 strap of its net under its pad.",
    ]
    if bumps["left_out"]:
        places = ", ".join(f"({number_text(x)}, {number_text(y)})" for x, y in bumps["left_out"])
        lines += [f"# Left out, their pads not fully over the die: {len(bumps['left_out'])} sites,"]
        lines += ["#   " + line for line in textwrap.wrap(places, 72)]
    lines += ["", "[power]"]
    for net in NETS:
        lines.append(f"sources.{net} = [")
        for bump in bumps["bumps"]:
            if bump["net"] != net:
                continue
            points = ", ".join(f'["M9", {x:.3f}, {bump["y"]:.3f}]' for x in bump["m9"])
            lines.append(f"    {points},  # ({number_text(bump['x'])}, {number_text(bump['y'])})")
        lines.append("]")
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Grid cross-check
# ----------------------------------------------------------------------------

def grid_m9(path):
    """M9 wires of each supply net in a DEF, as boxes in um."""
    text = pathlib.Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.M | re.S)
    if not units or not section:
        raise Failed(f"{path}: no UNITS or SPECIALNETS")
    units = int(units.group(1))
    wires = {net: [] for net in NETS}
    net = None
    for line in section.group(0).splitlines():
        start = re.match(r"\s*-\s+(\S+)", line)
        if start:
            net = start.group(1)
            continue
        wire = re.search(r"(?:ROUTED|NEW) M9 (\d+) \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
        if not wire or net not in wires:
            continue
        width, x1, y1 = (int(wire.group(k)) for k in (1, 2, 3))
        x2 = x1 if wire.group(4) == "*" else int(wire.group(4))
        y2 = y1 if wire.group(5) == "*" else int(wire.group(5))
        half = width / 2
        if x1 == x2:
            box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
        else:
            box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
        wires[net].append(tuple(value / units for value in box))
    for net in NETS:
        if not wires[net]:
            raise Failed(f"{path}: {net} has no M9 wire")
    return wires


def check_on_grid(bumps, path):
    wires = grid_m9(path)
    misses = []
    for bump in bumps["bumps"]:
        for x in bump["m9"]:
            y = bump["y"]
            if not any(x1 <= x <= x2 and y1 <= y <= y2 for x1, y1, x2, y2 in wires[bump["net"]]):
                misses.append(f"{bump['net']} ({x}, {y})")
    if misses:
        raise Failed(f"{len(misses)} feed points lie on no M9 wire of their net in {path}, "
                     f"for example {', '.join(misses[:3])}")


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Bump feed points of the top's supplies")
    parser.add_argument("--settings", action="append", required=True, help="later files override earlier ones")
    parser.add_argument("--plan", required=True)
    target = parser.add_mutually_exclusive_group(required=True)
    target.add_argument("--out")
    target.add_argument("--check")
    parser.add_argument("--grid", help="a grid DEF whose M9 wires every feed point must lie on")
    args = parser.parse_args()

    try:
        plan_path = pathlib.Path(args.plan)
        if not plan_path.exists():
            raise Failed(f"{plan_path} does not exist; the top's floorplan makes it")
        bumps = bump_map(load_settings(args.settings), json.loads(plan_path.read_text()))
        points = sum(len(b["m9"]) for b in bumps["bumps"])
        summary = (f"{len(bumps['bumps'])} bumps, {points} feed points, "
                   f"{len(bumps['left_out'])} sites left out off the die")
        text = sources_text(bumps)
        if args.grid:
            check_on_grid(bumps, args.grid)
            summary += f", all on M9 wires of {args.grid}"
        if args.out:
            pathlib.Path(args.out).write_text(text)
            print(f"bump_sources: {args.out} written, {summary}")
            return 0
        committed = pathlib.Path(args.check)
        if not committed.exists():
            raise Failed(f"{committed} does not exist")
        old = committed.read_text()
        if old != text:
            sys.stdout.writelines(difflib.unified_diff(old.splitlines(True), text.splitlines(True),
                                                       str(committed), "generated", n=1))
            raise Failed(f"{committed} differs from what the settings and plan give; run make bump-sources")
        print(f"bump_sources: {committed} is up to date, {summary}")
        return 0
    except (Failed, OSError, ValueError) as error:
        print(f"bump_sources: FAIL, {error}")
        return 1
    except SystemExit as error:
        print(f"bump_sources: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
